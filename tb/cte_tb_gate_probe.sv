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

  // The cell's latch passes the enable while the core clock is low. A gate
  // behind another gate sees no falling edge of its own in an idle cycle, so
  // the core clock is sampled here.
  always @(negedge cte_tb.clk)
    enable_low = ENA;

  // With scan_en at 0, a gated edge needs the enable that was set before it,
  // and no gate passes an edge in the idle window.
  always @(posedge GCLK) begin
    if (cte_tb.x_check && cte_tb.rst_n) begin
      if (cte_tb.idle_window)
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
