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

  random_stream_c draws         = new(2);
  int             ready_percent = 100;
  bit             stop          = 0;

  initial tready = 1'b0;

  // changed at the falling edge only, away from the edge that samples it
  always @(negedge clk)
    tready = !stop && draws.percent(ready_percent);

endmodule
