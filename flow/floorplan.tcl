# =============================================================================
# floorplan.tcl : outline, macros, rows, taps, grid and pins of cte
# =============================================================================

source flow/settings.tcl
source flow/scan.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

read_verilog $::env(FLOW_NETLIST)
link_design cte

puts "scan flops swapped: [swap_scan_flops]"

read_sdc $::env(FLOW_SDC)

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline is fixed. The utilization that the scan netlist gives in it is
# reported here and checked by the floorplan check.
set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "cell area %.1f um2, macro area %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Macro pins lie on the west edge in R0 and on the east edge in MY, so the
# two members of a pair face each other across one channel.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_macro_at {inst x y orientation} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  # The location is the lower left corner of the flipped outline.
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

set core_x0 $core_margin
set core_y0 $core_margin
set units   [$block getDbUnitsPerMicron]

set table_width  [expr {[[[ord::get_db] findMaster $table_master] getWidth] / double($units)}]
set table_height [expr {[[[ord::get_db] findMaster $table_master] getHeight] / double($units)}]
set bank_width   [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($units)}]
set bank_height  [expr {[[[ord::get_db] findMaster $bank_master] getHeight] / double($units)}]

# West column: tunnel macros in the lowest row, station macros above them,
# the west column mirrored so that all six face the hash and compare channel.
# The rows stand table_row_gap apart, because a pin at the foot of a macro is
# reached only through the macro below when the two abut. The gap is narrower
# than two halos, so it holds wires and no rows.
set tunnels  [macros_of $table_master *tunnel*]
set stations [macros_of $table_master *station*]
if {[llength $tunnels] != 2 || [llength $stations] != 4} {
  error "expected 2 tunnel and 4 station macros of $table_master"
}
set column_west $core_x0
set column_east [expr {$core_x0 + $table_width + $pin_channel}]
set west_column [list \
  [lindex $tunnels 0]  [lindex $tunnels 1] \
  [lindex $stations 0] [lindex $stations 1] \
  [lindex $stations 2] [lindex $stations 3]]
foreach {west east} $west_column row {0 1 2} {
  set y [expr {$core_y0 + $row * ($table_height + $table_row_gap)}]
  place_macro_at $west $column_west $y MY
  place_macro_at $east $column_east $y R0
}
set west_column_edge [expr {$column_east + $table_width}]

# South row: two facing pairs of banks, back to back, centred on the core
# but at least one tap-able channel clear of the west column.
set banks [macros_of $bank_master *]
if {[llength $banks] != 4} {
  error "expected 4 macros of $bank_master"
}
set pair_width [expr {2 * $bank_width + $pin_channel}]
set row_start  [expr {$core_x0 + ($core_width - 2 * $pair_width) / 2.0}]
set row_start  [expr {max($row_start, $west_column_edge + $pin_channel)}]
set row_start  [expr {round($row_start / $site_width) * $site_width}]
foreach bank $banks offset [list 0 [expr {$bank_width + $pin_channel}] \
                                 $pair_width [expr {$pair_width + $bank_width + $pin_channel}]] \
        orientation {MY R0 MY R0} {
  place_macro_at $bank [expr {$row_start + $offset}] $core_y0 $orientation
}
set bank_row_edge [expr {$row_start + 2 * $pair_width}]
if {$bank_row_edge > $core_x0 + $core_width} {
  error "the bank row does not fit the core"
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Power grid and pins
# -----------------------------------------------------------------------------

source flow/pdn.tcl
source flow/pins.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set summary [open $out/floorplan.txt w]
puts $summary [format "cell_area_um2  %.2f" $cell_area]
puts $summary [format "macro_area_um2 %.2f" $macro_area]
puts $summary [format "core_um        %.3f %.3f" $core_width $core_height]
puts $summary [format "die_um         %.3f %.3f" $die_width $die_height]
close $summary

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v
