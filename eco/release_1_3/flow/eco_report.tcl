# =============================================================================
# eco_report.tcl : extracted timing through the used spares
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
set out  $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_FINAL_DB) $mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_mode_constraints $mode

# -----------------------------------------------------------------------------
# Worst path through each used spare
# -----------------------------------------------------------------------------

set used_spares {}
set file [open $::env(FLOW_USED_SPARES)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend used_spares [lindex $line 0]
}
close $file

file delete $out/eco_setup_$mode.rpt $out/eco_hold_$mode.rpt
set lines [list [format "%-24s %10s %10s" spare setup_ps hold_ps]]
foreach name $used_spares {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -through $pins] 0]
  set hold  [lindex [find_timing_paths -path_delay min -scenes fast -through $pins] 0]
  if {$setup eq "" || $hold eq ""} { error "no timed path through $name in mode $mode" }
  lappend lines [format "%-24s %10.1f %10.1f" $name [get_property $setup slack] [get_property $hold slack]]
  report_checks -path_delay max -scene slow -through $pins -fields {fanout cap slew} -digits 1 >> $out/eco_setup_$mode.rpt
  report_checks -path_delay min -scene fast -through $pins -fields {fanout cap slew} -digits 1 >> $out/eco_hold_$mode.rpt
}

set summary [open $out/eco_timing_$mode.txt w]
puts $summary [join $lines \n]
close $summary
