# =============================================================================
# handoff.mk : hand-off views and reports of the routed block
# =============================================================================

# The rules read BUILD, ALL_SDC, MODES and the final rules of the Makefile, so
# this file is included after them.
ifndef ALL_SDC
$(error mk/handoff.mk must be included after BUILD and ALL_SDC are set)
endif

# An ECO layout is handed off through the same rules, as in
# make handoff HANDOFF_FINAL=build/eco/final HANDOFF=build/eco/handoff ...
HANDOFF_FINAL   ?= $(BUILD)/final
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_DESIGN  ?= design.json
HANDOFF_CORNERS := slow fast
HANDOFF_SDC     := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/constraints/cte_$(mode)_$(corner).sdc))
HANDOFF_POWER   := $(HANDOFF)/cte_power.txt $(foreach window,idle partial full,$(HANDOFF)/cte_power_$(window).txt)
HANDOFF_CHECKS  := $(HANDOFF)/cte_constraints_check.txt $(HANDOFF)/cte_timing_models.txt $(HANDOFF)/cte_abstract_check.txt
HANDOFF_FILES   := $(HANDOFF)/cte.gds $(HANDOFF)/cte.v $(HANDOFF)/cte.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cte_$(corner).lib $(HANDOFF)/cte_$(corner).spef) \
                   $(HANDOFF_SDC) $(HANDOFF)/cte_pins.txt $(HANDOFF_POWER) $(HANDOFF_CHECKS)
HANDOFF_FILES   += $(HANDOFF)/cte_spare_cells.txt $(HANDOFF)/cte_scan_chains.txt
HANDOFF_CHAINS  ?= $(BUILD)/place/scan_chains.txt

# The reports name the layout and sign-off run that they come from, as in
# make handoff HANDOFF_RUN="R008, sign-off S006".
HANDOFF_RUN     ?= layout not named
SIGNOFF_OUT     ?= build/signoff/cte-fast

.PHONY: handoff handoff-failing-runs
handoff: $(HANDOFF)/handoff.txt

# $(1) files that must exist and hold data
handoff_check = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# -----------------------------------------------------------------------------
# GDS and netlist
# -----------------------------------------------------------------------------

made_by.cte.gds := cp $(HANDOFF_FINAL)/cte.gds
$(HANDOFF)/cte.gds: $(HANDOFF_FINAL)/cte.gds
	mkdir -p $(@D)
	$(made_by.cte.gds) $@
	$(call handoff_check,$@)

# The routed netlist leaves out supply pins, and the hand-off keeps it so.
made_by.cte.v := cp $(HANDOFF_FINAL)/cte.v
$(HANDOFF)/cte.v: $(HANDOFF_FINAL)/cte.odb
	mkdir -p $(@D)
	$(made_by.cte.v) $@
	$(call handoff_check,$@)
	@if grep -q -E '\.(VDD|VSS)\(' $@; then echo "handoff: $@ has supply pins"; exit 1; fi

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

made_by.cte.lef := $(LAYOUT_TOOL) -exit flow/handoff.tcl with FLOW_VIEW=abstract (write_abstract_lef -bloat_occupied_layers)
$(HANDOFF)/cte.lef: $(HANDOFF_FINAL)/cte.odb flow/handoff.tcl flow/settings.tcl
	mkdir -p $(HANDOFF)/work
	$(call layout_run,flow/handoff.tcl,$(HANDOFF)/work/abstract.log,FLOW_OUT=$(HANDOFF) FLOW_VIEW=abstract \
	  FLOW_FINAL_DB=$(HANDOFF_FINAL)/cte.odb) || { tail -3 $(HANDOFF)/work/abstract.log; exit 1; }
	$(call handoff_check,$@)

made_by.cte_abstract_check.txt := python3 scripts/check_abstract.py (LEF against the DEF and the GDS)
$(HANDOFF)/cte_abstract_check.txt: $(HANDOFF)/cte.lef $(HANDOFF)/cte.gds $(HANDOFF_FINAL)/cte.odb scripts/check_abstract.py
	python3 scripts/check_abstract.py --lef $(HANDOFF)/cte.lef --def $(HANDOFF_FINAL)/cte.def \
	  --gds $(HANDOFF)/cte.gds --report $@

# -----------------------------------------------------------------------------
# Timing models and parasitics by corner
# -----------------------------------------------------------------------------

# The models are written from the func constraints without set_driving_cell,
# since a writer may count a driving cell on clk into every arc. This one was
# seen to leave them out (a slow model written with them was the same file).
$(HANDOFF)/work/model_func.sdc: constraints/cte_func.sdc constraints/cte_common.sdc
	mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' constraints/cte_common.sdc > $(@D)/model_common.sdc
	sed -E -e '/^\s*set_driving_cell/d' -e 's|constraints/cte_common.sdc|$(@D)/model_common.sdc|' $< > $@
	@if grep -q set_driving_cell $@ $(@D)/model_common.sdc; then echo "handoff: set_driving_cell left in $(@D)"; exit 1; fi
	@grep -q '$(@D)/model_common.sdc' $@ || { echo "handoff: $@ does not read $(@D)/model_common.sdc"; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval made_by.cte_$(corner).lib  := $(LAYOUT_TOOL) -exit flow/handoff.tcl with FLOW_VIEW=$(corner) (write_timing_model)) \
  $(eval made_by.cte_$(corner).spef := $(LAYOUT_TOOL) -exit flow/handoff.tcl with FLOW_VIEW=$(corner) (extract_parasitics, write_spef)))

