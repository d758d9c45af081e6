# =============================================================================
# gate_enables.tcl : enable paths of the direction and unit clock gates
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
source flow/clock_report.tcl
set stage $::env(FLOW_STAGE)
set_thread_count $late_thread_count

set ::clock_tree_built [expr {$stage ne "place"}]
open_design $::env(FLOW_DB) func

# -----------------------------------------------------------------------------
# Wires and clocks of the stage
# -----------------------------------------------------------------------------

# Before the tree, clocks are ideal and each group gets its estimated
# insertion delay, taken from the last built tree, so that the paths see
# the gates clocked ahead of their enable flops.
proc enable_flop {gate} {
  set starts [get_fanin -to [get_pins $gate/ENA] -startpoints_only -only_cells]
  foreach cell $starts {
    if {[get_property $cell is_sequential]} { return [get_full_name $cell] }
  }
  return ""
}

set gates [lsort [lmap cell [get_cells {u_gate_*.u_icg}] { get_full_name $cell }]]
set flops {}
foreach gate $gates { dict set flops $gate [enable_flop $gate] }

switch $stage {
  place {
    estimate_parasitics -placement
    set_clock_latency [dict get $clock_latency_estimates registers] \
      [all_registers -clock clk -edge_triggered -clock_pins]
    foreach gate $gates {
      set level [expr {[regexp {^u_gate_(encap|decap)\.} $gate] ? "level1" : "level2"}]
      set_clock_latency [dict get $clock_latency_estimates $level] [get_pins $gate/CLK]
      set flop [dict get $flops $gate]
      if {$flop ne ""} {
        set_clock_latency [dict get $clock_latency_estimates enable_flops] [get_pins $flop/CLK]
      }
    }
  }
  tree   { estimate_parasitics -placement }
  groute { estimate_parasitics -global_routing }
  final  { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing }
}

# -----------------------------------------------------------------------------
# Paths of each gate
# -----------------------------------------------------------------------------

proc clock_arrival {pin} {
  set arrivals [clock_pin_arrivals clk slow [get_pins $pin]]
  expr {[dict size $arrivals] ? [format %.1f [lindex [dict values $arrivals] 0]] : "-"}
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -scene slow -path_delay max -group_path_count 1]
  if {![llength $paths]} { return [list - -] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set file [open $::env(FLOW_OUT) w]
puts $file "stage $stage, setup at SS in func, clk arrivals midway between early and late"
puts $file [format "%-28s %-5s %-36s %8s %8s %8s %9s %9s  %s" \
  gate level enable_flop apart_um gate_ps flop_ps to_gate_ps wake_ps worst_wake_start]
foreach gate $gates {
  set level [expr {[regexp {^u_gate_(encap|decap)\.} $gate] ? 1 : 2}]
  set flop [dict get $flops $gate]
  if {$flop eq ""} { error "no enable flop found for $gate" }
  lassign [[$block findInst $gate] getLocation] gate_x gate_y
  lassign [[$block findInst $flop] getLocation] flop_x flop_y
  set apart [expr {(abs($gate_x - $flop_x) + abs($gate_y - $flop_y)) / double($units)}]
  lassign [worst_path -from [get_pins $flop/CLK] -to [get_pins $gate/ENA]] to_gate
  lassign [worst_path -to [get_pins $flop/D]] wake wake_start
  puts $file [format "%-28s %-5d %-36s %8.1f %8s %8s %9s %9s  %s" $gate $level $flop $apart \
    [clock_arrival $gate/CLK] [clock_arrival $flop/CLK] $to_gate $wake $wake_start]
}

set register_pins [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
  expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
}]
set registers [dict values [clock_pin_arrivals clk slow $register_pins]]
puts $file [format "register clock pins %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $registers] \
  [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
  [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
close $file
