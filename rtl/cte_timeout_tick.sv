// =============================================================================
// cte_timeout_tick.sv : reassembly timeout tick divider
// =============================================================================

module cte_timeout_tick
  import cte_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] tick_div,
  output logic        tick
);

  logic [15:0] count;

  // The tick toggles once a period instead of pulsing, so a unit asleep
  // behind its clock gate still sees it on the first edge after it wakes. A
  // divider of 0 reloads 0xFFFF, which gives the 65,536-cycle period.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      tick  <= 1'b0;
    end else if (count == 16'd0) begin
      count <= tick_div - 16'd1;
      tick  <= !tick;
    end else begin
      count <= count - 16'd1;
    end
  end

endmodule
