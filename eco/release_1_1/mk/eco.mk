# =============================================================================
# eco.mk : release 1.1, the DSCP map as an ECO on release 1.0
# =============================================================================

# The sources of release 1.0 stay as they are. The patches in eco/ are applied
# to a copy, which is synthesized, and the ECO stage carries the changed logic
# into the routed database of release 1.0.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-source eco-synth test-eco eco-layout eco-final eco-gds eco-timing

# -----------------------------------------------------------------------------
# Patched copy of the RTL and the bench
# -----------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

eco-source: $(ECO_SRC)/applied

# -----------------------------------------------------------------------------
# Tests of the patched copy
# -----------------------------------------------------------------------------

# The extra benches stay those of the release 1.0 configuration.
test-eco: eco-source
	python3 scripts/run_tests.py --simulator $(SIM_RUN) --jobs $(THREADS) --design eco/design.json \
	  --unit-dir $(ECO_SRC)/tb/unit --config signoff/cte_eco.toml --out $(ECO)/tests

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

$(ECO)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call content_stamp,$@,$(ECO_RTL) $(ALL_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO_RTL) $(TOOL_VERSIONS))

$(ECO)/synth/cte.v: $(ECO)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints
	SECONDS=0; $(call synth_run,$(@D),$(ECO_RTL),$(FUNC_SDC)); echo "synthesis $$SECONDS s" | tee $(@D)/time.txt

$(ECO)/synth/ref.v: $(ECO)/synth/inputs.sha
	$(call reference_run,$@,$(ECO_RTL)) > $(@D)/ref.log 2>&1

eco-synth: $(ECO)/synth/cte.v

# -----------------------------------------------------------------------------
# Edits: fan-in cones of the new and changed registers
# -----------------------------------------------------------------------------

ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram7_256x256.lef $(PLATFORM)/lef/fakeram_256x64.lef

$(ECO)/patch/inputs.sha: $(ECO)/synth/cte.v $(BUILD)/final/cte.odb FORCE
	$(call content_stamp,$@,$(ECO)/synth/cte.v $(BUILD)/final/cte.v eco/changed_registers.txt scripts/eco_patch.py,)

$(ECO)/patch/edits.tcl: $(ECO)/patch/inputs.sha
	python3 scripts/eco_patch.py --new $(ECO)/synth/cte.v --old $(BUILD)/final/cte.v \
	  --changed eco/changed_registers.txt $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	  --tcl $@ --report $(@D)/cones.txt

# -----------------------------------------------------------------------------
# ECO stage on the routed database of release 1.0
# -----------------------------------------------------------------------------

