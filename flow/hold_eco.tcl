# =============================================================================
# hold_eco.tcl : hold repair on extracted wires of the routed database
# =============================================================================

# Hold is repaired on global-route estimates before detailed routing. R023
# left global routing at +9.3 ps and the extracted routed database at
# +11.3 ps, and sign-off read +9.5 ps at FF in every mode on two write-data
# paths into a fragment bank, against the release's goal of 10 ps. On the
# same paths the flow's extraction read 12.4 and 13.3 ps: the gap is 2.9 to
# 3.4 ps at the bank pins and under 1 ps at register pins (S019 against
# R023's routed database).
#
# This stage reads hold on extracted wires in func and in shift at FF and
# SS, and puts one buffer in front of each endpoint pin below
# hold_eco_margin_ps, or hold_eco_wide_margin_ps at a macro pin or on a path
# from another clock, whose setup slack at SS can pay for it. Old cells keep
# their place and size, and only the nets whose pins changed are routed
# again. The timing repair of the layout tool was tried here first: on
# extracted wires it added 2,296 buffers for 34 endpoints, nearly all on scan
# inputs that were not short.

source flow/settings.tcl
source flow/session.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_ROUTED_DB) func
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

remove_fillers

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set start_pins   [dict create]
set start_place  [dict create]
set start_master [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set start_place  [$inst getName] [$inst getLocation]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Short endpoints on extracted wires
# -----------------------------------------------------------------------------

# Port budgets count from the registers' extracted mean arrival, as in the
# routed timing reports.
extract_parasitics -ext_model_file $rules -for_timing
read_mode_constraints func
set first_setup_func [sta::worst_slack -max -scene slow]
set first_hold_func  [sta::worst_slack -min -scene fast]

# Both corners are read. Without padding on global routes, a crossing from
# clk to pclk in shift read +18.3 ps at SS there and -5.4 ps on extracted
# wires, where the clk tree came out 30 ps faster and the pclk tree 7 ps.
# endpoint pin name -> {mode/corner, worst hold slack, setup slack at SS}
set short [dict create]
proc collect_short {mode} {
  set widest [expr {max($::hold_eco_margin_ps, $::hold_eco_wide_margin_ps)}]
  foreach scene {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $widest] {
      set pin   [get_property $end endpoint]
      set name  [get_full_name $pin]
      set hold  [get_property $end slack]
      set wide [expr {[get_name [get_property $end startpoint_clock]] ne [get_name [get_property $end endpoint_clock]]}]
      set cell [get_cells -quiet -of_objects [get_pins -quiet $name]]
      if {$cell ne "" && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { set wide 1 }
      if {$hold >= ($wide ? $::hold_eco_wide_margin_ps : $::hold_eco_margin_ps)} continue
      if {[dict exists $::short $name] && [lindex [dict get $::short $name] 1] <= $hold} continue
      set setup_end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
      set setup [expr {$setup_end eq "" ? 1e9 : [get_property $setup_end slack]}]
      dict set ::short $name [list $mode/$scene $hold $setup]
    }
  }
}
collect_short func

# Shift times clk and pclk together, scan_en against both and each reset pin
# against its own clock, as in the global-route stage, on the same extracted wires. The func
# file's case analysis on scan_en outlives the next read_sdc, and left every
# scan_en path untimed here while sign-off read -12.4 ps at SS into pclk SE
# pins.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_en rst_n presetn}]
unset_path_exceptions -from [get_clocks clk]  -to [get_clocks pclk]
unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
read_mode_constraints shift
set first_hold_shift      [sta::worst_slack -min -scene fast]
set first_hold_shift_slow [sta::worst_slack -min -scene slow]
collect_short shift

# -----------------------------------------------------------------------------
# One buffer in front of each short endpoint
# -----------------------------------------------------------------------------

# Old cells are locked, so that legalization places the new buffers around
# them.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set dbu [$block getDbUnitsPerMicron]
set list_file [open $out/hold_eco_endpoints.txt w]
puts $list_file [format "%-60s %-10s %8s %8s %s" endpoint mode hold_ps setup_ps action]
set skipped {}
set index 0
foreach name [lsort [dict keys $short]] {
  lassign [dict get $short $name] mode hold setup
  set pin [get_pins -quiet $name]
  if {$pin eq "" || $setup < $hold_eco_setup_floor_ps} {
    lappend skipped $name
    puts $list_file [format "%-60s %-10s %8.1f %8.1f %s" $name $mode $hold $setup [expr {$pin eq "" ? "port, left" : "setup too short, left"}]]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] - x y
  set buffer [insert_buffer -buffer_cell $hold_eco_buffer -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco -net_name hold_eco_net]
  [$block findInst [get_full_name $buffer]] rename hold_eco_$index
  incr index
  puts $list_file [format "%-60s %-10s %8.1f %8.1f %s" $name $mode $hold $setup buffered]
}
close $list_file

detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# -----------------------------------------------------------------------------
# New cells and the nets they touched
# -----------------------------------------------------------------------------

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]]} { lappend added [$inst getName] }
}

set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  if {[$inst getLocation] ne [dict get $start_place $name]} { lappend moved $name }
  if {[[$inst getMaster] getName] ne [dict get $start_master $name]} { lappend resized $name }
}
if {[llength $moved] || [llength $resized]} {
  error "hold ECO moved [llength $moved] and resized [llength $resized] old cells"
}

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [net_pins $net] eq [dict get $start_pins $name]} continue
  lappend touched $net
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

set file [open $out/hold_eco_cells.txt w]
foreach name [lsort $added] {
  puts $file "$name [[[$block findInst $name] getMaster] getName]"
}
close $file

# -----------------------------------------------------------------------------
# Detailed route of the touched nets, filler and outputs
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out/route_drc.rpt \
  -verbose 1

filler_placement $filler_masters
connect_supplies
check_placement -verbose

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v

set summary [open $out/hold_eco.txt w]
puts $summary [format "margin_ps              %.1f" $hold_eco_margin_ps]
puts $summary [format "wide_margin_ps         %.1f" $hold_eco_wide_margin_ps]
puts $summary [format "cells_added            %d" [llength $added]]
puts $summary [format "nets_rerouted          %d" [llength $touched]]
puts $summary [format "first_setup_func_ps    %.1f" $first_setup_func]
puts $summary [format "first_hold_func_ps     %.1f" $first_hold_func]
puts $summary [format "first_hold_shift_ps    %.1f" $first_hold_shift]
puts $summary [format "first_hold_shift_ss_ps %.1f" $first_hold_shift_slow]
puts $summary [format "endpoints_short        %d" [dict size $short]]
puts $summary [format "endpoints_left         %d" [llength $skipped]]
close $summary
