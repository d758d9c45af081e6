# =============================================================================
# place.tcl : global placement, scan stitching and detailed placement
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
read_db $::env(FLOW_FLOORPLAN_DB)
read_sdc $::env(FLOW_SDC)

# scan_en is freed during placement so that repair buffers its tree and the
# shift paths. It changes only at the 10 ns shift pace, so here it counts
# from clk alone and gets ten clk periods. The sign-off modes hold it by case
# analysis in func and mbist and time it at 10 ns in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

source $platform_dir/setRC.tcl
# The kit's clock wire estimate is M2-like; the tree is built on M5.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Stream output registers under their pins
# -----------------------------------------------------------------------------

# Each output port's register is set below its pin before global placement
# and held there while the rest is placed, so the output paths stay short
# and the unit that feeds them is drawn towards its port. The registers are
# spread over six rows, two rows apart, in pin order.
proc stream_output_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(encap|decap)_out_t} [$bterm getName]]} continue
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set box   [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net   [$bterm getNet]
    # through the inverter that the QN-only scan flop needs
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match {SDF*} $master]} {
        lappend registers [list $driver $pin_x]
        break
      }
      if {![regexp {^(INV|BUF)} $master]} break
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
  }
  return $registers
}

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row_pitch  [[lindex [$block getRows] 0] getSite]
set row_height [$row_pitch getHeight]
set site_width [$row_pitch getWidth]
set boundary   [stream_output_registers $block]
set index 0
foreach entry [lsort -integer -index 1 $boundary] {
  lassign $entry inst pin_x
  set row [expr {1 + 2 * ($index % 6)}]
  set y   [expr {[$core yMax] - ($row + 1) * $row_height}]
  set x   [expr {min(max($pin_x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set x   [expr {($x / $site_width) * $site_width}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "stream output registers held under their pins: $index"

# -----------------------------------------------------------------------------
# Global placement and scan chains
# -----------------------------------------------------------------------------

# The register readback multiplexer (about 70 AO32 cells) packs beside the
# APB pins and left one gcell there over capacity after hold repair (R022),
# so its cells keep a site free on each side.
set_placement_padding -masters $padded_masters -left 1 -right 1
global_placement -timing_driven -density $place_density
foreach entry $boundary { [lindex $entry 0] setPlacementStatus PLACED }

puts "scan flops stitched: [stitch_scan_chains $scan_chains $pclk_chain $out/scan_chains.txt]"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# buffer_ports leaves out clock inputs and ports under case analysis. test_mode
# is held by case analysis in this session but switches between modes, so it
# gets its buffer by hand, next to its pin.
buffer_ports

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strap_pin [[$block findBTerm test_mode] getBBox]
set strap_location [list [expr {[$strap_pin xMin] / double($units)}] \
                         [expr {([$strap_pin yMax] / double($units)) + 1.0}]]
insert_buffer -net [get_nets -of_objects [get_ports test_mode]] -buffer_cell $port_buffer \
  -location $strap_location -buffer_name test_mode_buffer -net_name test_mode_buffered

source flow/spares.tcl

# -----------------------------------------------------------------------------
# Port buffers kept
# -----------------------------------------------------------------------------

# Repair after the tree once took the buffer off presetn and left the port on
# the synchronizer flops and the bypass gate, and repair at placement once
# replaced the one on decap_in_tvalid by an inverter and an AND gate. Every
# buffer that an input port drives is therefore kept from repair, before and
# after the repair below, and placement fails where an input meets logic.
proc keep_port_buffers {block} {
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      } else {
        lappend bare [$bterm getName]
      }
    }
  }
  if {[llength $bare]} { error "inputs that meet logic with no buffer: [lsort -unique $bare]" }
}
keep_port_buffers $block

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
keep_port_buffers $block

# Every supply pin, of repair buffers too, must sit on VDD or VSS.
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} { error "$floating supply pins are unconnected" }

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v
