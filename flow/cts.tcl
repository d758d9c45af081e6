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
# Direction and unit gates beside their enable flops
# -----------------------------------------------------------------------------

# Each gate stays where placement put it, with its enable flop beside it.
# The direction gates are no longer pulled to the clk pin: the tree builder
# moves them to the middle of their trees anyway, and an enable flop left at
# the pin then took its wake paths from the far stream ports (encap_in_tvalid
# to encap_enable_q +28.9 ps after the tree, against +118.0 ps from the
# placed site).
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

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y     [expr {round($root_gate_rise * $units / $row_height) * $row_height + [[$block getCoreArea] yMin]}]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_gate_\w+\.u_icg$} $name]} {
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
# Register group gates as leaves
# -----------------------------------------------------------------------------

# A register group gate with few registers close together drives them
# itself, placed among them, so no buffer below it toggles with its clock.
# Its size follows its sink count. Direction and unit gates, and register
# group gates with more or wider spread registers, keep a tree below.
proc sink_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq ""} { set box [list $x $y $x $y] }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  return $box
}

set leaf_gates {}
set leaves [open $out/leaf_gates.txt w]
puts $leaves [format "%-40s %6s %8s %-24s" gate sinks span_um cell]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  lassign [sink_box $net] x0 y0 x1 y1
  set span [expr {($x1 - $x0 + $y1 - $y0) / double($units)}]
  set cell ""
  foreach {most size} $leaf_gate_sizes {
    if {$sinks <= $most} { set cell $size; break }
  }
  if {$cell eq "" || $span > $leaf_gate_span} continue
  if {[[$inst getMaster] getName] ne $cell} { replace_cell [get_cells [$inst getName]] $cell }
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  lappend leaf_gates [$inst getName]
  puts $leaves [format "%-40s %6d %8.1f %-24s" [$inst getName] $sinks $span $cell]
}
close $leaves
puts "leaf gates [llength $leaf_gates]"
detailed_placement

# The tool's own way to mark them, where it has one, is a hook in tools/.
if {[info exists ::env(FLOW_CTS_LEAF_HOOK)]} { source $::env(FLOW_CTS_LEAF_HOOK) }

# -----------------------------------------------------------------------------
# Gate clock pins clustered by span
# -----------------------------------------------------------------------------

# A level 3 gate clock pin loads 2.2 fF, so a driver reaches fewer of them
# than of register pins. Before the tree is built, the gate clock pins of
# each gated clock are split into clusters whose span fits their count, each
# with a driver of its own at its centre. The builder balances these drivers
# like its own, so no tree input needs a larger driver after balancing.
proc span_limit {count scale} {
  global gate_pin_spans
  lassign $gate_pin_spans few few_span many many_span
  if {$count <= $few} { return [expr {$few_span * $scale}] }
  if {$count > $many} { return -1 }
  expr {($few_span - ($count - $few) * ($few_span - $many_span) / double($many - $few)) * $scale}
}

proc pin_box {pins} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Halves along the longer side until every part fits its span
proc split_by_span {pins scale} {
  lassign [pin_box $pins] x0 y0 x1 y1
  set span [expr {$x1 - $x0 + $y1 - $y0}]
  set limit [span_limit [llength $pins] $scale]
  if {$limit >= 0 && $span <= $limit} { return [list $pins] }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -real -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $scale] \
         [split_by_span [lrange $sorted $half end] $scale]
}

