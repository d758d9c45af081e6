# =============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# =============================================================================

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# -----------------------------------------------------------------------------
# Cluster contents and shape
# -----------------------------------------------------------------------------

set tie_master [[ord::get_db] findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "no master $spare_tie for the spare tie cells" }
set cluster_cells {}
foreach {kind master_name count} $spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name for spare $kind" }
  for {set number 1} {$number <= $count} {incr number} {
    lappend cluster_cells [list ${kind}_$number $master]
  }
}

# Cells fill rows of at most spare_cluster_width, the tie cell first.
set width_limit [expr {round($spare_cluster_width * $units)}]
set offsets {}
set x 0
set row 0
foreach cell [concat [list [list tie $tie_master]] $cluster_cells] {
  set width [[lindex $cell 1] getWidth]
  if {$x > 0 && $x + $width > $width_limit} {
    set x 0
    incr row
  }
  dict set offsets [lindex $cell 0] [list $x [expr {$row * $row_height}]]
  set x [expr {$x + $width}]
}
set cluster_rows [expr {$row + 1}]
set half_width   [expr {$width_limit / 2}]

# -----------------------------------------------------------------------------
# Grid points
# -----------------------------------------------------------------------------

# Rows are cut at every macro halo, so the nearest point of a row wide enough
# for the cluster is the grid point itself where that is free.
proc nearest_row_point {block x y half_width} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 2 * $half_width} continue
    set row_x [expr {min(max($x, [$box xMin] + $half_width), [$box xMax] - $half_width)}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return $best
}

set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set clusters {}
set moved 0
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set grid_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set grid_y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    lassign [nearest_row_point $block $grid_x $grid_y $half_width] distance x y
    if {$distance > 0} { incr moved }

    # Cluster box around the point, on the site grid
    set left   [expr {$x - $half_width}]
    set left   [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {$y - ($cluster_rows / 2) * $row_height}]
    set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - $cluster_rows * $row_height)}]
    lappend clusters [list r${grid_row}c$column $grid_x $grid_y $left $bottom]
  }
}

# -----------------------------------------------------------------------------
# Spare and tie cells
# -----------------------------------------------------------------------------

# Every spare input hangs on its cluster's tie cell and every output stays
# open. Gates, tie cells and tie nets are kept from repair. The flops are
# left free, because the clock tree builder stops with an error at a kept
# flop.
proc output_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { return $mterm }
  }
  error "[$master getName] has no signal output"
}

proc place_cell {inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set list_file [open $out/spare_cells.txt w]
puts $list_file "# spare cells of cte, written by flow/spares.tcl before legalization"
puts $list_file "# cluster points and lower left corners of the cells in um"
puts $list_file [format "# grid %d columns x %d rows, pitch %.3f x %.3f um" \
  $spare_columns $spare_rows [expr {$pitch_x / $units}] [expr {$pitch_y / $units}]]
set spare_count 0
foreach cluster $clusters {
  lassign $cluster name grid_x grid_y left bottom
  puts $list_file [format "cluster %-6s grid %9.3f %9.3f  centre %9.3f %9.3f" $name \
    [expr {$grid_x / double($units)}] [expr {$grid_y / double($units)}] \
    [expr {($left + $half_width) / double($units)}] \
    [expr {($bottom + $cluster_rows * $row_height / 2.0) / $units}]]

  set tie [odb::dbInst_create $block $tie_master tie_spare_$name]
  set tie_net [odb::dbNet_create $block tie_spare_${name}_low]
  [$tie findITerm [[output_mterm $tie_master] getName]] connect $tie_net
  lassign [dict get $offsets tie] dx dy
  place_cell $tie [expr {$left + $dx}] [expr {$bottom + $dy}]
  $tie setDoNotTouch 1

  foreach cell $cluster_cells {
    lassign $cell suffix master
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lassign [dict get $offsets $suffix] dx dy
    place_cell $inst [expr {$left + $dx}] [expr {$bottom + $dy}]
    if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
    puts $list_file [format "  %-22s %-22s %9.3f %9.3f" [$inst getName] [$master getName] \
      [expr {($left + $dx) / double($units)}] [expr {($bottom + $dy) / double($units)}]]
    incr spare_count
  }
  $tie_net setDoNotTouch 1
}
close $list_file
puts "spare cells: $spare_count in [llength $clusters] clusters, $moved grid points moved off macros"
