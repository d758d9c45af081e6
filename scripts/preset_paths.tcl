# =============================================================================
# preset_paths.tcl : presetn paths into the APB registers
# =============================================================================

# Reads a routed netlist and its parasitics at one corner and reports how
# long a fall of presetn takes to reach the D pins of the cte_apb registers,
# against the pclk arrival at their clock pins. The timer does not follow a
# clear arc by default, so sign-off bounds presetn only to the clear pins of
# the synchronizer. Run with openroad or sta:
#   PRESET_NETLIST=final.v PRESET_SPEF=SS.spef PRESET_CORNER=SS sta -exit scripts/preset_paths.tcl

set corner  $::env(PRESET_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries of the corner
foreach file [glob $library/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*] {
  read_liberty $file
}
foreach file [glob $library/fakeram*.lib] {
  read_liberty $file
}

read_verilog $::env(PRESET_NETLIST)
link_design cte
read_spef $::env(PRESET_SPEF)

# Clocks in ps, as the libraries count
create_clock -name pclk -period 5000 [get_ports pclk]
create_clock -name clk  -period 800  [get_ports clk]
set_clock_groups -asynchronous -group pclk -group clk
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock pclk 0 [get_ports presetn]

# Through the synchronizer's clear arc
set sta_preset_clear_arcs_enabled 1

set through [get_pins u_preset_sync.u_bypass/Y]
report_checks -from [get_ports presetn] -through $through -path_delay max -digits 1
report_checks -from [get_ports presetn] -through $through -path_delay min -digits 1
report_checks -from [get_ports presetn] -to [get_pins -hierarchical *u_apb.request_p*/D] -path_delay min_max -digits 1
report_clock_latency -clock pclk -digits 1