$(ECO)/layout/inputs.sha: $(ECO)/patch/edits.tcl $(BUILD)/final/cte.odb FORCE
	$(call content_stamp,$@,$(ECO)/patch/edits.tcl $(BUILD)/final/cte.def $(BUILD)/place/scan_chains.txt \
	  $(ALL_SDC) $(LATE_TCL) flow/eco.tcl flow/eco_settings.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(ECO)/layout/cte.odb: $(ECO)/layout/inputs.sha
	mkdir -p $(@D)
	SECONDS=0; $(call layout_run,flow/eco.tcl,$(@D)/eco.log,FLOW_OUT=$(@D) FLOW_ROUTED_DB=$(BUILD)/final/cte.odb \
	  FLOW_ECO_EDITS=$(ECO)/patch/edits.tcl FLOW_CHAINS=$(BUILD)/place/scan_chains.txt); \
	  echo "ECO $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/eco.txt

eco-layout: $(ECO)/layout/cte.odb

# -----------------------------------------------------------------------------
# Final database, routed timing and GDS of release 1.1
# -----------------------------------------------------------------------------

$(ECO)/final/inputs.sha: $(ECO)/layout/cte.odb FORCE
	$(call content_stamp,$@,$(ECO)/layout/cte.def $(LATE_TCL) flow/finish.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(ECO)/final/cte.odb: $(ECO)/final/inputs.sha
	mkdir -p $(@D)
	$(call layout_run,flow/finish.tcl,$(@D)/finish.log,FLOW_OUT=$(@D) FLOW_ROUTED_DB=$(ECO)/layout/cte.odb)
	cp $(ECO)/layout/scan_chains.txt $(@D)/scan_chains.txt
	cat $(@D)/finish.txt

$(ECO)/final/timing_%.txt: $(ECO)/final/cte.odb $(ALL_SDC) flow/report_routed.tcl
	$(call layout_run,flow/report_routed.tcl,$(@D)/timing_$*.log,FLOW_OUT=$(@D) FLOW_MODE=$* FLOW_FINAL_DB=$(ECO)/final/cte.odb) \
	  || { tail -3 $(@D)/timing_$*.log; rm -f $@; exit 1; }
	cat $@

$(ECO)/final/cte.gds: $(ECO)/final/cte.odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(ECO)/final/cte.def --top cte --out $@ \
	  --tech $(PLATFORM)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; rm -f $@; exit 1; }

eco-final: $(ECO)/final/cte.odb
eco-gds: $(ECO)/final/cte.gds
eco-timing: $(foreach mode,$(MODES),$(ECO)/final/timing_$(mode).txt)

# -----------------------------------------------------------------------------
# Sign-off of release 1.1 and its own checks
# -----------------------------------------------------------------------------

ECO_NEW_FLOPS := u_regs.dscp_map_q* u_regs.settle_q*
ECO_CHECKS    := CHECKS=$(ECO)/checks CHECK_DESIGN=eco/design.json CHECK_NETLIST=$(ECO)/final/cte.v \
                 CHECK_DEF=$(ECO)/final/cte.def CHECK_CHAINS=$(ECO)/final/scan_chains.txt CHECK_ROUTED=$(ECO)/final/cte.def

.PHONY: eco-signoff eco-checks eco-handoff eco-picture
eco-signoff: eco-gds eco-timing macro-views
	python3 scripts/bump_sources.py --def $(ECO)/final/cte.def --check
	python3 scripts/eco_except.py $(foreach flops,$(ECO_NEW_FLOPS),--new "$(flops)") --swept $(ECO)/layout/swept_cells.txt --check
	status=0; \
	signoff run signoff/cte_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks $(ECO_CHECKS) || status=1; \
	exit $$status

eco-checks: eco-final
	$(MAKE) checks $(ECO_CHECKS)

# Hand-off of release 1.1 through the rules of release 1.0
eco-handoff: eco-gds
	$(MAKE) handoff HANDOFF_FINAL=$(ECO)/final HANDOFF=$(ECO)/handoff HANDOFF_DESIGN=eco/design.json \
	  SIGNOFF_OUT=build/signoff/cte-eco HANDOFF_RUN="$(HANDOFF_RUN)"

# Picture of the ECO layout: copied cones and new flops red, repair cells blue
eco-picture: eco-final
	grep -v '^eco_repair_' $(ECO)/layout/eco_cells.txt > $(ECO)/final/picture_cones.txt
	grep '^eco_repair_' $(ECO)/layout/eco_cells.txt > $(ECO)/final/picture_repair.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO)/final/cte.def $(ECO)/final/cte_eco_layout.png \
	  $(ECO)/final/picture_cones.txt $(ECO)/final/picture_repair.txt

# Extracted timing of the paths through the copied cones and new flops
$(ECO)/final/eco_timing.txt: $(ECO)/final/cte.odb flow/eco_report.tcl
	$(call layout_run,flow/eco_report.tcl,$(@D)/eco_report.log,FLOW_OUT=$(@D) FLOW_FINAL_DB=$(ECO)/final/cte.odb) \
	  || { tail -3 $(@D)/eco_report.log; rm -f $@; exit 1; }
	cat $@

eco-timing: $(ECO)/final/eco_timing.txt
