# =============================================================================
# eco.tcl : functional ECO and hold repair on the routed release 1.0
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
source flow/eco_settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_ROUTED_DB) func
set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

remove_fillers

# Pins of every net and the place of every cell, to find what the ECO touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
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
# Edits from the changed netlist
# -----------------------------------------------------------------------------

set eco_cells {}
set eco_flops {}
set eco_roots [dict create]

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  odb::dbInst_create $::block $master $name
  lappend ::eco_cells $name
}

proc eco_flop {name master_name root} {
  eco_cell $name $master_name
  lappend ::eco_flops $name
  dict set ::eco_roots $name $root
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net  [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} { error "eco_connect $inst_name $pin $net_name" }
  [$inst findITerm $pin] connect $net
}

proc eco_reconnect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_reconnect: no cell $inst_name" }
  [$inst findITerm $pin] disconnect
  eco_connect $inst_name $pin $net_name
}

source $::env(FLOW_ECO_EDITS)

# -----------------------------------------------------------------------------
# Sweep of the dead cone
# -----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# A cell whose outputs drive nothing any more is removed, and its input nets
# are looked at again, until nothing changes.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

set swept {}
set candidates {}
foreach inst [$block getInsts] { lappend candidates [$inst getName] }
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DLL|fakeram|TAPCELL|DECAP|FILLER)} $master_name]} continue
    if {![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set driver [net_driver $net]
      if {$driver ne "NULL"} { lappend next [[$driver getInst] getName] }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
  set candidates [lsort -unique $next]
}
puts "ECO: [llength $eco_cells] cells added from the changed cones, [llength $swept] swept"

# -----------------------------------------------------------------------------
# Places of the new cells
# -----------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell is pulled to the cells it joins: to the driver of an old net
# it reads, and to the loads of a net it drives. New neighbours count with
# their present estimate, so chains spread between their ends.
set is_new [dict create]
foreach name $eco_cells { dict set is_new $name 1 }

set anchors [dict create]
set links   [dict create]
foreach name $eco_cells {
  set inst [$block findInst $name]
  dict set anchors $name {}
  dict set links   $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm isInputSignal]} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set other [[$driver getInst] getName]
      if {[dict exists $is_new $other]} {
        dict lappend links $name $other
      } elseif {[[$driver getInst] isPlaced]} {
        dict lappend anchors $name [center [$driver getInst]]
      }
    } else {
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set other [[$load getInst] getName]
        if {[dict exists $is_new $other]} {
          dict lappend links $name $other
        } elseif {[[$load getInst] isPlaced]} {
          dict lappend anchors $name [center [$load getInst]]
        }
      }
    }
  }
}

set die [$block getCoreArea]
set place [dict create]
foreach name $eco_cells {
  dict set place $name [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}

proc relax_places {} {
  for {set round 0} {$round < 60} {incr round} {
    foreach name $::eco_cells {
      set points [dict get $::anchors $name]
      foreach other [dict get $::links $name] { lappend points [dict get $::place $other] }
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set ::place $name [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
  }
}

relax_places
foreach name $eco_cells {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Nearest copy of a buffered net
# -----------------------------------------------------------------------------

# An old net that synthesis gave one driver may have become a buffer tree in
# layout. A new load joins the branch whose driver lies nearest, as the
# tree's own loads do. Only the old tree's buffers count, since a copied
# buffer that reads the net would otherwise offer its own output.
proc buffered_copies {net} {
  set copies [list $net]
  set queue  [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $::start_place [$inst getName]]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
        lappend copies $output
        lappend queue $output
      }
    }
  }
  return $copies
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_copy {net point} {
  set best $net
  set best_distance inf
  foreach copy [buffered_copies $net] {
    set driver [net_driver $copy]
    if {$driver eq "NULL"} continue
    set span [distance [center [$driver getInst]] $point]
    if {$span < $best_distance} {
      set best $copy
      set best_distance $span
    }
  }
  return $best
}

set rejoined 0
foreach name $eco_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]} continue
    set copy [nearest_copy $net [center $inst]]
    if {$copy ne $net} {
      $iterm disconnect
      $iterm connect $copy
      incr rejoined
    }
  }
}
puts "ECO: $rejoined new loads moved to a nearer branch of their net"

