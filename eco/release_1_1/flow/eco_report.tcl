# =============================================================================
# eco_report.tcl : extracted timing of the paths through the ECO's cells
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_FINAL_DB) func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_mode_constraints func

# -----------------------------------------------------------------------------
# Paths through copied cones and new flops
# -----------------------------------------------------------------------------

# Cells of the copied cones are named eco_<number>; repair cells eco_repair_.
set cone_pins [get_pins -of_objects [get_cells -regexp {eco_[0-9]+}] -filter "direction == output"]
set new_flops [get_cells -regexp {u_regs\.(dscp_map_q|settle_q).*}]

report_checks -path_delay max -scene slow -through $cone_pins -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $out/eco_setup_through_cones.rpt
report_checks -path_delay min -scene fast -through $cone_pins -group_path_count 1 -sort_by_slack -digits 1 \
  > $out/eco_hold_through_cones.rpt
report_checks -path_delay max -scene slow -from $new_flops -group_path_count 1 -sort_by_slack -digits 1 \
  > $out/eco_setup_from_new_flops.rpt

set summary [open $out/eco_timing.txt w]
foreach {label file} {setup_through_cones eco_setup_through_cones.rpt hold_through_cones eco_hold_through_cones.rpt
                      setup_from_new_flops eco_setup_from_new_flops.rpt} {
  set handle [open $out/$file]
  set text [read $handle]
  close $handle
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "no path in $file" }
  puts $summary [format "%-22s %8.1f ps" $label $slack]
}
close $summary
