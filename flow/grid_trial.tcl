# =============================================================================
# grid_trial.tcl : present power grid rebuilt on another layout
# =============================================================================

# The layout keeps its cells and signal wires. Only VDD and VSS lose their
# wires and pins, so the result serves the drop analysis and not the router.
source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Old grid off
# pdngen leaves M9 out where the supply pins of the old grid still stand.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  }
}

# New grid
source flow/pdn.tcl

write_def $out/cte.def
