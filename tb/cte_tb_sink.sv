// =============================================================================
// cte_tb_sink.sv : AXI-Stream ready with random back-pressure
// =============================================================================

module cte_tb_sink (
  input  logic clk,
  output logic tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import cte_tb_pkg::*;

  int ready_percent = 100;
  bit stop          = 0;

  initial tready = 1'b0;

  always @(posedge clk)
    tready <= !stop && random_percent(ready_percent);

endmodule
