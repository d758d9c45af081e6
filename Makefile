# =============================================================================
# Makefile : cte synthesis, layout, GDS and checks
# =============================================================================

include tools/tools.mk
# The own checks' timer and power sessions read the platform from FLOW_HOME,
# which make passes on when the caller's environment has none.
export FLOW_HOME
include mk/checks.mk
include mk/power.mk
include mk/reports.mk
.DEFAULT_GOAL := all

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
BUILD       := build/flow
FORCE:
.DELETE_ON_ERROR:

# The RTL list comes from design.json where it exists.
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  echo rtl/cte_pkg.sv $(filter-out rtl/cte_pkg.sv,$(sort $(wildcard rtl/*.sv))))
endif

FUNC_SDC    := constraints/cte_func.sdc
ALL_SDC     := constraints/cte_grade.sdc constraints/cte_common.sdc constraints/cte_func.sdc \
               constraints/cte_shift.sdc constraints/cte_mbist.sdc
LAYOUT_TCL  := flow/settings.tcl flow/scan.tcl
LATE_TCL    := $(LAYOUT_TCL) flow/session.tcl flow/clock_report.tcl
MODES       := func mbist shift

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes. The stamp file is
# rewritten only then, so make sees a new date exactly when content moved.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: all picture test synth floorplan place timing route hold final check-floorplan gate-enables gate-enables-final equiv equiv-final early ci-flow signoff macro-views clean FORCE
all: ci-flow

# -----------------------------------------------------------------------------
# Tests: model, unit benches and the top bench's runs
# -----------------------------------------------------------------------------

test:
	python3 scripts/run_tests.py --simulator $(SIM_RUN) --jobs $(THREADS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(BUILD)/synth/inputs.sha: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(ALL_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES) $(TOOL_VERSIONS))

$(BUILD)/synth/cte.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints
	SECONDS=0; $(call synth_run,$(@D),$(RTL_FILES),$(FUNC_SDC)); echo "synthesis $$SECONDS s" | tee $(@D)/time.txt
	grep -E "FLOW-040" $(@D)/synth.log || true

$(BUILD)/synth/ref.v: $(BUILD)/synth/inputs.sha
	$(call reference_run,$@,$(RTL_FILES)) > $(@D)/ref.log 2>&1

synth: $(BUILD)/synth/cte.v

# -----------------------------------------------------------------------------
# Floorplan, with the scan flop swap
# -----------------------------------------------------------------------------

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/cte.v FORCE
	$(call content_stamp,$@,$< $(FUNC_SDC) constraints/cte_grade.sdc constraints/cte_common.sdc $(LAYOUT_TCL) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/floorplan/cte.odb: $(BUILD)/floorplan/inputs.sha
	mkdir -p $(@D)
	SECONDS=0; $(call layout_run,flow/floorplan.tcl,$(@D)/floorplan.log,FLOW_OUT=$(@D) FLOW_NETLIST=$(BUILD)/synth/cte.v FLOW_SDC=$(FUNC_SDC)); \
	  echo "floorplan $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/floorplan.txt

floorplan: $(BUILD)/floorplan/cte.odb

# -----------------------------------------------------------------------------
# Placement and scan stitching
# -----------------------------------------------------------------------------

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/floorplan/cte.def $(FUNC_SDC) constraints/cte_grade.sdc constraints/cte_common.sdc $(LAYOUT_TCL) flow/place.tcl flow/spares.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/place/cte.odb: $(BUILD)/place/inputs.sha
	SECONDS=0; $(call layout_run,flow/place.tcl,$(@D)/place.log,FLOW_OUT=$(@D) FLOW_FLOORPLAN_DB=$(BUILD)/floorplan/cte.odb FLOW_SDC=$(FUNC_SDC)); \
	  echo "placement $$SECONDS s" | tee $(@D)/time.txt

place: $(BUILD)/place/cte.odb

# -----------------------------------------------------------------------------
# Placed timing by mode
# -----------------------------------------------------------------------------

$(BUILD)/timing/inputs.sha: $(BUILD)/place/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/place/cte.def $(ALL_SDC) $(LAYOUT_TCL) flow/report_timing.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/timing/timing_%.txt: $(BUILD)/timing/inputs.sha
	$(call layout_run,flow/report_timing.tcl,$(@D)/timing_$*.log,FLOW_OUT=$(@D) FLOW_MODE=$* FLOW_PLACED_DB=$(BUILD)/place/cte.odb) \
	  || { tail -3 $(@D)/timing_$*.log; rm -f $@; exit 1; }
	@if grep -E "STA-0(36[0-9]|47[0-9])" $(@D)/timing_$*.log; then \
	  echo "constraints of mode $* match nothing"; rm -f $@; exit 1; fi
	cat $@

timing: $(foreach mode,$(MODES),$(BUILD)/timing/timing_$(mode).txt)

# -----------------------------------------------------------------------------
# Clock tree and repair at both corners
# -----------------------------------------------------------------------------

$(BUILD)/cts/inputs.sha: $(BUILD)/place/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/place/cte.def $(ALL_SDC) $(LATE_TCL) flow/cts.tcl tools/tools.mk tools/cts_leaf_gates.tcl,$(TOOL_VERSIONS))

$(BUILD)/cts/cte.odb: $(BUILD)/cts/inputs.sha
	SECONDS=0; $(call layout_run,flow/cts.tcl,$(@D)/cts.log,FLOW_OUT=$(@D) FLOW_PLACED_DB=$(BUILD)/place/cte.odb); \
	  echo "clock tree $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/cts.txt

cts: $(BUILD)/cts/cte.odb

# Enable paths of the direction and unit gates: at placement with the
# settings' clock estimates, after the tree, and on the final layout
$(BUILD)/place/gate_enables.txt: $(BUILD)/place/cte.odb flow/gate_enables.tcl $(LATE_TCL) $(ALL_SDC)
	$(call layout_run,flow/gate_enables.tcl,$(@D)/gate_enables.log,FLOW_OUT=$@ FLOW_STAGE=place FLOW_DB=$(BUILD)/place/cte.odb)
	cat $@

$(BUILD)/cts/gate_enables.txt: $(BUILD)/cts/cte.odb flow/gate_enables.tcl $(LATE_TCL) $(ALL_SDC)
	$(call layout_run,flow/gate_enables.tcl,$(@D)/gate_enables.log,FLOW_OUT=$@ FLOW_STAGE=tree FLOW_DB=$(BUILD)/cts/cte.odb)
	cat $@

$(BUILD)/final/gate_enables.txt: $(BUILD)/final/cte.odb flow/gate_enables.tcl $(LATE_TCL) $(ALL_SDC)
	$(call layout_run,flow/gate_enables.tcl,$(@D)/gate_enables.log,FLOW_OUT=$@ FLOW_STAGE=final FLOW_DB=$(BUILD)/final/cte.odb)
	cat $@

gate-enables: $(BUILD)/place/gate_enables.txt $(BUILD)/cts/gate_enables.txt
gate-enables-final: $(BUILD)/final/gate_enables.txt

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

$(BUILD)/groute/inputs.sha: $(BUILD)/cts/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/cts/cte.def $(ALL_SDC) $(LATE_TCL) flow/groute.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/groute/cte.odb: $(BUILD)/groute/inputs.sha
	SECONDS=0; $(call layout_run,flow/groute.tcl,$(@D)/groute.log,FLOW_OUT=$(@D) FLOW_CTS_DB=$(BUILD)/cts/cte.odb); \
	  echo "global route $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/groute.txt

groute: $(BUILD)/groute/cte.odb

# -----------------------------------------------------------------------------
# Detailed route, antenna check and filler
# -----------------------------------------------------------------------------

# Detailed routing starts only from a global route whose overflow is within
# ROUTE_OVERFLOW_LIMIT gcell edges, and from a tree with at most
# TREE_INPUTS_OVER_LIMIT tree nets over the tree-input bound. The grade's tree
# leaves 11 legs of the builder across the banks over 45 ps on placement
# wires (57.8 ps worst); the own clock-slew check reads every pin within 60
# ps on extracted wires, and the miss is listed as open.
ROUTE_OVERFLOW_LIMIT ?= 0
TREE_INPUTS_OVER_LIMIT ?= 11
$(BUILD)/route/inputs.sha: $(BUILD)/groute/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/groute/cte.def $(LATE_TCL) flow/route.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/route/cte.odb: $(BUILD)/route/inputs.sha
	@awk '$$1 == "overflow_gcells" && $$2 > $(ROUTE_OVERFLOW_LIMIT) { print "global route overflows in " $$2 " gcell edges"; bad = 1 } END { exit bad }' \
	  $(BUILD)/groute/groute.txt
	@awk '$$1 == "tree_inputs_over" && $$2 > $(TREE_INPUTS_OVER_LIMIT) { print $$2 " tree nets exceed the tree-input bound (cts/tree_inputs.txt)"; bad = 1 } END { exit bad }' \
	  $(BUILD)/cts/cts.txt
	mkdir -p $(@D)
	SECONDS=0; $(call layout_run,flow/route.tcl,$(@D)/route.log,FLOW_OUT=$(@D) FLOW_GROUTE_DB=$(BUILD)/groute/cte.odb); \
	  echo "detailed route $$SECONDS s" | tee $(@D)/time.txt

route: $(BUILD)/route/cte.odb

# -----------------------------------------------------------------------------
# Hold ECO on the extracted routed database
# -----------------------------------------------------------------------------

$(BUILD)/hold/inputs.sha: $(BUILD)/route/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/route/cte.def $(ALL_SDC) $(LATE_TCL) flow/hold_eco.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/hold/cte.odb: $(BUILD)/hold/inputs.sha
	mkdir -p $(@D)
	SECONDS=0; $(call layout_run,flow/hold_eco.tcl,$(@D)/hold_eco.log,FLOW_OUT=$(@D) FLOW_ROUTED_DB=$(BUILD)/route/cte.odb); \
	  echo "hold ECO $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/hold_eco.txt

hold: $(BUILD)/hold/cte.odb

# -----------------------------------------------------------------------------
# Final database, netlist, routed timing and GDS
# -----------------------------------------------------------------------------

PLATFORM  := $(FLOW_HOME)/platforms/asap7
GDS_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/inputs.sha: $(BUILD)/hold/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/hold/cte.def $(LATE_TCL) flow/finish.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/final/cte.odb: $(BUILD)/final/inputs.sha
	mkdir -p $(@D)
	SECONDS=0; $(call layout_run,flow/finish.tcl,$(@D)/finish.log,FLOW_OUT=$(@D) FLOW_ROUTED_DB=$(BUILD)/hold/cte.odb); \
	  echo "finish $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/finish.txt

$(BUILD)/final/timing_%.txt: $(BUILD)/final/cte.odb $(ALL_SDC) flow/report_routed.tcl
	$(call layout_run,flow/report_routed.tcl,$(@D)/timing_$*.log,FLOW_OUT=$(@D) FLOW_MODE=$* FLOW_FINAL_DB=$(BUILD)/final/cte.odb) \
	  || { tail -3 $(@D)/timing_$*.log; rm -f $@; exit 1; }
	cat $@

$(BUILD)/final/cte.gds: $(BUILD)/final/cte.odb scripts/gds_merge.py
	SECONDS=0; python3 scripts/gds_merge.py --def $(BUILD)/final/cte.def --top cte --out $@ \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }; \
	  echo "GDS merge $$SECONDS s" | tee $(@D)/gds_time.txt

# Pictures of the final layout: by unit; spare cells red and leaf clock
# gates blue; the hold ECO's buffers red
picture: $(BUILD)/final/cte.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final/cte.def $(BUILD)/final/cte_layout_units.png
	sed -n 's/^ *- \(spare_[^ ]*\) .*/\1/p' $(BUILD)/final/cte.def > $(BUILD)/final/picture_spares.txt
	awk 'NR > 1 { print $$1 }' $(BUILD)/cts/leaf_gates.txt > $(BUILD)/final/picture_leaf_gates.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final/cte.def $(BUILD)/final/cte_layout.png \
	  $(BUILD)/final/picture_spares.txt $(BUILD)/final/picture_leaf_gates.txt
	awk '{ print $$1 }' $(BUILD)/hold/hold_eco_cells.txt > $(BUILD)/final/picture_hold_eco.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final/cte.def $(BUILD)/final/cte_layout_hold_eco.png \
	  $(BUILD)/final/picture_hold_eco.txt

final: $(BUILD)/final/cte.odb
gds: $(BUILD)/final/cte.gds
routed-timing: $(foreach mode,$(MODES),$(BUILD)/final/timing_$(mode).txt)
signoff-layout: gds routed-timing

# Hand-off views: GDS, netlist, LEF, Liberty, SPEF, constraints, pin order
include mk/handoff.mk

# Earlier releases, rebuilt from their commits
include mk/release.mk


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(BUILD)/place/cte.odb $(BUILD)/timing/timing_func.txt $(BUILD)/timing/timing_mbist.txt
	python3 scripts/floorplan_check.py --def $(BUILD)/place/cte.def --timing $(BUILD)/timing \
	  --floorplan-def $(BUILD)/floorplan/cte.def --chains $(BUILD)/place/scan_chains.txt \
	  --settings flow/settings.tcl --platform $(FLOW_HOME)/platforms/asap7 \
	  --report $(BUILD)/place/floorplan_check.txt --excluded $(BUILD)/place/excluded_spares.txt

$(BUILD)/equiv.sha: $(BUILD)/synth/ref.v $(BUILD)/place/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/synth/ref.v $(BUILD)/place/cte.v $(EQUIV_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/equiv/equiv.pass: $(BUILD)/equiv.sha
	$(call equiv_run,$(BUILD)/equiv,$(BUILD)/synth/ref.v,$(BUILD)/place/cte.v,$(BUILD)/synth/hints)

equiv: $(BUILD)/equiv/equiv.pass

$(BUILD)/equiv_final.sha: $(BUILD)/synth/ref.v $(BUILD)/final/cte.odb FORCE
	$(call content_stamp,$@,$(BUILD)/synth/ref.v $(BUILD)/final/cte.v $(EQUIV_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(BUILD)/equiv_final/equiv.pass: $(BUILD)/equiv_final.sha
	$(call equiv_run,$(BUILD)/equiv_final,$(BUILD)/synth/ref.v,$(BUILD)/final/cte.v,$(BUILD)/synth/hints)

equiv-final: $(BUILD)/equiv_final/equiv.pass

early: $(BUILD)/place/cte.odb macro-views
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/cte.def

ci-flow: timing check-floorplan

# -----------------------------------------------------------------------------
# Sign-off: the whole command on the routed layout, then the own checks
# -----------------------------------------------------------------------------

# Both parts run to the end so that every miss is reported; the target fails
# if either did.
# Run-time copies of the SRAM Liberty without its placeholder power, which
# sign-off reads (signoff/cte_base.toml, [[macro]] lib)
MACRO_VIEWS := $(BUILD)/macros/fakeram7_256x256.lib $(BUILD)/macros/fakeram_256x64.lib

$(BUILD)/macros/%.lib: $(PLATFORM)/lib/NLDM/%.lib scripts/macro_power_view.py
	mkdir -p $(@D)
	python3 scripts/macro_power_view.py --lib $< --out $@

macro-views: $(MACRO_VIEWS)

# The bump feed points in the configuration must match the routed straps.
# SIGNOFF_FLAGS=--record adds the run to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIG := signoff/cte_fast.toml

# Release 1.5 at the 1.25 GHz grade. Releases 1.0 to 1.3 are signed off
# from their commits (make release-signoff), and release 1.4 from a747ce1.
signoff: signoff-layout check-floorplan equiv-final macro-views
	python3 scripts/bump_sources.py --def $(BUILD)/final/cte.def --check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks CHECK_NETLIST=$(BUILD)/final/cte.v CHECK_DEF=$(BUILD)/final/cte.def || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/timing $(BUILD)/equiv $(BUILD)/equiv.sha \
	  $(BUILD)/equiv_final $(BUILD)/equiv_final.sha \
	  $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/hold $(BUILD)/final
