# =============================================================================
# eco.mk : a metal-only change on the routed database
# =============================================================================

# The sources of the released layout stay as they are. The patches in eco/
# are applied to a copy of rtl/, tb/, model/ and tests/, which is tested and
# synthesized for the proofs. The metal stage applies the hand-written edit
# list eco/edits.tcl to the routed database, eco/used_spares.txt names the
# spares it uses, and signoff/cte_metal.toml signs the result off.
ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_COPIED   := rtl tb model tests

.PHONY: eco-source eco-synth test-eco eco-layout eco-final eco-gds eco-timing eco-equiv

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

$(ECO_SRC)/inputs.sha: FORCE
	$(call content_stamp,$@,$(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

eco-source: $(ECO_SRC)/applied

# -----------------------------------------------------------------------------
# Tests of the patched copy
# -----------------------------------------------------------------------------

test-eco: eco-source
	python3 scripts/run_tests.py --simulator $(SIM_RUN) --jobs $(THREADS) --design eco/design.json \
	  --unit-dir $(ECO_SRC)/tb/unit --config signoff/cte_metal.toml --out $(ECO)/tests \
	  --model-tests $(ECO_SRC)/tests/test_model.py

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the proofs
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
# Metal stage on the routed database
# -----------------------------------------------------------------------------

$(ECO)/layout/inputs.sha: $(BUILD)/final/cte.odb FORCE
	$(call content_stamp,$@,eco/edits.tcl eco/used_spares.txt $(BUILD)/final/cte.def $(BUILD)/place/scan_chains.txt \
	  $(ALL_SDC) $(LATE_TCL) flow/metal_eco.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(ECO)/layout/cte.odb: $(ECO)/layout/inputs.sha
	mkdir -p $(@D)
	SECONDS=0; $(call layout_run,flow/metal_eco.tcl,$(@D)/metal_eco.log,FLOW_OUT=$(@D) FLOW_ROUTED_DB=$(BUILD)/final/cte.odb \
	  FLOW_ECO_EDITS=eco/edits.tcl FLOW_USED_SPARES=eco/used_spares.txt FLOW_CHAINS=$(BUILD)/place/scan_chains.txt); \
	  echo "metal stage $$SECONDS s" | tee $(@D)/time.txt
	cat $(@D)/metal_eco.txt

eco-layout: $(ECO)/layout/cte.odb

# -----------------------------------------------------------------------------
# Final database, routed timing and GDS of the change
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

# Worst paths through each used spare
$(ECO)/final/eco_timing_%.txt: $(ECO)/final/cte.odb eco/used_spares.txt flow/eco_report.tcl
	$(call layout_run,flow/eco_report.tcl,$(@D)/eco_report_$*.log,FLOW_OUT=$(@D) FLOW_MODE=$* \
	  FLOW_FINAL_DB=$(ECO)/final/cte.odb FLOW_USED_SPARES=eco/used_spares.txt) \
	  || { tail -3 $(@D)/eco_report_$*.log; rm -f $@; exit 1; }
	cat $@

eco-final: $(ECO)/final/cte.odb
eco-gds: $(ECO)/final/cte.gds
eco-timing: $(foreach mode,$(MODES),$(ECO)/final/timing_$(mode).txt $(ECO)/final/eco_timing_$(mode).txt)

# -----------------------------------------------------------------------------
# Sign-off of the change and its own checks
# -----------------------------------------------------------------------------

ECO_CHECKS := CHECKS=$(ECO)/checks CHECK_DESIGN=eco/design.json CHECK_NETLIST=$(ECO)/final/cte.v \
              CHECK_DEF=$(ECO)/final/cte.def CHECK_CHAINS=$(ECO)/final/scan_chains.txt CHECK_ROUTED=$(ECO)/final/cte.def \
              CHECK_USED_SPARES=eco/used_spares.txt

.PHONY: eco-signoff eco-checks eco-handoff eco-picture
eco-signoff: eco-gds eco-timing eco-synth macro-views
	python3 scripts/bump_sources.py --def $(ECO)/final/cte.def --check
	status=0; \
	signoff run signoff/cte_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks $(ECO_CHECKS) || status=1; \
	exit $$status

eco-checks: eco-final eco-source
	$(MAKE) -k checks $(ECO_CHECKS)

# The four checks that read the list of used spares, each on two wrong lists
.PHONY: eco-check-failing-runs
eco-check-failing-runs: eco-final eco-source
	$(MAKE) used-spares-failing-runs $(ECO_CHECKS)

# Hand-off of the changed layout through the rules of the release
eco-handoff: eco-gds eco-source
	$(MAKE) handoff HANDOFF_FINAL=$(ECO)/final HANDOFF=$(ECO)/handoff HANDOFF_DESIGN=eco/design.json \
	  SIGNOFF_OUT=build/signoff/cte-metal HANDOFF_RUN="$(HANDOFF_RUN)" CHECK_USED_SPARES=eco/used_spares.txt

# Picture of the changed layout with the used spares marked
eco-picture: eco-final
	grep -v '^#' eco/used_spares.txt | awk 'NF { print $$1 }' > $(ECO)/final/picture_used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO)/final/cte.def $(ECO)/final/cte_metal_layout.png \
	  $(ECO)/final/picture_used_spares.txt

# -----------------------------------------------------------------------------
# Equivalence of the changed layout's netlist with the patched RTL
# -----------------------------------------------------------------------------

$(ECO)/equiv.sha: $(ECO)/synth/ref.v $(ECO)/final/cte.odb FORCE
	$(call content_stamp,$@,$(ECO)/synth/ref.v $(ECO)/final/cte.v $(EQUIV_FILES) tools/tools.mk,$(TOOL_VERSIONS))

$(ECO)/equiv/equiv.pass: $(ECO)/equiv.sha
	$(call equiv_run,$(ECO)/equiv,$(ECO)/synth/ref.v,$(ECO)/final/cte.v,$(BUILD)/synth/hints)

eco-equiv: $(ECO)/equiv/equiv.pass
