# =============================================================================
# route.tcl : detailed route, antenna check, filler and outputs
# =============================================================================

source flow/settings.tcl
source flow/session.tcl
set out $::env(FLOW_OUT)
set_thread_count $late_thread_count

set ::clock_tree_built 1
open_design $::env(FLOW_GROUTE_DB) func
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# M1 carries the cell pins and rails, so routing starts on M2 and reaches M1
# only inside pins. M8 and M9 hold the grid alone.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out/route_drc.rpt \
  -verbose 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules and no diode cell, so the
# check can find nothing and no repair is possible. It runs to record that.
check_antennas -report_file $out/antenna.rpt

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

filler_placement $filler_masters
connect_supplies
check_placement -verbose

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

report_wire_length -net * -detailed_route -summary > $out/wire_length.rpt
write_db      $out/cte.odb
write_def     $out/cte.def
write_verilog $out/cte.v
