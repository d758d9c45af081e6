# =============================================================================
# synth.tcl : gatesyn synthesis of cte at the slow corner
# =============================================================================

# Inputs come from tools.mk: SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS.
set out     $env(SYNTH_OUT)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The cell libraries come first because the first one sets ps and fF. The
# SRAM views follow in ns and pF.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib]

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan. The
# other ICG sizes are barred so that inferred gates match the wrapper's.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# -----------------------------------------------------------------------------
# Design rules and registers
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, so the sign-off RTL comparison
# and eqcheck can pair them one to one.
set_design_rules -same_polarity
set_keep_registers
set_register_policy keep
set_reset_inputs {rst_n presetn}

read_rtl -top cte {*}$env(SYNTH_RTL)
link_design cte

# Instantiated gates of cte_clock_gate stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# The test-mode reset bypass keeps its cell, so no path joins a reset pin to
# the synchronized reset in functional mode.
set_dont_touch [get_cells -hierarchical *u_bypass]

# -----------------------------------------------------------------------------
# Constraints and clock gating
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Register groups with a common enable get a level 3 gate of the wrapper's
# cell. Each gate takes up to 64 registers, where the cell's drive alone
# split a 128-bit register into 22 gates on one enable, each clock pin
# loading the tree above in every cycle.
set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits 64

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/cte.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_worst_slack -max > $out/slack.rpt
report_checks -path_count 5 > $out/paths.rpt
report_results > $out/results.rpt
