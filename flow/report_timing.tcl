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
if {[info exists ::env(FLOW_PLACED_DEF)]} {
  read_def $::env(FLOW_PLACED_DEF)
} else {
  read_db $::env(FLOW_PLACED_DB)
}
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

# Worst setup slack of each stream's port paths, data and handshake apart
set port_report [open $out/ports_$mode.rpt w]
puts $port_report [format "%-10s %-9s %12s %12s" stream ports from_ps to_ps]
foreach stream {encap_in decap_out decap_in encap_out} {
  foreach {kind pattern} [list data "${stream}_tdata* ${stream}_tkeep* ${stream}_tlast ${stream}_tuser*" \
                               handshake "${stream}_tvalid ${stream}_tready"] {
    set slacks {}
    foreach direction {-from -to} port_direction {input output} {
      set ports [get_ports -quiet -filter "direction == $port_direction" $pattern]
      set worst "-"
      if {[llength $ports]} {
        set ends [find_timing_paths $direction $ports -path_delay max -group_path_count 1]
        if {[llength $ends]} {
          set worst [format %.1f [get_property [lindex $ends 0] slack]]
        }
      }
      lappend slacks $worst
    }
    puts $port_report [format "%-10s %-9s %12s %12s" $stream $kind {*}$slacks]
  }
}
close $port_report

set setup_slack [sta::worst_slack -max]
set clk_period [get_property [get_clocks clk] period]
set summary [open $out/timing_$mode.txt w]
puts $summary [format "mode %s worst_setup_slack_ps %.1f gate_ps %s clk_period_ps %.1f" \
  $mode $setup_slack $slack_gate_ps $clk_period]
close $summary

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

# Spare flops have their clock pin tied low, so check_setup lists them as
# unclocked. Items that name an instance with the prefix spare_ are taken out,
# a heading left without items goes with them, and every other line counts.
set file [open $out/check_setup_$mode.rpt]
set lines [split [string trimright [read $file]] "\n"]
close $file
set kept {}
set spares {}
foreach line $lines {
  if {[regexp {^\s+(spare_[^/\s]+)} $line -> inst]} {
    dict set spares $inst 1
  } else {
    lappend kept $line
  }
}
set remaining {}
foreach line $kept next [lrange $kept 1 end] {
  if {[regexp {^Warning: There (are|is) \d+ } $line] && ![regexp {^\s+\S} $next]} continue
  if {[string trim $line] ne ""} { lappend remaining $line }
}
set file [open $out/excluded_spares_$mode.txt w]
puts $file "# spare instances left out of check_setup by flow/report_timing.tcl, mode $mode"
foreach inst [lsort [dict keys $spares]] { puts $file $inst }
close $file
puts "check_setup: [dict size $spares] spare instances left out in mode $mode"

# Unconstrained endpoints and constraints that match nothing stop the flow.
set problems 0
if {[llength $remaining]} {
  puts "check_setup is not clean in mode $mode, see $out/check_setup_$mode.rpt"
  incr problems
}
if {$mode in {func mbist} && $setup_slack < $slack_gate_ps} {
  puts [format "worst setup slack %.1f ps in mode %s is below the gate of %s ps" \
    $setup_slack $mode $slack_gate_ps]
  incr problems
}
# The layout is built for one grade: func and mbist must run clk at its period.
if {$mode in {func mbist} && abs($clk_period - $clk_period_ps) > 0.05} {
  puts [format "clk period %.1f ps in mode %s is not the grade's %s ps of flow/settings.tcl" \
    $clk_period $mode $clk_period_ps]
  incr problems
}
if {$problems} { exit 1 }
