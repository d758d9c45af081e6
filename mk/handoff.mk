# =============================================================================
# handoff.mk : hand-off views of the routed block
# =============================================================================

# The rules read BUILD, ALL_SDC and the final rules of the Makefile, so this
# file is included after them.
ifndef ALL_SDC
$(error mk/handoff.mk must be included after BUILD and ALL_SDC are set)
endif

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_SDC     := $(addprefix $(HANDOFF)/,$(ALL_SDC))
HANDOFF_FILES   := $(HANDOFF)/cte.gds $(HANDOFF)/cte.v $(HANDOFF)/cte.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cte_$(corner).lib $(HANDOFF)/cte_$(corner).spef) \
                   $(HANDOFF_SDC) $(HANDOFF)/cte_pins.txt

.PHONY: handoff
handoff: $(HANDOFF)/handoff.txt

# $(1) files that must exist and hold data
handoff_check = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# -----------------------------------------------------------------------------
# GDS and netlist
# -----------------------------------------------------------------------------

made_by.cte.gds := cp $(BUILD)/final/cte.gds
$(HANDOFF)/cte.gds: $(BUILD)/final/cte.gds
	mkdir -p $(@D)
	$(made_by.cte.gds) $@
	$(call handoff_check,$@)

# The routed netlist leaves out supply pins, and the hand-off keeps it so.
made_by.cte.v := cp $(BUILD)/final/cte.v
$(HANDOFF)/cte.v: $(BUILD)/final/cte.odb
	mkdir -p $(@D)
	$(made_by.cte.v) $@
	$(call handoff_check,$@)
	@if grep -q -E '\.(VDD|VSS)\(' $@; then echo "handoff: $@ has supply pins"; exit 1; fi

# -----------------------------------------------------------------------------
# Abstract LEF
# -----------------------------------------------------------------------------

made_by.cte.lef := $(LAYOUT_TOOL) -exit flow/handoff.tcl with FLOW_VIEW=abstract (write_abstract_lef -bloat_occupied_layers)
$(HANDOFF)/cte.lef: $(BUILD)/final/cte.odb flow/handoff.tcl flow/settings.tcl
	mkdir -p $(HANDOFF)/work
	$(call layout_run,flow/handoff.tcl,$(HANDOFF)/work/abstract.log,FLOW_OUT=$(HANDOFF) FLOW_VIEW=abstract \
	  FLOW_FINAL_DB=$(BUILD)/final/cte.odb) || { tail -3 $(HANDOFF)/work/abstract.log; exit 1; }
	$(call handoff_check,$@)

# -----------------------------------------------------------------------------
# Timing models and parasitics by corner
# -----------------------------------------------------------------------------

# The models are written from the func constraints without set_driving_cell,
# because a driving cell on clk would be counted into every arc of the model.
$(HANDOFF)/work/model_func.sdc: constraints/cte_func.sdc constraints/cte_common.sdc
	mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' constraints/cte_common.sdc > $(@D)/model_common.sdc
	sed -E -e '/^\s*set_driving_cell/d' -e 's|constraints/cte_common.sdc|$(@D)/model_common.sdc|' $< > $@
	@if grep -q set_driving_cell $@ $(@D)/model_common.sdc; then echo "handoff: set_driving_cell left in $(@D)"; exit 1; fi
	@grep -q '$(@D)/model_common.sdc' $@ || { echo "handoff: $@ does not read $(@D)/model_common.sdc"; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval made_by.cte_$(corner).lib  := $(LAYOUT_TOOL) -exit flow/handoff.tcl with FLOW_VIEW=$(corner) (write_timing_model)) \
  $(eval made_by.cte_$(corner).spef := $(LAYOUT_TOOL) -exit flow/handoff.tcl with FLOW_VIEW=$(corner) (extract_parasitics, write_spef)))

$(HANDOFF)/cte_%.lib $(HANDOFF)/cte_%.spef: $(BUILD)/final/cte.odb $(HANDOFF)/work/model_func.sdc flow/handoff.tcl flow/settings.tcl
	$(call layout_run,flow/handoff.tcl,$(HANDOFF)/work/$*.log,FLOW_OUT=$(HANDOFF) FLOW_VIEW=$* \
	  FLOW_FINAL_DB=$(BUILD)/final/cte.odb FLOW_SDC=$(HANDOFF)/work/model_func.sdc) \
	  || { tail -3 $(HANDOFF)/work/$*.log; exit 1; }
	$(call handoff_check,$(HANDOFF)/cte_$*.lib $(HANDOFF)/cte_$*.spef)
	grep -E '^corner' $(HANDOFF)/work/$*.log

# -----------------------------------------------------------------------------
# Constraints and pin order
# -----------------------------------------------------------------------------

$(foreach sdc,$(ALL_SDC),$(eval made_by.$(notdir $(sdc)) := cp $(sdc)))
$(HANDOFF)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_check,$@)

made_by.cte_pins.txt := python3 scripts/pin_order.py --def $(BUILD)/final/cte.def
$(HANDOFF)/cte_pins.txt: $(BUILD)/final/cte.odb scripts/pin_order.py
	mkdir -p $(@D)
	$(made_by.cte_pins.txt) --out $@
	$(call handoff_check,$@)

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

$(HANDOFF)/handoff.txt: $(HANDOFF_FILES)
	$(call handoff_check,$^)
	@{ echo "# Hand-off views of cte from $(BUILD)/final, written by make handoff"; \
	  printf '%-26s %11s  %-64s  %s\n' file bytes sha256 command; \
	  $(foreach file,$^,printf '%-26s %11d  %s  %s\n' $(file:$(HANDOFF)/%=%) $$(stat -c %s $(file)) \
	    $$(sha256sum $(file) | cut -d ' ' -f 1) "$(made_by.$(notdir $(file)))";) \
	} > $@
	$(call handoff_check,$@)
	cat $@
