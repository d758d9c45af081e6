// =============================================================================
// cte_encap_rotate.sv : 16-lane byte rotator
// =============================================================================

module cte_encap_rotate
  import cte_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  input  logic [3:0]           amount,
  output logic [DATA_BITS-1:0] rotated
);

  // lane n moves to lane (n + amount) mod 16
  logic [4:0][DATA_BITS-1:0] stage;

  assign stage[0] = data;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SHIFT = 8 << level;
    assign stage[level+1] = amount[level]
                          ? {stage[level][DATA_BITS-SHIFT-1:0], stage[level][DATA_BITS-1:DATA_BITS-SHIFT]}
                          : stage[level];
  end

  assign rotated = stage[4];

endmodule