# -----------------------------------------------------------------------------
# Clock, scan enable and scan chain of the new flops
# -----------------------------------------------------------------------------

# Each new flop hangs on the nearest leaf of its clock gate's routed tree
# that has taken fewer than eco_leaf_new_sinks new flops, so that no leaf
# buffer drives a slew over the clock-path limit.
proc clock_leaves {net} {
  set leaves {}
  foreach copy [buffered_copies $net] {
    set flops 0
    set buffers 0
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master_name]} { incr flops }
      if {[string match BUF* $master_name]} { incr buffers }
    }
    if {$flops > 0 && $buffers == 0} { lappend leaves $copy }
  }
  return $leaves
}
set leaf_added [dict create]
foreach name $eco_flops {
  set inst  [$block findInst $name]
  set root  [$block findInst [dict get $eco_roots $name]]
  if {$root eq "NULL"} {
    set tree [$block findNet [dict get $eco_roots $name]]
  } else {
    set tree [[$root findITerm GCLK] getNet]
  }
  set best  "NULL"
  set best_distance inf
  foreach leaf [clock_leaves $tree] {
    set leaf_name [$leaf getName]
    if {[dict exists $leaf_added $leaf_name] && [dict get $leaf_added $leaf_name] >= $eco_leaf_new_sinks} continue
    set span [distance [center [[net_driver $leaf] getInst]] [center $inst]]
    if {$span < $best_distance} {
      set best $leaf
      set best_distance $span
    }
  }
  if {$best eq "NULL"} { error "no clock leaf of [dict get $eco_roots $name] can take $name" }
  [$inst findITerm CLK] connect $best
  dict incr leaf_added [$best getName]
}
puts "ECO: [llength $eco_flops] new flops on [dict size $leaf_added] clock leaves"

# The flops are placed again with their leaf buffer as a further anchor of
# weight eco_leaf_pull, and their cones follow, so that no flop sits far
# down a long clock wire.
foreach name $eco_flops {
  set leaf_driver [[net_driver [[[$block findInst $name] findITerm CLK] getNet]] getInst]
  for {set count 0} {$count < $eco_leaf_pull} {incr count} {
    dict lappend anchors $name [center $leaf_driver]
  }
}
relax_places
foreach name $eco_cells {
  lassign [dict get $place $name] x y
  [$block findInst $name] setLocation $x $y
}

# The chains of release 1.0, in shift order
set chains {}
set file [open $::env(FLOW_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\w+) (\d+)} $line -> number domain count]} {
    lappend chains [list $number $domain $count {}]
  } elseif {[string trim $line] ne ""} {
    set last [lindex $chains end]
    lset chains end 3 [concat [lindex $last 3] [list [string trim $line]]]
  }
}
close $file

# The new flops join the clk chain at the link whose two flops lie nearest
# their centre, in nearest-neighbour order from the first of the two.
set x 0
set y 0
foreach name $eco_flops {
  lassign [center [$block findInst $name]] fx fy
  set x [expr {$x + $fx}]
  set y [expr {$y + $fy}]
}
set flop_center [list [expr {$x / [llength $eco_flops]}] [expr {$y / [llength $eco_flops]}]]
set best_span inf
foreach chain $chains {
  lassign $chain number domain count members
  if {$domain ne "clk"} continue
  for {set position 0} {$position + 1 < [llength $members]} {incr position} {
    set before [$block findInst [lindex $members $position]]
    set after  [$block findInst [lindex $members [expr {$position + 1}]]]
    set span [expr {[distance [center $before] $flop_center] + [distance [center $after] $flop_center]}]
    if {$span < $best_span} {
      set best_span $span
      set best_link [list $number $position]
    }
  }
}
lassign $best_link chain_number link_position
set members [lindex [lsearch -inline -index 0 $chains $chain_number] 3]
set after [$block findInst [lindex $members [expr {$link_position + 1}]]]

set order {}
set left $eco_flops
set point [center [$block findInst [lindex $members $link_position]]]
while {[llength $left]} {
  set best_index 0
  set best_distance inf
  for {set index 0} {$index < [llength $left]} {incr index} {
    set span [distance [center [$block findInst [lindex $left $index]]] $point]
    if {$span < $best_distance} {
      set best_index $index
      set best_distance $span
    }
  }
  set name [lindex $left $best_index]
  lappend order $name
  set point [center [$block findInst $name]]
  set left [lreplace $left $best_index $best_index]
}

