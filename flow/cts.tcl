# =============================================================================
# cts.tcl : clock tree, post-tree repair at both corners
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
source flow/clock_report.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

open_design $::env(FLOW_PLACED_DB) func
free_test_controls
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Gates near the root
# -----------------------------------------------------------------------------

# The direction gates sit just inside the core above the clk pin, so that
# their clock arrives early and both directions share one short trunk.
proc enable_chain {gate} {
  set chain {}
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend chain $driver
    if {[$driver findITerm CLK] ne "NULL"} break
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

# The enable flop and any inverter between it and ENA go right beside their
# gate, because the gate is clocked ahead of the flop.
proc place_beside {gate x y} {
  $gate setLocation $x $y
  set step [[$gate getMaster] getWidth]
  foreach inst [enable_chain $gate] {
    $inst setLocation [expr {$x + $step}] $y
    set step [expr {$step + [[$inst getMaster] getWidth]}]
  }
}

set clock_pin  [[$block findBTerm clk] getBBox]
set root_x     [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y     [expr {round($root_gate_rise * $units / $row_height) * $row_height + [[$block getCoreArea] yMin]}]

foreach name {u_gate_encap.u_icg u_gate_decap.u_icg} offset {-6 2} {
  place_beside [$block findInst $name] [expr {$root_x + $offset * $units}] $root_y
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_gate_(encap|decap)_\w+\.u_icg$} $name]} {
    lassign [$inst getLocation] x y
    place_beside $inst $x $y
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder puts every macro on one macro tree, far from the flops of
# its own gate, so the macro clock pins are taken off now and hung on the
# register tree of their gated clock afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_tree_buffers \
  -max_skew $clock_max_skew_ps \
  -apply_ndr root_only

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Each macro takes the leaf net, below its own gated clock net, whose driver
# lies nearest to the macro clock pin.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } elseif {[$master getName] ne "" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return ""
}

set hung [open $out/macro_clocks.txt w]
dict for {name net_name} $macro_clocks {
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [$block findNet $net_name]
  set best_distance ""
  foreach leaf [clock_leaves $best] {
    lassign [net_driver_location $leaf] x y
    if {$x eq ""} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $hung [format "%-40s %-28s %-28s %s" $name $net_name [$best getName] \
    [expr {$best_distance eq "" ? "-" : [format %.1f [expr {$best_distance / double($units)}]]}]]
}
close $hung

# -----------------------------------------------------------------------------
# pclk latency raised to clk's
# -----------------------------------------------------------------------------

# Shift clocks clk and pclk from one tester timing, and the pclk tree is far
# shallower than the clk tree, so every crossing would miss hold there by the
# difference. Buffers at the pclk root bring its registers to the mean clk
# arrival at the slow corner. In func the two clocks are asynchronous and the
# APB budgets follow the tree, so the delay costs nothing there.
proc mean_arrival {clock_name pins} {
  set times [dict values [clock_pin_arrivals $clock_name slow $pins]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_pins  [all_registers -clock clk  -edge_triggered -clock_pins]
set pclk_pins [all_registers -clock pclk -edge_triggered -clock_pins]
set clk_sample [lmap pin $clk_pins { expr {[incr sample] % 50 ? [continue] : $pin} }]
set clk_mean  [mean_arrival clk $clk_sample]
set pclk_pin  [[$block findBTerm pclk] getBBox]
set pclk_location [list [expr {[$pclk_pin xMin] / double($units)}] [expr {$root_y / double($units)}]]
set delay_buffers 0
while {[set pclk_mean [mean_arrival pclk $pclk_pins]] < $clk_mean - $pclk_balance_ps && $delay_buffers < 40} {
  insert_buffer -net [get_nets pclk] -buffer_cell $pclk_delay_buffer -location $pclk_location \
    -buffer_name pclk_delay -net_name pclk_delay
  estimate_parasitics -placement
  incr delay_buffers
}
puts [format "pclk delay buffers %d, pclk mean %.1f ps, clk mean %.1f ps" $delay_buffers $pclk_mean $clk_mean]
detailed_placement

# -----------------------------------------------------------------------------
# Repair after the tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_mode_constraints func
free_test_controls
estimate_parasitics -placement

report_clock_arrivals $out/clock_tree_built.txt

repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $out/clock_tree.txt

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -fields {fanout cap slew} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -scene $corner -fields {fanout cap slew} -digits 1 > $out/hold_$corner.rpt
}
set summary [open $out/cts.txt w]
puts $summary [format "setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "hold_slack_ps  %.1f" [sta::worst_slack -min]]
puts $summary [format "setup_tns_ps   %.1f" [sta::total_negative_slack -max]]
close $summary

connect_supplies

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v
