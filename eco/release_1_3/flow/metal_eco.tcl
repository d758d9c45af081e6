# =============================================================================
# metal_eco.tcl : spare-cell edit list applied in metal only
# =============================================================================

# The edit list rewires spare cells and moves loads between nets on the
# routed database. No cell is added, removed, moved or resized, filler and
# decap stay, and only the nets whose pins changed lose their wires and are
# routed again.

source flow/settings.tcl
source flow/session.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_ROUTED_DB) func
set block [ord::get_db_block]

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
set start_cells  [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Spares named by the change
set used_spares {}
set file [open $::env(FLOW_USED_SPARES)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend used_spares [lindex $line 0]
}
close $file

# The spares and tie nets are kept from repair, which also bars edits. The
# listed spares lose the mark, and the tie nets get it back after the edits.
set tie_nets {}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare list: no instance $name" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match tie_spare_*_low [$net getName]]} { lappend tie_nets $net }
  }
}
set tie_nets [lsort -unique $tie_nets]
foreach net $tie_nets { $net setDoNotTouch 0 }

global_route -start_incremental

# -----------------------------------------------------------------------------
# Edit commands
# -----------------------------------------------------------------------------

# Every object is found by name, and a name that finds nothing stops the
# stage.
proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "edit list: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "edit list: $inst_name has no pin $pin_name" }
  return $iterm
}

proc find_net {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "edit list: no net $net_name" }
  return $net
}

proc used_spare {inst_name} {
  if {![string match spare_* $inst_name] || $inst_name ni $::used_spares} {
    error "edit list: $inst_name is not a listed spare"
  }
  lappend ::touched_spares $inst_name
}
set touched_spares {}

# A spare input leaves its cluster's tie net for an existing net.
proc spare_input {inst_name pin_name net_name} {
  used_spare $inst_name
  set iterm [find_iterm $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match tie_spare_*_low [$old getName]]} {
    error "edit list: $inst_name/$pin_name is not on a spare tie net"
  }
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# A spare output drives a new net.
proc spare_output {inst_name pin_name net_name} {
  used_spare $inst_name
  set iterm [find_iterm $inst_name $pin_name]
  if {[$iterm getNet] ne "NULL"} { error "edit list: $inst_name/$pin_name is not open" }
  if {[$::block findNet $net_name] ne "NULL"} { error "edit list: net $net_name exists" }
  $iterm connect [odb::dbNet_create $::block $net_name]
}

# An input pin of any cell moves to another net.
proc move_input {inst_name pin_name net_name} {
  set iterm [find_iterm $inst_name $pin_name]
  if {![$iterm isInputSignal]} { error "edit list: $inst_name/$pin_name is not an input" }
  if {[$iterm getNet] eq "NULL"} { error "edit list: $inst_name/$pin_name is open" }
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# Every input on one net moves to another.
proc move_loads {from_name to_name} {
  set from [find_net $from_name]
  set to   [find_net $to_name]
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {$moved == 0} { error "edit list: net $from_name has no load to move" }
}

# The chain list takes a used flop after a flop of its chain.
set chain_inserts {}
proc chain_insert {inst_name after_name} {
  used_spare $inst_name
  lappend ::chain_inserts $inst_name $after_name
}

source $::env(FLOW_ECO_EDITS)
foreach net $tie_nets { $net setDoNotTouch 1 }

# -----------------------------------------------------------------------------
# What the edits changed
# -----------------------------------------------------------------------------

set touched_spares [lsort -unique $touched_spares]
if {$touched_spares ne [lsort -unique $used_spares]} {
  error "edit list uses {$touched_spares}, the spare list names {[lsort -unique $used_spares]}"
}

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { error "edit list added cell $name" }
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_cells $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal stage moved, resized or removed cells: $changed_cells"
}

set touched {}
set created {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name]} {
    lappend created $name
    lappend touched $net
    continue
  }
  if {[net_pins $net] eq [dict get $start_pins $name]} continue
  lappend touched $net
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route of the touched nets
# -----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out/route_drc.rpt \
  -verbose 1

connect_supplies
check_placement -verbose

# -----------------------------------------------------------------------------
# Chain list with the used flops
# -----------------------------------------------------------------------------

# Names in the list carry escaped brackets, as the stitching wrote them.
proc list_name {name} { return [string map {[ \\[ ] \\]} $name] }

set file [open $::env(FLOW_CHAINS)]
set lines [split [string trimright [read $file] \n] \n]
close $file
foreach {inst_name after_name} $chain_inserts {
  set index [lsearch -exact $lines "  [list_name $after_name]"]
  if {$index < 0} { error "chain list has no flop $after_name" }
  set lines [linsert $lines [expr {$index + 1}] "  $inst_name"]
  for {set head $index} {$head >= 0} {incr head -1} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} [lindex $lines $head] - chain clock count]} break
  }
  if {$head < 0} { error "chain list has no header above $after_name" }
  lset lines $head "chain $chain $clock [expr {$count + 1}]"
}
set file [open $out/scan_chains.txt w]
puts $file [join $lines \n]
close $file

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v

set file [open $out/metal_eco_nets.txt w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $touched] {
  puts $file [format "%-40s %s" [$net getName] [expr {[$net getName] in $created ? "new" : "changed"}]]
}
close $file

set summary [open $out/metal_eco.txt w]
puts $summary [format "spares_used       %d" [llength $touched_spares]]
puts $summary [format "nets_new          %d" [llength $created]]
puts $summary [format "nets_rerouted     %d" [llength $touched]]
puts $summary [format "cells_changed     %d" [llength $changed_cells]]
close $summary