# Each corner is written in a session of its own, since with both corners
# loaded a writer may give the fast model the slow clock-to-output delays.
$(HANDOFF)/cte_%.lib $(HANDOFF)/cte_%.spef &: $(HANDOFF_FINAL)/cte.odb $(HANDOFF)/work/model_func.sdc flow/handoff.tcl flow/settings.tcl
	$(call layout_run,flow/handoff.tcl,$(HANDOFF)/work/$*.log,FLOW_OUT=$(HANDOFF) FLOW_VIEW=$* \
	  FLOW_FINAL_DB=$(HANDOFF_FINAL)/cte.odb FLOW_SDC=$(HANDOFF)/work/model_func.sdc) \
	  || { tail -3 $(HANDOFF)/work/$*.log; exit 1; }
	$(call handoff_check,$(HANDOFF)/cte_$*.lib $(HANDOFF)/cte_$*.spef)
	grep -E '^session' $(HANDOFF)/work/$*.log

made_by.cte_timing_models.txt := python3 scripts/compare_models.py (port arcs of each model against the layout)
$(HANDOFF)/cte_timing_models.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cte_$(corner).lib $(HANDOFF)/cte_$(corner).spef) \
  $(HANDOFF)/cte.lef scripts/compare_models.py scripts/standalone_sdc.py flow/handoff_timing.tcl
	python3 scripts/compare_models.py --netlist $(HANDOFF_FINAL)/cte.v --def $(HANDOFF_FINAL)/cte.def \
	  --spef-dir $(HANDOFF) --models $(HANDOFF) --work $(HANDOFF)/work/models --jobs $(THREADS) --report $@

# -----------------------------------------------------------------------------
# Constraints and pin order
# -----------------------------------------------------------------------------

# The committed constraints place the port budgets through the sign-off
# installation's procedures. The hand-off gets one file for each mode and
# corner with those references resolved, timed against the committed ones.
$(foreach sdc,$(HANDOFF_SDC),$(eval made_by.$(notdir $(sdc)) := python3 scripts/standalone_sdc.py (references at $(word 3,$(subst _, ,$(basename $(notdir $(sdc))))) resolved)))
made_by.cte_constraints_check.txt := python3 scripts/standalone_sdc.py (port slacks against the committed constraints)
$(HANDOFF_SDC) $(HANDOFF)/cte_constraints_check.txt &: $(ALL_SDC) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cte_$(corner).spef) \
  $(HANDOFF_FINAL)/cte.odb scripts/standalone_sdc.py flow/handoff_timing.tcl
	mkdir -p $(HANDOFF)/constraints
	python3 scripts/standalone_sdc.py --def $(HANDOFF_FINAL)/cte.def --spef-dir $(HANDOFF) --out $(HANDOFF)/constraints \
	  --work $(HANDOFF)/work/sdc --jobs $(THREADS) --report $(HANDOFF)/cte_constraints_check.txt

made_by.cte_pins.txt := python3 scripts/pin_order.py --def $(HANDOFF_FINAL)/cte.def
$(HANDOFF)/cte_pins.txt: $(HANDOFF_FINAL)/cte.odb scripts/pin_order.py
	mkdir -p $(@D)
	$(made_by.cte_pins.txt) --out $@
	$(call handoff_check,$@)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Scan chains in shift order, as stitched at placement; patterns are made
# from this list and the final netlist.
made_by.cte_scan_chains.txt := cp $(HANDOFF_CHAINS)
$(HANDOFF)/cte_scan_chains.txt: $(HANDOFF_CHAINS)
	mkdir -p $(@D)
	$(made_by.cte_scan_chains.txt) $@
	$(call handoff_check,$@)

made_by.cte_spare_cells.txt := python3 scripts/check_spares.py --write-list (spare cells of the final DEF)
$(HANDOFF)/cte_spare_cells.txt: $(HANDOFF_FINAL)/cte.odb scripts/check_spares.py
	mkdir -p $(@D)
	python3 scripts/check_spares.py --def $(HANDOFF_FINAL)/cte.def --platform $(CHECK_PLATFORM) $(USED_SPARES) --write-list $@
	$(call handoff_check,$@)

# -----------------------------------------------------------------------------
# Power and IR drop of the idle, partial and full workloads
# -----------------------------------------------------------------------------