# Gate clock pins by the gate or port that drives their net
proc gate_clock_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set by_source {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set source [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { set source [[$driver getInst] getName] }
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend by_source $source [list [$inst getName]/CLK [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  return $by_source
}

# Before a new build, the builder's buffers and the cluster drivers go out,
# their pins back onto the net of their gate or port.
proc remove_tree {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|gate_cluster)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    set feed [[$inst findITerm A] getNet]
    set net [$output getNet]
    if {[string match gate_cluster* [$inst getName]]} { unset_dont_touch [get_cells [$inst getName]] }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The drivers are dont_touch, because the builder would otherwise copy them
# and share their pins out anew. It may still put buffers below them.
proc cluster_gate_pins {scales report} {
  global gate_pin_driver cluster_source
  set count 0
  dict for {source pins} [gate_clock_pins] {
    set scale [expr {[dict exists $scales $source] ? [dict get $scales $source] : 1.0}]
    foreach cluster [split_by_span $pins $scale] {
      if {[llength $cluster] < 2} continue
      lassign [pin_box $cluster] x0 y0 x1 y1
      set driver [insert_buffer -load_pins [get_pins [lmap pin $cluster { lindex $pin 0 }]] \
        -buffer_cell $gate_pin_driver -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -buffer_name gate_cluster -net_name gate_cluster]
      if {[catch {$driver getName} name]} { set name [get_full_name $driver] }
      set driver [[ord::get_db_block] findInst $name]
      [[$driver findITerm Y] getNet] setSigType CLOCK
      set_dont_touch [get_cells $name]
      dict set cluster_source $name $source
      puts $report [format "%-28s %-28s %6d %8.1f %8.1f %6.2f" $name $source [llength $cluster] \
        [expr {$x1 - $x0 + $y1 - $y0}] [span_limit [llength $cluster] $scale] $scale]
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Tree inputs
# -----------------------------------------------------------------------------

# Every buffer and gate clock input of the tree at SS on placement wires,
# which estimate clock nets with M5's resistance and capacitance. Returns
# the drivers whose net exceeds clock_input_slew_ps, with their worst edge.
proc slow_tree_inputs {} {
  global clock_input_slew_ps
  estimate_parasitics -placement
  set inputs [concat \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] \
    [get_pins -quiet -of_objects [get_cells -quiet {clkbuf_* gate_cluster* macro_clock* pclk_delay*}] -filter "direction == input"]]
  set slow {}
  dict for {pin slew} [clock_pin_slews slow $inputs] {
    if {$slew <= $clock_input_slew_ps} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set name [expr {$driver eq "" ? "port" : [get_full_name [get_cells -of_objects $driver]]}]
    if {![dict exists $slow $name] || [dict get $slow $name] < $slew} { dict set slow $name $slew }
  }
  return $slow
}

# The gates or ports whose clusters a slow tree net feeds, found by walking
# down through the builder's buffers to the first cluster drivers or gate pins
proc clustered_sources_below {driver_name} {
  global cluster_source
  set block [ord::get_db_block]
  set found {}
  if {$driver_name eq "port"} { return $found }
  if {[dict exists $cluster_source $driver_name]} { return [list [dict get $cluster_source $driver_name]] }
  set inst [$block findInst $driver_name]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $cluster_source [$load getName]]} {
        dict set found [dict get $cluster_source [$load getName]] 1
      } elseif {[string match clkbuf_* [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return [dict keys $found]
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# A net still over after a build has the clusters below it split finer, to
# three quarters of their span, and the tree is built again. Three builds
# at most: a larger driver does not mend an edge that the wire sets.
set clusters [open $out/gate_clusters.txt w]
puts $clusters [format "%-28s %-28s %6s %8s %8s %6s" driver source pins span_um limit_um scale]
set builds [open $out/tree_builds.txt w]
puts $builds [format "%-6s %8s %-36s %12s %s" build clusters slow_driver slow_slew_ps cluster_sources]
set scales {}
set cluster_source {}
for {set build 1} {$build <= $tree_builds} {incr build} {
  puts $clusters "# build $build"
  set cluster_count [cluster_gate_pins $scales $clusters]
  detailed_placement

  # FLOW_CTS_OPTIONS adds the tool's own options, such as a skew bound.
  clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_tree_buffers \
    -distance_between_buffers $tree_buffer_reach \
    -apply_ndr root_only \
    {*}[expr {[info exists ::env(FLOW_CTS_OPTIONS)] ? $::env(FLOW_CTS_OPTIONS) : ""}]

  set slow [dict filter [slow_tree_inputs] script {name slew} {
    expr {$name eq "port" || ![string match ICG* [get_property [get_cells $name] ref_name]]}
  }]
  if {![dict size $slow]} {
    puts $builds [format "%-6d %8d %-36s %12s" $build $cluster_count - -]
    break
  }
  set finer {}
  dict for {name slew} $slow {
    set below [clustered_sources_below $name]
    puts $builds [format "%-6d %8d %-36s %12.1f %s" $build $cluster_count $name $slew [join $below ,]]
    foreach net $below { dict set finer $net 1 }
  }
  if {$build == $tree_builds || ![dict size $finer]} break
  foreach source [dict keys $finer] {
    dict set scales $source [expr {0.75 * ([dict exists $scales $source] ? [dict get $scales $source] : 1.0)}]
  }
  remove_tree
}
close $clusters
close $builds

# -----------------------------------------------------------------------------
# Macro clock pins on the register tree
# -----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pin. The buffer
# hangs on the net that feeds the leaf buffer nearest to the pin, below the
# macro's own gated clock net, so it stands at a leaf's depth and the macro is
# clocked with the flops around it. A macro clock pin loads 25 fF; hung
# straight on a leaf net with up to 45 um of wire, it slowed that leaf's edge
# to 90 ps at the typical corner, at the macro and at the flops beside it.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net above a leaf buffer, or the leaf net itself where a gate drives it.
proc leaf_feed {leaf} {
  set driver [net_driver $leaf]
  if {![string match {BUF*} [[$driver getMaster] getName]]} { return $leaf }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

set macro_buffer_width [expr {[[[ord::get_db] findMaster $macro_clock_buffer] getWidth] / double($units)}]
set hung [open $out/macro_clocks.txt w]
puts $hung [format "%-40s %-24s %-28s %-28s %-11s %s" macro gated_net leaf_net feed_net distance_um buffer_at_um]
dict for {name net_name} $macro_clocks {
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [$block findNet $net_name]
  set best_distance ""
  foreach leaf [clock_leaves $best] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [leaf_feed $best]
  $iterm connect $feed

  # The buffer goes into the channel that the macro pins face. Where the
  # feed's driver lies farther than macro_buffer_reach, it goes halfway
  # along, so that neither wire sets the edge: in R031 bank0 and bank1 hung
  # 65 and 45 um from their feed and their buffer inputs read 75 ps at SS.
  set macro_box [$inst getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] / double($units) - $macro_halo - $macro_buffer_width - 0.5}]
  } else {
    set buffer_x [expr {[$macro_box xMax] / double($units) + $macro_halo + 0.5}]
  }
  set buffer_y [expr {$pin_y / double($units)}]
  set feed_driver [net_driver $feed]
  if {$feed_driver ne ""} {
    lassign [$feed_driver getLocation] feed_x feed_y
    set feed_x [expr {$feed_x / double($units)}]
    set feed_y [expr {$feed_y / double($units)}]
    if {abs($feed_x - $buffer_x) + abs($feed_y - $buffer_y) > $macro_buffer_reach} {
      set buffer_x [expr {($feed_x + $buffer_x) / 2}]
      set buffer_y [expr {($feed_y + $buffer_y) / 2}]
    }
  }
  insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $macro_clock_buffer \
    -location [list $buffer_x $buffer_y] \
    -buffer_name macro_clock -net_name macro_clock
  [$iterm getNet] setSigType CLOCK

  puts $hung [format "%-40s %-24s %-28s %-28s %-11s %.1f %.1f" $name $net_name [$best getName] [$feed getName] \
    [expr {$best_distance eq "" ? "-" : [format %.1f [expr {$best_distance / double($units)}]]}] $buffer_x $buffer_y]
}
close $hung

# -----------------------------------------------------------------------------
# pclk trunk drive
# -----------------------------------------------------------------------------

# pclk enters 150 um east of the APB registers that hold most of its flops.
# The banks between them have no rows, so the tree bridges them with legs of
# 70 um and more, whatever its buffer distance. Such a leg read 72.5 ps at SS
# over 137 um from the root buffer, and 56 ps over 76 um from a BUFx12f,
# nearly all of it wire and driver resistance. Every pclk tree buffer with a
# load beyond pclk_leg_reach takes a larger size, so such a leg stays near
# 45 ps at SS.
proc far_load {net driver} {
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  return $far
}

set pending [list [$block findNet pclk]]
set upsized [open $out/pclk_legs.txt w]
puts $upsized [format "%-28s %-22s %12s" buffer cell far_load_um]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} $cell]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set cell [[$driver getMaster] getName]
  set far [expr {[far_load $net $driver] / double($units)}]
  if {![string match {BUF*} $cell] || $far <= $pclk_leg_reach} continue
  if {$cell in [list $pclk_leg_buffer $clock_root_buffer]} continue
  puts $upsized [format "%-28s %-22s %12.1f" [$driver getName] $cell $far]
  replace_cell [get_cells [$driver getName]] $pclk_leg_buffer
}
close $upsized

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
# Register group gates near their leaf
# -----------------------------------------------------------------------------

# The tree builder hung a few register group gates on leaves 70 to 80 um away,
# among the gates of another channel. Such a long branch slowed the gate's
# clock edge to 65 ps at the typical corner and left its flops the worst hold
# margin. Each of these gates moves to a leaf of its own gated clock whose
# driver lies within reach, the one whose clock arrives closest to the gate's
# present arrival, so that its flops keep their place in the balance. A gate
# whose nearest such arrival differs by more than clock_gate_move_ps stays:
# R024 hung clockgate$_312 on a leaf 100.9 ps later, and its 64 bank
# compare registers alone set the clock skew of 121.4 ps in S023.
# Direction and unit gates are placed by the flow and stay.
proc gated_root {net} {
  while {[set driver [net_driver $net]] ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return $net
}

# Arrival of whichever clock reaches the pin, or an empty string
proc pin_arrival {pin} {
  foreach clock_name {clk pclk} {
    set arrivals [clock_pin_arrivals $clock_name slow [get_pins $pin]]
    if {[dict exists $arrivals $pin]} { return [dict get $arrivals $pin] }
  }
  return ""
}

estimate_parasitics -placement
set reach [expr {$clock_gate_reach * $units}]
set moved [open $out/gate_clocks.txt w]
puts $moved [format "%-24s %-28s %-28s %12s %12s %s" gate old_leaf new_leaf distance_um arrival_ps verdict]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *.u_icg [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  lassign [$inst getLocation] gate_x gate_y
  lassign [[net_driver $net] getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} continue

  set arrival [pin_arrival [$inst getName]/CLK]
  if {$arrival eq ""} { error "no clock arrival at [$inst getName]/CLK" }
  set best ""
  foreach leaf [clock_leaves [gated_root $net]] {
    set driver [net_driver $leaf]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $reach} continue
    set offset [expr {[pin_arrival [$driver getName]/Y] - $arrival}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $leaf
      set best_offset $offset
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  set verdict moved
  if {abs($best_offset) <= $clock_gate_move_ps} {
    $iterm connect $best
  } else {
    set verdict kept
  }
  puts $moved [format "%-24s %-28s %-28s %12.1f %+12.1f %s" [$inst getName] [$net getName] [$best getName] \
    [expr {$best_distance / double($units)}] $best_offset $verdict]
}
close $moved

# -----------------------------------------------------------------------------
# Clock gate drive
# -----------------------------------------------------------------------------

# Gates are RVT. Where one drives its tree's root buffer or its registers
# with an edge at the slow corner near the SDC's 60 ps clock-path limit, it
# takes the SLVT flavour of the same cell, and where that is still too slow,
# the next size in SLVT, since repair leaves clock nets alone. Every gate
# output then keeps a tenth of the limit in hand.
proc faster_gate {cell} {
  if {[regexp {^(ICGx\d)_ASAP7_75t_R$} $cell -> size]} { return ${size}_ASAP7_75t_SL }
  set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set next [lindex $sizes [expr {[lsearch $sizes [lindex [split $cell _] 0]] + 1}]]
  return [expr {$next eq "" ? "" : "${next}_ASAP7_75t_SL"}]
}

# A gate whose net reaches a tree input over clock_input_slew_ps is a tree
# input's driver like any buffer, and takes the same step.
set gate_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == GCLK"]
set swapped [open $out/gate_drive.txt w]
puts $swapped [format "%-28s %-22s %-22s %12s" gate cell new_cell slow_slew_ps]
for {set pass 0} {$pass < 3} {incr pass} {
  set slow_gates {}
  dict for {pin slew} [clock_pin_slews slow $gate_outputs] {
    if {$slew > $clock_gate_slew_ps} { dict set slow_gates [get_full_name [get_cells -of_objects [get_pins $pin]]] $slew }
  }
  dict for {name slew} [slow_tree_inputs] {
    if {$name eq "port" || ![string match ICG* [get_property [get_cells $name] ref_name]]} continue
    if {![dict exists $slow_gates $name]} { dict set slow_gates $name $slew }
  }
  dict for {name slew} $slow_gates {
    set cell [get_cells $name]
    set faster [faster_gate [get_property $cell ref_name]]
    puts $swapped [format "%-28s %-22s %-22s %12.1f" $name [get_property $cell ref_name] \
      [expr {$faster eq "" ? "-" : $faster}] $slew]
    if {$faster ne ""} { replace_cell $cell $faster }
  }
}
close $swapped

# -----------------------------------------------------------------------------
# Tree-input check
# -----------------------------------------------------------------------------

# Tree inputs were sized by the clusters before balancing, and no driver is
# upsized now, since that would move its branch out of the balance. The
# check runs after the gate drive step, so that a gate that changed size is
# seen from the net that drives it.
set slow [slow_tree_inputs]
set checked [open $out/tree_inputs.txt w]
puts $checked [format "%-36s %-22s %12s" driver cell slow_slew_ps]
dict for {name slew} $slow {
  set cell [expr {$name eq "port" ? "-" : [get_property [get_cells $name] ref_name]}]
  puts $checked [format "%-36s %-22s %12.1f" $name $cell $slew]
}
close $checked
set tree_inputs_over [dict size $slow]
set tree_input_worst [tcl::mathfunc::max 0 {*}[dict values $slow]]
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
puts $summary [format "tree_builds    %d" $build]
set cell_counts {clock_buffers 0 clock_gates 0 hold_buffers 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf_|gate_cluster|macro_clock|pclk_delay)} $name]} { dict incr cell_counts clock_buffers }
  if {[string match ICG* [[$inst getMaster] getName]]} { dict incr cell_counts clock_gates }
  if {[regexp {^hold\d+$} $name]} { dict incr cell_counts hold_buffers }
}
dict for {key count} $cell_counts { puts $summary [format "%-14s %d" $key $count] }
puts $summary [format "tree_inputs_over %d %.1f" $tree_inputs_over $tree_input_worst]

# Slew limits after repair, the SDC's clock-path limit among them
foreach corner {slow fast} {
  report_check_types -max_slew -violators -scenes $corner > $out/slew_$corner.rpt
  set file [open $out/slew_$corner.rpt]
  puts $summary [format "slew_violators_%s %d" $corner [regexp -all {\(VIOLATED\)} [read $file]]]
  close $file
}
close $summary

connect_supplies

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v
