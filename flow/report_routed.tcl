# =============================================================================
# report_routed.tcl : extracted timing of one mode at both corners
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
source flow/clock_report.tcl
set out  $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_FINAL_DB) $mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# The mode file is read again on extracted wires, so that the port budgets
# count from the registers' extracted mean arrival.
read_mode_constraints $mode

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_checks -path_delay max -scene slow -fields {fanout cap slew} -digits 1 > $out/setup_$mode.rpt
report_checks -path_delay min -scene fast -fields {fanout cap slew} -digits 1 > $out/hold_$mode.rpt
report_checks -path_delay min -scene slow -fields {fanout cap slew} -digits 1 > $out/hold_slow_$mode.rpt
report_checks -path_delay max -scene slow -format end -group_path_count 20 > $out/endpoints_$mode.rpt
report_checks -path_delay max -scene slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $out/worst_setup_$mode.rpt
report_checks -path_delay min -scene fast -group_path_count 1 -sort_by_slack -digits 1 > $out/worst_hold_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$mode.rpt
report_clock_arrivals $out/clock_$mode.txt

set summary [open $out/timing_$mode.txt w]
puts $summary [format "mode %-6s setup_slow_ps %8.1f tns_slow_ps %10.1f hold_fast_ps %8.1f hold_slow_ps %8.1f" $mode \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $summary
