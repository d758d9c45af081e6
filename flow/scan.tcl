# =============================================================================
# scan.tcl : scan flop swap and placement-ordered chain stitching
# =============================================================================

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same size and threshold. Both drive QN
# only, so the swap keeps polarity. The reset synchronizers use DFFASRHQN,
# which has no scan twin, and stay as they are.
proc swap_scan_flops {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name  [$inst getName]
    set data  [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set out   [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $out
    [$scan_inst findITerm SE]  connect $enable
    # Each flop shifts into itself until the chains are stitched after
    # global placement.
    [$scan_inst findITerm SI]  connect $out
    incr swapped
  }

  # Inferred clock gates come with their test enable tied low. In shift every
  # gate must pass the clock, so each SE joins scan_en, and a tie cell left
  # without loads goes.
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set old_net  [$test_pin getNet]
    if {$old_net ne "NULL" && [$old_net getName] eq [$enable getName]} {
      continue
    }
    $test_pin disconnect
    $test_pin connect $enable
    if {$old_net ne "NULL"} {
      lappend ties $old_net
    }
  }
  foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }
  }
  return $swapped
}

# -----------------------------------------------------------------------------
# Clock domain of a flop
# -----------------------------------------------------------------------------

# Walks back from a clock pin through gates and buffers to the clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set pin [[$input getMTerm] getName]
      if {$pin eq "CLK" || $next eq ""} { set next $input }
      if {$pin eq "CLK"} break
    }
    if {$next eq "" || [$next getNet] eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Walks back from a data pin through buffers and inverters to a flop output.
proc data_source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} { return $inst }
    set inputs [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] ? $input : [continue]}
    }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Walks back from a clock pin through buffers and inverters to the nearest
# clock gate. A flop with no gate on its clock path returns "".
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Nearest-neighbour walk through one gate's flops, entered from the point
# where the previous group was left. Each entry is {x y inst}.
proc walk_group {entries x y} {
  set order {}
  while {[llength $entries] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $entries $best] x y inst
    lappend order $inst
    set entries [lreplace $entries $best $best]
  }
  return [list $order $x $y]
}

# The flops of one clock gate follow each other in the chain order. Groups
# are taken in a serpentine over bands of their centres, and each group is
# walked from the point where the previous one ended. A scan link under one
# gate shares its clock path and needs no hold buffer, while a link between
# gates takes OCV on both clock paths below the point where they part.
proc gate_order {entries} {
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  set band   [expr {20 * $units}]
  set groups [dict create]
  foreach entry $entries {
    lassign $entry gate x y inst
    dict lappend groups $gate [list $x $y $inst]
  }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set x   [expr {$sum_x / [llength $members]}]
    set row [expr {($sum_y / [llength $members]) / $band}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $gate]
  }
  set order {}
  set x 0
  set y 0
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign [walk_group [dict get $groups [lindex $centre 2]] $x $y] members x y
    lappend order {*}$members
  }
  return [list $order [dict size $groups]]
}

# -----------------------------------------------------------------------------
# Chain stitching
# -----------------------------------------------------------------------------

# clk flops fill every chain but pclk_chain, which holds the pclk flops. The
# order of each clock is cut into chains of equal length, so a gate group
# cut there ends one chain and starts the next without a link between gates.
# A chain never ends on the first stage of a synchronizer, whose output may
# be metastable at capture.
proc stitch_scan_chains {chains pclk_chain report} {
  set block [ord::get_db_block]

  set flops {clk {} pclk {}}
  set root_of {}
  set gate_of {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set root [clock_root $clock_pin]
    if {$root ni {clk pclk}} {
      error "scan flop [$inst getName] is clocked from '$root'"
    }
    set gate [clock_gate $clock_pin]
    if {$gate eq ""} { set gate "$root (no gate)" }
    dict set root_of [$inst getName] $root
    dict set gate_of [$inst getName] $gate
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $gate $x $y $inst]
  }

  set first_stages {}
  dict for {name root} $root_of {
    set inst   [$block findInst $name]
    set source [data_source_flop [$inst findITerm D]]
    if {$source ne "" && [dict exists $root_of [$source getName]] &&
        [dict get $root_of [$source getName]] ne $root} {
      dict set first_stages $name 1
    }
  }

  set chain_lists {}
  set clk_ids {}
  for {set i 0} {$i < $chains} {incr i} {
    if {$i != $pclk_chain} { lappend clk_ids $i }
  }
  set group_count 0
  foreach {root ids} [list clk $clk_ids pclk [list $pclk_chain]] {
    lassign [gate_order [dict get $flops $root]] ordered groups
    incr group_count $groups
    set count [llength $ordered]
    set parts [llength $ids]
    for {set part 0} {$part < $parts} {incr part} {
      set begin [expr {$part * $count / $parts}]
      set end   [expr {($part + 1) * $count / $parts - 1}]
      dict set chain_lists [lindex $ids $part] [lrange $ordered $begin $end]
    }
  }

  set tie_nets {}
  set gate_changes 0
  set file [open $report w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [dict get $chain_lists $chain]
    if {[llength $members] == 0} {
      error "scan chain $chain is empty"
    }
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stages [[lindex $members $index] getName]]} break
    }
    if {$index < 0} {
      error "scan chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set previous ""
    foreach inst $members {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $net
      set net [[$inst findITerm QN] getNet]
      set gate [dict get $gate_of [$inst getName]]
      if {$previous ne "" && $gate ne $previous} { incr gate_changes }
      set previous $gate
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      dict set tie_nets [$old_net getName] 1
    }
    $scan_out connect $net

    puts $file "chain $chain [dict get $root_of [[lindex $members 0] getName]] [llength $members]"
    foreach inst $members { puts $file "  [$inst getName]" }
  }
  close $file
  puts "scan groups $group_count, links that change gate $gate_changes"

  # Tie cells that only drove the scan outputs go.
  foreach name [dict keys $tie_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach inst $drivers { odb::dbInst_destroy $inst }
      odb::dbNet_destroy $net
    }
  }
  return [dict size $root_of]
}
