# =============================================================================
# cte_common.sdc : clocks, port budgets and exceptions of every mode
# =============================================================================

# Times in ps, capacitances in fF. The mode file sets clk_period,
# pclk_period, test_mode_value and tester_clocks before sourcing this file,
# and cte_grade.sdc sets grade_clk_period, the func clk period of the speed
# grade, which bounds crossings and resets in func and mbist.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# At SS, so every tree pin keeps sign-off's 60 ps at TT (Kowmung-CTE block specification, 2.4).
set_max_transition -clock_path 60 [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

# test_mode is a static strap: 0 in func and mbist, 1 in shift.
set_case_analysis $test_mode_value [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# clk: stream ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set stream_inputs [get_ports {
  encap_in_tdata[*] encap_in_tkeep[*] encap_in_tlast encap_in_tuser[*] encap_in_tvalid
  decap_in_tdata[*] decap_in_tkeep[*] decap_in_tlast decap_in_tuser[*] decap_in_tvalid
  decap_out_tready encap_out_tready
}]
set stream_outputs [get_ports {
  encap_out_tdata[*] encap_out_tkeep[*] encap_out_tlast encap_out_tuser[*] encap_out_tvalid
  decap_out_tdata[*] decap_out_tkeep[*] decap_out_tlast decap_out_tuser[*] decap_out_tvalid
  encap_in_tready decap_in_tready
}]

set_input_delay  {*}$clk_outside -max 360 $stream_inputs
set_input_delay  {*}$clk_outside -min 0   $stream_inputs
set_output_delay {*}$clk_outside -max 360 $stream_outputs
set_output_delay {*}$clk_outside -min 0   $stream_outputs

# -----------------------------------------------------------------------------
# pclk: APB and interrupt
# -----------------------------------------------------------------------------

set pclk_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$pclk_outside -max 2500 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 2500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Test ports
# -----------------------------------------------------------------------------

# Chains 0 to 14 hold clk flops and chain 15 the pclk flops. Scan ports get
# a fifth of their clock's period in every mode.
set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$clk_outside  -max [expr {0.2 * $clk_period}]  $clk_scan_inputs
set_input_delay  {*}$clk_outside  -min 0                          $clk_scan_inputs
set_output_delay {*}$clk_outside  -max [expr {0.2 * $clk_period}]  $clk_scan_outputs
set_output_delay {*}$clk_outside  -min 0                          $clk_scan_outputs
set_input_delay  {*}$pclk_outside -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$pclk_outside -min 0                          [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0                          [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside  -max [expr {0.2 * $clk_period}]  [get_ports scan_en]
set_input_delay  {*}$clk_outside  -min 0                          [get_ports scan_en]
set_input_delay  {*}$pclk_outside -max [expr {0.2 * $pclk_period}] [get_ports scan_en] -add_delay
set_input_delay  {*}$pclk_outside -min 0                          [get_ports scan_en] -add_delay

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

# clk and pclk are asynchronous in func and mbist. Every crossing lands on a
# two-flop synchronizer or on data held stable under a synchronized request,
# so the path only has to arrive within one func clk period and has no hold
# relation. In shift both come from one tester timing and are timed together.
if {!$tester_clocks} {
  set_max_delay $grade_clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
  set_max_delay $grade_clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# In func and mbist rst_n and presetn assert asynchronously and release
# through cte_reset_sync, so their paths are bounded like a crossing, by the
# func clk period, and have no hold relation. Their input delay counts from
# the clock edge at the pin, not from a register's mean arrival, because
# -ignore_clock_latency keeps the arrival of a -reference_pin and the bound
# would then start some 400 ps late. rst_n also closes the stream
# handshakes through an AND at each tready and output tvalid port, but that
# path runs through the synchronizer's clear arc, which the timer does not
# follow, so the own check reset_ports holds it to 440 ps.
#
# In shift test_mode bypasses the synchronizers, so each pin is a tester
# input to the synchronous resets of its domain's scan flops in the capture
# cycles, and is timed as scan_in, setup and hold, from the mean clock
# arrival.
if {!$tester_clocks} {
  set_input_delay -clock clk  0 [get_ports rst_n]
  set_input_delay -clock pclk 0 [get_ports presetn]
  set_max_delay $grade_clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
} else {
  set_input_delay {*}$clk_outside  -max [expr {0.2 * $clk_period}]  [get_ports rst_n]
  set_input_delay {*}$clk_outside  -min 0                          [get_ports rst_n]
  set_input_delay {*}$pclk_outside -max [expr {0.2 * $pclk_period}] [get_ports presetn]
  set_input_delay {*}$pclk_outside -min 0                          [get_ports presetn]

  # With the bypass selecting the pins, no timed path leaves a synchronizer
  # (own check reset_ports), so the removal check at its clear pins guards
  # nothing in shift. A hold buffer there would only slow the func closure
  # of the handshake ports, which runs through the same pins.
  set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_pins {u_reset_sync.*/RESETN u_preset_sync.*/RESETN}]
}
