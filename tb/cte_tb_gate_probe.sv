// =============================================================================
// cte_tb_gate_probe.sv : clock gate checks bound into the kit's gate cell
// =============================================================================

module cte_tb_gate_probe (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  import cte_tb_pkg::*;

  logic enable_low = 1'b0;
  logic idle_low   = 1'b0;
  logic check_low  = 1'b0;

  // The enable as the cell's latch holds it, without the test enable. The
  // reset enters the enable at any time, so it is followed, not sampled.
  always @(ENA or CLK)
    if (!CLK)
      enable_low = ENA;

  always @(negedge cte_tb.clk) begin
    idle_low  = cte_tb.idle_window;
    check_low = cte_tb.x_check && cte_tb.rst_n;
  end

  // With scan_en at 0, a gated edge needs the enable that was set before it,
  // and no gate passes an edge in the idle window.
  always @(posedge GCLK) begin
    if (check_low) begin
      if (idle_low)
        cte_tb_report::fail($sformatf("%m: gated clock pulses in the idle window"), cte_tb.cycle);
      else if (enable_low !== 1'b1)
        cte_tb_report::fail($sformatf("%m: gated clock pulses with its enable at 0"), cte_tb.cycle);
    end
  end

endmodule

// The cell is found by its name, which the RTL and the flattened netlist of
// the mutant check share.
bind ICGx1_ASAP7_75t_R cte_tb_gate_probe u_gate_probe (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
