# =============================================================================
# pins.tcl : port order on the north and south edges
# =============================================================================

# Sourced by floorplan.tcl, which sets die_width, die_height, bank_row_edge
# and pin_layers. Pins alternate between the two vertical layers and snap to
# their tracks.

proc stream_port {name} {
  set ports {}
  for {set bit 0} {$bit < 128} {incr bit} { lappend ports ${name}_tdata\[$bit\] }
  for {set bit 0} {$bit < 16}  {incr bit} { lappend ports ${name}_tkeep\[$bit\] }
  lappend ports ${name}_tlast
  for {set bit 0} {$bit < 16}  {incr bit} { lappend ports ${name}_tuser\[$bit\] }
  lappend ports ${name}_tvalid ${name}_tready
  return $ports
}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend ports $name\[$bit\] }
  return $ports
}

proc place_edge {ports x_begin x_end y layers} {
  set track_offset {M5 0.012 M7 0.016}
  set track_pitch  {M5 0.048 M7 0.064}
  set step [expr {($x_end - $x_begin) / ([llength $ports] - 1)}]
  set index 0
  foreach port $ports {
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [dict get $track_offset $layer]
    set pitch  [dict get $track_pitch $layer]
    set x [expr {$x_begin + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# -----------------------------------------------------------------------------
# North edge: streams in fabric order
# -----------------------------------------------------------------------------

set north_ports [concat \
  [stream_port encap_in] [stream_port decap_out] \
  [stream_port decap_in] [stream_port encap_out]]
place_edge $north_ports 5.0 [expr {$die_width - 5.0}] $die_height $pin_layers

# -----------------------------------------------------------------------------
# South edge: core, test, APB and interrupt east of the bank row
# -----------------------------------------------------------------------------

set south_ports [concat \
  clk rst_n test_mode scan_en [bus scan_in 16] [bus scan_out 16] \
  pclk presetn [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr irq]
place_edge $south_ports [expr {$bank_row_edge + 4.0}] [expr {$die_width - 5.0}] 0.0 $pin_layers
