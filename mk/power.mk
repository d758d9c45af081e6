# =============================================================================
# power.mk : power breakdown, grid trial and IR drop map
# =============================================================================

# The breakdown reads the power check's instance reports and dumps, so
# make check-power must have run on the same final layout.
POWER_FINAL    ?= build/flow/final
POWER_WORK     ?= build/checks/power
POWER_REPORT   ?= build/checks/power_breakdown.txt
POWER_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# window and the bench run that dumped it
POWER_WINDOWS  := full:workload idle:idle partial:partial even:partial_even

comma := ,
power_window = --window $(word 1,$(subst :, ,$(1)))=$(POWER_WORK)/instances_$(word 1,$(subst :, ,$(1))).rpt$(comma)$(POWER_WORK)/$(word 2,$(subst :, ,$(1))).vcd

.PHONY: power-breakdown power-breakdown-failing-runs grid-trial ir-map

power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(POWER_FINAL)/cte.v --def $(POWER_FINAL)/cte.def \
	  --platform $(POWER_PLATFORM) --jobs $(THREADS) $(foreach window,$(POWER_WINDOWS),$(call power_window,$(window))) \
	  --report $(POWER_REPORT)

# -----------------------------------------------------------------------------
# Failing runs on faulty inputs
# -----------------------------------------------------------------------------

POWER_BAD := $(dir $(POWER_REPORT))bad

power-breakdown-failing-runs:
	mkdir -p $(POWER_BAD)
	sed '10d' $(POWER_WORK)/instances_idle.rpt > $(POWER_BAD)/instances_short.rpt
	if python3 scripts/power_breakdown.py --netlist $(POWER_FINAL)/cte.v --def $(POWER_FINAL)/cte.def \
	  --platform $(POWER_PLATFORM) --jobs $(THREADS) $(call power_window,full:workload) \
	  --window idle=$(POWER_BAD)/instances_short.rpt,$(POWER_WORK)/idle.vcd \
	  --report $(POWER_BAD)/breakdown_short.txt; then \
	  echo "breakdown passed with an instance missing from a report"; exit 1; fi
	grep -q 'instances of the netlist have no power' $(POWER_BAD)/breakdown_short.txt
	sed '10s/ \([^ ]*\)$$/ \1 extra/' $(POWER_WORK)/instances_idle.rpt > $(POWER_BAD)/instances_garbled.rpt
	if python3 scripts/power_breakdown.py --netlist $(POWER_FINAL)/cte.v --def $(POWER_FINAL)/cte.def \
	  --platform $(POWER_PLATFORM) --jobs $(THREADS) $(call power_window,full:workload) \
	  --window idle=$(POWER_BAD)/instances_garbled.rpt,$(POWER_WORK)/idle.vcd \
	  --report $(POWER_BAD)/breakdown_garbled.txt; then \
	  echo "breakdown passed with an unparsed report line"; exit 1; fi
	grep -q 'unparsed line' $(POWER_BAD)/breakdown_garbled.txt

# -----------------------------------------------------------------------------
# Grid trial and IR drop map
# -----------------------------------------------------------------------------

# The grid of flow/pdn.tcl is rebuilt on a routed layout and solved with the
# instance power of a sign-off run on that same layout, scaled to GRID_MW.
GRID_LAYOUT  ?= build/flow/final/cte.def
GRID_SIGNOFF ?= build/signoff/cte-fast
GRID_MW      ?= 26.0
GRID_WORK    ?= build/checks/grid_trial
IR_MAP       ?= build/checks/ir_map.png

grid-trial:
	mkdir -p $(GRID_WORK)
	env FLOW_OUT=$(GRID_WORK) FLOW_DEF=$(GRID_LAYOUT) openroad -no_init -exit flow/grid_trial.tcl \
	  > $(GRID_WORK)/grid.log 2>&1 || { tail -5 $(GRID_WORK)/grid.log; exit 1; }
	python3 scripts/grid_trial.py --def $(GRID_WORK)/cte.def --signoff-dir $(GRID_SIGNOFF) --mw $(GRID_MW) \
	  --work $(GRID_WORK)

ir-map:
	python3 scripts/ir_map.py --def $(GRID_LAYOUT) --panel VDD=$(GRID_SIGNOFF)/ir/VDD.voltage.csv \
	  --panel VSS=$(GRID_SIGNOFF)/ir/VSS.voltage.csv --out $(IR_MAP)
