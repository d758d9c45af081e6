# =============================================================================
# power.tcl : extracted typical-corner power of one activity window
# =============================================================================

source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# -----------------------------------------------------------------------------
# Parasitics of the final layout
# -----------------------------------------------------------------------------

# The layout database of the router is not readable here, so the DEF is.
if {$::env(FLOW_STEP) eq "extract"} {
  read_def $::env(FLOW_DEF)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/cte.spef
  exit
}

# -----------------------------------------------------------------------------
# Netlist at the typical corner
# -----------------------------------------------------------------------------

set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_libs \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach lib $typical_libs { read_liberty $lib }

read_verilog $::env(FLOW_NETLIST)
link_design cte
read_spef $out/cte.spef
read_sdc constraints/cte_func.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Activity and power
# -----------------------------------------------------------------------------

set window $::env(FLOW_WINDOW)
read_vcd -scope $::env(FLOW_SCOPE) $::env(FLOW_ACTIVITY)
report_activity_annotation > $out/annotation_$window.rpt
report_power -digits 6 > $out/power_$window.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances_$window.rpt
