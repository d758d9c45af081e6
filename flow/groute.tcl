# =============================================================================
# groute.tcl : global route, congestion and timing repair on routes
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_CTS_DB) func
free_test_controls
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Capacity
# -----------------------------------------------------------------------------

foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# -----------------------------------------------------------------------------
# First route
# -----------------------------------------------------------------------------

# The router writes a congestion report only where it leaves markers, so the
# reports of an earlier run are removed to keep them from being counted again.
file delete $out/congestion_first.rpt $out/congestion.rpt

global_route -allow_congestion -congestion_report_file $out/congestion_first.rpt
estimate_parasitics -global_routing

# The port budgets count from a register at the mean clock arrival, which is
# chosen when the mode file is read. Read at load, before any wire estimate,
# it fell about 3 ps early on R024's tree, so it is read again on the routes.
read_mode_constraints func
free_test_controls

foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -format end -group_path_count 10 > $out/endpoints_first_$corner.rpt
}
set first_setup [sta::worst_slack -max]
set first_hold  [sta::worst_slack -min]

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# Left to itself the hold repair also pads ends that already meet the
# margin. On this layout that took 849 buffers where 79 brought every end to
# the margin, and the padding went mostly onto input ports that had 14 to
# 20 ps. Ends are repaired to the margin and no further, and the hold ECO on
# extracted wires takes what routing moves below it, the ports' mean arrival
# among them.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps -hold_missed_only

# -----------------------------------------------------------------------------
# Hold repair in shift
# -----------------------------------------------------------------------------

# Shift times clk and pclk together, scan_en against both and each reset pin
# against its own clock, so the crossings, the scan enable and the resets get
# their own hold repair. The func session's crossing and reset bounds and scan_en
# multicycles are taken out first, because reading another mode file adds to
# the constraints and would keep them.
unset_path_exceptions -from [get_ports {scan_en rst_n presetn}]
unset_path_exceptions -from [get_clocks clk]  -to [get_clocks pclk]
unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
read_mode_constraints shift
estimate_parasitics -global_routing
set shift_first_hold_slow [sta::worst_slack -min -scene slow]
set shift_first_hold_fast [sta::worst_slack -min -scene fast]
repair_timing -hold -hold_margin $hold_margin_ps -hold_missed_only
set shift_hold_slow [sta::worst_slack -min -scene slow]
set shift_hold_fast [sta::worst_slack -min -scene fast]
foreach corner {slow fast} {
  report_checks -path_delay min -scene $corner -fields {fanout cap slew} -digits 1 > $out/hold_shift_$corner.rpt
}
read_mode_constraints func

detailed_placement
global_route -end_incremental
check_placement -verbose

# An incremental route stores no congestion markers, so the overflow that
# gates detailed routing comes from one full route of the repaired design.
global_route -allow_congestion -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The router marks gcells that are full as well as those over capacity. Only
# the second kind is an overflow; full gcells are counted apart.
proc congestion_markers {file_name kind} {
  if {![file exists $file_name]} { return 0 }
  set file [open $file_name]
  set text [read $file]
  close $file
  if {[regexp -all -line {^violation type:} $text] != [regexp -all -line {capacity:\d+ usage:\d+} $text]} {
    error "$file_name: a congestion marker without capacity and usage"
  }
  set count 0
  foreach {- capacity usage} [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} $text] {
    if {($kind eq "over" && $usage > $capacity) || ($kind eq "full" && $usage == $capacity)} { incr count }
  }
  return $count
}

foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -fields {fanout cap slew} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -scene $corner -fields {fanout cap slew} -digits 1 > $out/hold_$corner.rpt
  report_checks -path_delay max -scene $corner -format end -group_path_count 20 > $out/endpoints_$corner.rpt
}
report_wire_length -net * -global_route -summary > $out/wire_length.rpt

set summary [open $out/groute.txt w]
puts $summary [format "first_setup_slack_ps %.1f" $first_setup]
puts $summary [format "first_hold_slack_ps  %.1f" $first_hold]
puts $summary [format "first_overflow_gcells %d" [congestion_markers $out/congestion_first.rpt over]]
puts $summary [format "setup_slack_ps       %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps         %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_slack_ps        %.1f" [sta::worst_slack -min]]
puts $summary [format "overflow_gcells      %d" [congestion_markers $out/congestion.rpt over]]
puts $summary [format "full_gcells          %d" [congestion_markers $out/congestion.rpt full]]
puts $summary [format "shift_first_hold_ps  %.1f %.1f" $shift_first_hold_slow $shift_first_hold_fast]
puts $summary [format "shift_hold_ps        %.1f %.1f" $shift_hold_slow $shift_hold_fast]
close $summary

connect_supplies

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v