set shift_net [[$after findITerm SI] getNet]
[$after findITerm SI] disconnect
foreach name $order {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $shift_net
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  set shift_net [[$inst findITerm QN] getNet]
}
[$after findITerm SI] connect $shift_net

set file [open $out/scan_chains.txt w]
foreach chain $chains {
  lassign $chain number domain count members
  if {$number == $chain_number} {
    set members [linsert $members [expr {$link_position + 1}] {*}$order]
  }
  puts $file "chain $number $domain [llength $members]"
  foreach member $members { puts $file "  $member" }
}
close $file
puts "ECO: [llength $order] flops joined chain $chain_number after position $link_position"

# -----------------------------------------------------------------------------
# Legal places for the new cells alone
# -----------------------------------------------------------------------------

# Old cells stay locked from here to the last legalization, so that neither
# the legalizer nor the repair's own legalization of its buffers moves them.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement

# -----------------------------------------------------------------------------
# Timing repair on the new logic and hold repair
# -----------------------------------------------------------------------------

# Old cells stay as they are: repair may buffer old nets and size new cells.
set held_by_eco {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_by_eco $inst
  }
}

free_test_controls
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $eco_hold_cells]
estimate_parasitics -global_routing
set first_setup [sta::worst_slack -max -scene slow]
set first_hold  [sta::worst_slack -min -scene fast]

repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $eco_hold_margin_ps

unset_path_exceptions -from [get_ports scan_en]
unset_path_exceptions -from [get_clocks clk]  -to [get_clocks pclk]
unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
read_mode_constraints shift
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $eco_hold_margin_ps
set shift_hold [sta::worst_slack -min -scene fast]
read_mode_constraints func

foreach inst $held_by_eco { $inst setDoNotTouch 0 }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

estimate_parasitics -global_routing
set repaired_setup [sta::worst_slack -max -scene slow]
set repaired_hold  [sta::worst_slack -min -scene fast]

# -----------------------------------------------------------------------------
# Names and figures of the change
# -----------------------------------------------------------------------------

# Cells that repair added take the ECO's prefix, so the frozen check can
# name every new cell by one pattern.
set added {}
set repair_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name]} continue
  if {[lsearch -exact $eco_cells $name] < 0} {
    $inst rename eco_repair_$repair_count
    incr repair_count
  }
  lappend added [$inst getName]
}

set moved {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  if {[$inst getLocation] ne [dict get $start_place $name]} { lappend moved $name }
  if {[[$inst getMaster] getName] ne [dict get $start_master $name]} { incr resized }
}

# A net whose pins changed, or one of whose cells moved, is routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $start_pins $name] && [net_pins $net] eq [dict get $start_pins $name]} {
    set still 1
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $start_place $inst_name] || [[$iterm getInst] getLocation] ne [dict get $start_place $inst_name]} {
        set still 0
        break
      }
    }
    if {$still} continue
  }
  lappend touched $net
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
check_placement -verbose

set file [open $out/eco_cells.txt w]
foreach name [lsort $added] { puts $file $name }
close $file
set file [open $out/moved_cells.txt w]
foreach name [lsort $moved] { puts $file $name }
close $file
set file [open $out/swept_cells.txt w]
foreach name [lsort $swept] { puts $file $name }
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

set summary [open $out/eco.txt w]
puts $summary [format "cells_added          %d" [llength $added]]
puts $summary [format "cells_from_cones     %d" [llength $eco_cells]]
puts $summary [format "cells_from_repair    %d" $repair_count]
puts $summary [format "cells_swept          %d" [llength $swept]]
puts $summary [format "cells_moved          %d" [llength $moved]]
puts $summary [format "cells_resized        %d" $resized]
puts $summary [format "nets_rerouted        %d" [llength $touched]]
puts $summary [format "loads_rejoined       %d" $rejoined]
puts $summary [format "first_setup_ps       %.1f" $first_setup]
puts $summary [format "first_hold_fast_ps   %.1f" $first_hold]
puts $summary [format "repaired_setup_ps    %.1f" $repaired_setup]
puts $summary [format "repaired_hold_fast_ps %.1f" $repaired_hold]
puts $summary [format "shift_hold_fast_ps   %.1f" $shift_hold]
close $summary
