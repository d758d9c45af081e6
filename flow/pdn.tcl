# =============================================================================
# pdn.tcl : power grid from M1 rails to M9 bump straps
# =============================================================================

# Sourced by floorplan.tcl after the taps. M8 and M9 carry only VDD and VSS
# straps, one pair every top_strap_pitch, so every bump of the 50 um
# alternating array lands on a strap of its own net.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $rail_strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.16
# Each VDD and VSS pair of top straps is centred on a bump row or column.
set top_strap_spacing 2.0
set top_strap_offset  [expr {$bump_pitch / 2 - $core_margin - $top_strap_width - $top_strap_spacing / 2}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset

# The top row's bumps overhang the die, so their pair of M8 straps would lie
# outside the core. One more pair just inside the top edge joins their feed
# points on M9 to the grid below.
set top_pair_offset [expr {$core_height - $top_strap_width - $top_strap_spacing - 1.5 * $top_strap_width}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $core_height -offset $top_pair_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches on the upper vias keep V6 and V8 cut spacing legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The SRAM supply pins run along M4. M5 straps over each macro pick them up
# and meet the core's M6 straps.
define_pdn_grid -name sram -macro -cells [list $bank_master $table_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------

# Bumps sit on a bump_pitch array from half a pitch in, alternating VDD and
# VSS. Each feed point is written on the nearest M9 strap of its net.
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend m9_straps $net_name [expr {[$box xMin] + [$box xMax]}]
    }
  }
}
set feeds [open $out/bumps.txt w]
for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {($column + 0.5) * $bump_pitch}]
    set y [expr {($row + 0.5) * $bump_pitch}]
    set best ""
    foreach doubled [lsort -unique -integer [dict get $m9_straps $net_name]] {
      set strap_x [expr {$doubled / 2.0 / $units}]
      if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} { set best $strap_x }
    }
    puts $feeds [format "%s M9 %.3f %.3f" $net_name $best $y]
  }
}
close $feeds
