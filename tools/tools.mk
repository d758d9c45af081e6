# =============================================================================
# tools.mk : synthesis, layout and equivalence tools of the flow
# =============================================================================

FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 4

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

# $(1) output folder, $(2) RTL files, $(3) SDC
synth_run = env FLOW_HOME=$(FLOW_HOME) SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
  SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# $(1) reference file, $(2) RTL files; the scan outputs have no RTL driver
reference_run = $(SYNTH_TOOL) ref --top cte --threads $(THREADS) \
  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
  --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  --remove-port scan_out --findings $(1).found -o $(1) $(2)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LAYOUT_TOOL    := laypnr
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

# Options of the tree builder that only this tool has: the skew bound keeps
# it from spending skew on timing. The leaf aim stays at the libraries'
# 37.5 ps that the tree was built to before the SDC had a clock-path limit.
# Taken from that limit, the aim rose to 46 ps and the register clock pins
# read 46 ps at SS after routing, against 38 ps.
LAYOUT_CTS_OPTIONS := -max_skew 25 -max_slew 37.5

# $(1) script, $(2) log, then variables for the script
layout_run = env FLOW_HOME=$(FLOW_HOME) FLOW_CTS_OPTIONS='$(LAYOUT_CTS_OPTIONS)' FLOW_CTS_LEAF_HOOK=tools/cts_leaf_gates.tcl $(3) \
  $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_TOOL    := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# Files of the equivalence run, so that a change to them reruns it
EQUIV_FILES   := $(wildcard tools/eqcheck/*)

# $(1) work folder, $(2) reference, $(3) netlist, $(4) synthesis hints
equiv_run = env FLOW_HOME=$(FLOW_HOME) tools/eqcheck/run.sh $(1) $(2) $(3) $(4) $(THREADS)

TOOL_VERSIONS := $(SYNTH_VERSION) $(LAYOUT_VERSION) $(EQUIV_VERSION)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM_TOOL      := poppy
SIM_VERSION   := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)
SIM_RUN       := tools/simulate.sh
SIM_COMMAND            := $(SIM_TOOL) sim -f {files} --top {top} --seed 1
SIM_NETLIST_OPTIONS    := -nospecify
SIM_ZERO_START_OPTIONS := --x-initial 0
