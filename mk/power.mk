# =============================================================================
# power.mk : clock and data power breakdown of the power windows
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

.PHONY: power-breakdown power-breakdown-failing-runs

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
