# =============================================================================
# finish.tcl : final database, netlist and routing figures
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_ROUTED_DB) func

# -----------------------------------------------------------------------------
# Checks on the routed database
# -----------------------------------------------------------------------------

connect_supplies
check_placement -verbose

# Every row must be full, so free sites left after filler are counted.
set block [ord::get_db_block]
set row_width {}
set used_width {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [$box dx]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr used_width [$box yMin] [$box dx]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_sites 0
dict for {y width} $row_width {
  set used [expr {[dict exists $used_width $y] ? [dict get $used_width $y] : 0}]
  incr free_sites [expr {($width - $used) / $site_width}]
}

detailed_route -check_only -output_drc $out/route_drc.rpt -verbose 0
set file [open $out/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v

report_wire_length -net * -detailed_route -summary > $out/wire_length.rpt
set summary [open $out/finish.txt w]
puts $summary [format "free_sites        %d" $free_sites]
puts $summary [format "router_violations %d" $violations]
close $summary
