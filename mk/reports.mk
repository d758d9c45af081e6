# =============================================================================
# reports.mk : measurement reports of the routed block
# =============================================================================

# The reports read the layout flow's outputs and the own checks' reports and
# change nothing in the build. The hold cell report reads the power check's
# per-instance reports, so make check-power must have run on the same final
# layout.
REPORTS          ?= build/reports
REPORT_FLOW      ?= build/flow
REPORT_POWER     ?= build/checks/power
REPORT_PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
REPORT_WINDOWS   := full idle partial even

.PHONY: hold-cell-report hold-cell-report-cts hold-cell-report-groute

# Hold buffers of the final layout by endpoint class, clock gate pair and scan
# link, with their power in each window of the power check
hold-cell-report:
	python3 scripts/hold_cell_report.py --netlist $(REPORT_FLOW)/final/cte.v --platform $(REPORT_PLATFORM) \
	  $(foreach window,$(REPORT_WINDOWS),--power $(window)=$(REPORT_POWER)/instances_$(window).rpt) \
	  --hold-eco-cells $(REPORT_FLOW)/hold/hold_eco_cells.txt --cts-netlist $(REPORT_FLOW)/cts/cte.v \
	  --leaf-gates $(REPORT_FLOW)/cts/leaf_gates.txt --scan-chains $(REPORT_FLOW)/place/scan_chains.txt \
	  --report $(REPORTS)/hold_cells.txt

# The same count on the netlist of the clock tree or global route stage,
# without power, to judge a layout before it is routed
hold-cell-report-cts hold-cell-report-groute: hold-cell-report-%:
	python3 scripts/hold_cell_report.py --netlist $(REPORT_FLOW)/$*/cte.v --platform $(REPORT_PLATFORM) \
	  --no-power --hold-eco-cells '' --cts-netlist $(REPORT_FLOW)/cts/cte.v \
	  --leaf-gates $(REPORT_FLOW)/cts/leaf_gates.txt --scan-chains $(REPORT_FLOW)/place/scan_chains.txt \
	  --report $(REPORTS)/hold_cells_$*.txt

# Setup slack of the placed clk endpoints by unit at SS in func, against a
# second placed database (ENDPOINTS_AGAINST, e.g. an earlier layout's)
.PHONY: endpoint-report
ENDPOINTS_BELOW_PS ?= 130
ENDPOINTS_AGAINST  ?=
endpoint-report: $(REPORT_FLOW)/place/cte.odb
	mkdir -p $(REPORTS)/endpoints/placed $(REPORTS)/endpoints/against
	$(call layout_run,flow/report_endpoints.tcl,$(REPORTS)/endpoints/placed/report.log,FLOW_OUT=$(REPORTS)/endpoints/placed \
	  FLOW_MODE=func FLOW_SLACK_MAX_PS=$(ENDPOINTS_BELOW_PS) FLOW_PLACED_DB=$(REPORT_FLOW)/place/cte.odb)
	$(if $(ENDPOINTS_AGAINST),$(call layout_run,flow/report_endpoints.tcl,$(REPORTS)/endpoints/against/report.log,\
	  FLOW_OUT=$(REPORTS)/endpoints/against FLOW_MODE=func FLOW_SLACK_MAX_PS=$(ENDPOINTS_BELOW_PS) \
	  FLOW_PLACED_DB=$(ENDPOINTS_AGAINST)))
	python3 scripts/slack_by_unit.py \
	  $(if $(ENDPOINTS_AGAINST),--endpoints against=$(REPORTS)/endpoints/against/endpoints_func.txt) \
	  --endpoints placed=$(REPORTS)/endpoints/placed/endpoints_func.txt --report $(REPORTS)/endpoints/slack_by_unit.txt
