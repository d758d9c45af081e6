# =============================================================================
# handoff.tcl : abstract, timing model and parasitics of the block
# =============================================================================

source flow/settings.tcl
set out  $::env(FLOW_OUT)
set view $::env(FLOW_VIEW)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
  read_db $::env(FLOW_FINAL_DB)
  write_abstract_lef -bloat_occupied_layers $out/cte.lef
  exit
}

# -----------------------------------------------------------------------------
# Parasitics of one corner
# -----------------------------------------------------------------------------

# A session holds one corner's Liberty alone. With both loaded, the fast
# model can get the slow corner's clock-to-output delays and hide hold misses.
if {$view ni {slow fast}} { error "FLOW_VIEW must be abstract, slow or fast, not $view" }
set corner $view
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(FLOW_FINAL_DB)

# The kit's rules hold one nominal model, so both corners get the same RC.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/cte_$corner.spef
read_spef $out/cte_$corner.spef

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The SDC comes after the parasitics, so that its port budgets count from
# the extracted clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The inputs have no driving cell here, so the worst hold can be an input
# path that reads lower than in the routed report, which keeps the cell. The
# model's port arcs are compared with the layout by scripts/compare_models.py.
puts [format "session %-4s without driving cells: worst setup %.1f ps, hold %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name cte_$corner $out/cte_$corner.lib