# The power check on the final layout gives each window's cell power.
$(HANDOFF)/work/power_check.txt: $(HANDOFF_FINAL)/cte.odb scripts/check_power.py flow/power.tcl tb/checks/power_window_tb.sv
	mkdir -p $(@D)
	$(CHECK_SIM) python3 scripts/check_power.py --netlist $(HANDOFF_FINAL)/cte.v --def $(HANDOFF_FINAL)/cte.def \
	  --design $(HANDOFF_DESIGN) --platform $(CHECK_PLATFORM) --jobs $(THREADS) \
	  --work $(HANDOFF)/work/power --report $@

$(foreach report,$(HANDOFF_POWER),$(eval made_by.$(notdir $(report)) := python3 scripts/handoff_power.py (window power, SRAM duty, IR drop)))
$(HANDOFF_POWER) &: $(HANDOFF)/work/power_check.txt $(HANDOFF_FINAL)/cte.odb signoff/cte_base.toml scripts/handoff_power.py \
  scripts/check_sram_enable.py flow/power.tcl
	python3 scripts/bump_sources.py --def $(HANDOFF_FINAL)/cte.def --check
	$(CHECK_SIM) python3 scripts/handoff_power.py --netlist $(HANDOFF_FINAL)/cte.v --def $(HANDOFF_FINAL)/cte.def \
	  --platform $(CHECK_PLATFORM) --power-report $< --power-work $(HANDOFF)/work/power \
	  --sram-work $(HANDOFF)/work/sram --work $(HANDOFF)/work/ir --signoff-dir $(SIGNOFF_OUT) \
	  --design $(HANDOFF_DESIGN) --run-label "$(HANDOFF_RUN)" --jobs $(THREADS) --out $(HANDOFF)

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

$(HANDOFF)/handoff.txt: $(HANDOFF_FILES)
	$(call handoff_check,$^)
	@{ echo "# Hand-off views and reports of cte from $(HANDOFF_FINAL) ($(HANDOFF_RUN)), written by make handoff"; \
	  printf '%-30s %11s  %-64s  %s\n' file bytes sha256 command; \
	  $(foreach file,$^,printf '%-30s %11d  %s  %s\n' $(file:$(HANDOFF)/%=%) $$(stat -c %s $(file)) \
	    $$(sha256sum $(file) | cut -d ' ' -f 1) "$(made_by.$(notdir $(file)))";) \
	} > $@
	$(call handoff_check,$@)
	cat $@

# -----------------------------------------------------------------------------
# Failing runs on faulty inputs
# -----------------------------------------------------------------------------

# Each hand-off check must fail on its faulty input: a stream input delay
# changed in one standalone file, a fast model that carries the slow corner's
# delays, and an abstract whose first pin is on the other pin layer.
HANDOFF_BAD := $(HANDOFF)/work/bad

handoff-failing-runs: $(HANDOFF)/handoff.txt
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/constraints $(HANDOFF_BAD)/models
	cp $(HANDOFF_SDC) $(HANDOFF_BAD)/constraints/
	sed -i -E 's/^(set_input_delay  \{\*\}\$$clk_outside -max) 360 /\1 350 /' $(HANDOFF_BAD)/constraints/cte_func_slow.sdc
	@! cmp -s $(HANDOFF_BAD)/constraints/cte_func_slow.sdc $(HANDOFF)/constraints/cte_func_slow.sdc \
	  || { echo "handoff: the faulty constraints equal the good ones"; exit 1; }
	$(call expect_failure,python3 scripts/standalone_sdc.py --compare-only --modes func --def $(HANDOFF_FINAL)/cte.def \
	  --spef-dir $(HANDOFF) --out $(HANDOFF_BAD)/constraints --work $(HANDOFF_BAD)/sdc --jobs $(THREADS) \
	  --report $(HANDOFF_BAD)/constraints_check.txt,stream input delay 350 ps in cte_func_slow.sdc)
	cp $(HANDOFF)/cte_slow.lib $(HANDOFF)/cte.lef $(HANDOFF_BAD)/models/
	cp $(HANDOFF)/cte_slow.lib $(HANDOFF_BAD)/models/cte_fast.lib
	$(call expect_failure,python3 scripts/compare_models.py --netlist $(HANDOFF_FINAL)/cte.v --def $(HANDOFF_FINAL)/cte.def \
	  --spef-dir $(HANDOFF) --models $(HANDOFF_BAD)/models --work $(HANDOFF_BAD)/model_work --jobs $(THREADS) \
	  --report $(HANDOFF_BAD)/timing_models.txt,fast model with the slow delays)
	sed '0,/^      LAYER M5 ;/s//      LAYER M7 ;/' $(HANDOFF)/cte.lef > $(HANDOFF_BAD)/cte.lef
	@! cmp -s $(HANDOFF_BAD)/cte.lef $(HANDOFF)/cte.lef || { echo "handoff: the faulty abstract equals the good one"; exit 1; }
	$(call expect_failure,python3 scripts/check_abstract.py --lef $(HANDOFF_BAD)/cte.lef --def $(HANDOFF_FINAL)/cte.def \
	  --gds $(HANDOFF)/cte.gds --report $(HANDOFF_BAD)/abstract_check.txt,first pin of the abstract on M7)
