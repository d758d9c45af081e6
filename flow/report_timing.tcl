# =============================================================================
# report_timing.tcl : placed timing of one mode at the slow corner
# =============================================================================

source flow/settings.tcl
set out  $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_PLACED_DB)
read_sdc constraints/cte_$mode.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

check_setup -verbose > $out/check_setup_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format end > $out/endpoints_$mode.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $out/paths_$mode.rpt
report_tns > $out/tns_$mode.rpt

set setup_slack [sta::worst_slack -max]
set summary [open $out/timing_$mode.txt w]
puts $summary [format "mode %s worst_setup_slack_ps %.1f gate_ps %s" $mode $setup_slack $slack_gate_ps]
close $summary

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

# Unconstrained endpoints and constraints that match nothing stop the flow.
set problems 0
foreach name [list check_setup_$mode.rpt] {
  set file [open $out/$name]
  set text [read $file]
  close $file
  if {[string trim $text] ne ""} {
    puts "check_setup is not clean in mode $mode, see $out/$name"
    incr problems
  }
}
if {$mode in {func mbist} && $setup_slack < $slack_gate_ps} {
  puts [format "worst setup slack %.1f ps in mode %s is below the gate of %s ps" \
    $setup_slack $mode $slack_gate_ps]
  incr problems
}
if {$problems} { exit 1 }
