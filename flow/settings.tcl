# =============================================================================
# settings.tcl : per-stage settings of the cte layout flow
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_256x256.lef \
  $platform_dir/lef/fakeram_256x64.lef]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib

# The macros have one typical view, so it serves both corners.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set thread_count   4

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline is fixed at RTL freeze. It was sized from 10,598.3 um2 of
# cells in the scan netlist and 15,385.4 um2 of macros at 46% utilization,
# as a 2:1 rectangle on the site and row grid.
set utilization     0.46
set core_width      336.366
set core_height     167.940
set core_margin     4.32
set site_name       asap7sc7p5t
set bank_master     fakeram7_256x256
set table_master    fakeram_256x64
set pin_channel     20.0
set macro_halo      2.0
set table_row_gap   2.16
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25

# -----------------------------------------------------------------------------
# Pins and routing layers
# -----------------------------------------------------------------------------

set pin_layers      {M5 M7}
set signal_layers   M2-M7
set clock_layers    M4-M7
set power_layers    {M8 M9}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M5 straps, and with them the via stacks that lift the M1 and M2 rails,
# stand 5.4 um apart, because at 10.8 um the rails carried 40% of R024's
# worst drop. M8 and M9 carry no signals, so their pairs repeat every
# quarter bump pitch.
set bump_pitch        50.0
set rail_strap_pitch  5.4
set top_strap_width   1.6
set top_strap_pitch   12.5

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains     16
set pclk_chain      15

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density   0.45
set padded_masters  {AO32x1_ASAP7_75t_R}
set port_buffer     BUFx4f_ASAP7_75t_R
# Placed setup in func and mbist may miss by at most 5% of the grade's clk
# period, which the timing step also holds the modes' clk period to.
set clk_period_ps   800
set slack_gate_ps   -40

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A grid point that falls on a macro or its halo moves to the nearest row
# area where a whole cluster fits.
set spare_columns       8
set spare_rows          4
set spare_reach         40.0
set spare_cluster_width 2.2
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_kinds {
  sdfh   SDFHx1_ASAP7_75t_R   2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  inv    INVx1_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Stages from the clock tree on run on six threads.
set late_thread_count 6

set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_buffer_reach 30
set tree_buffer_reach  60
set clock_gate_reach   50
set clock_gate_move_ps 10
set root_gate_rise     6.0
set pclk_delay_buffer  BUFx4f_ASAP7_75t_R
set pclk_leg_reach     50
set pclk_leg_buffer    BUFx16f_ASAP7_75t_SL
set clock_gate_slew_ps 54
set clock_input_slew_ps 45
# Insertion delay at SS of the last built tree, by group, for the enable
# paths at placement
set clock_latency_estimates {level1 160 level2 260 enable_flops 440 registers 437}
set gate_pin_driver    BUFx12f_ASAP7_75t_SL
set gate_pin_spans     {8 43 16 17}
set tree_builds        3
set pclk_balance_ps    15
set leaf_gate_span     25
set leaf_gate_sizes    {6 ICGx1_ASAP7_75t_R 12 ICGx2_ASAP7_75t_R 18 ICGx3_ASAP7_75t_R 24 ICGx4_ASAP7_75t_R 32 ICGx5_ASAP7_75t_R}
set setup_margin_ps    10
set hold_margin_ps     14

# Hold on the routed database's extracted wires (flow/hold_eco.tcl): sign-off
# read up to 3.4 ps below the flow's extraction at the bank pins in S019, so
# each endpoint below 15 ps gets a buffer in front of it, as long as its
# setup slack at SS keeps 40 ps after that.
set hold_eco_margin_ps     15
set hold_eco_setup_floor_ps 40
set hold_eco_buffer        BUFx2_ASAP7_75t_R

# Sign-off's clock arrivals run later than the flow's extraction beyond the
# point that launch and capture share. S035 read 9.3 ps below the flow at the
# write-data pins of bank 1 (9.6 against 18.9 ps), and on R042 sign-off read
# 5.6 ps below it on a pclk to clk path in shift, which shares no clock path.
# Macro pins and paths from another clock get the wider margin.
set hold_eco_wide_margin_ps 25

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# A 0.35 cut on M2 left gcells one track short at the banks' pin edges, so
# M2 and M3 keep the kit's 0.25. M6 is the only horizontal layer over the
# banks, and at 0.20 the wires between the two bank channels overflowed at
# the bank edges by one track, so it is cut by 0.10.
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.20 M6 0.10 M7 0.20}

# Each gap takes filler of its neighbours' threshold, so every flavour is named.
set filler_masters {}
foreach vt {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${master}_ASAP7_75t_$vt
  }
}
