// =============================================================================
// cte_reset_sync.sv : reset synchronizer, asserted asynchronously
// =============================================================================

module cte_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic release_q;
  logic test_mode_n;

  // Both flops clear at once when reset_n falls and fill with 1 after it
  // rises, so the output is the inverted second flop (its QN pin).
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta      <= 1'b0;
      release_q <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_q <= meta;
    end
  end

  // Scan controls the reset straight from the pin. The bypass is a kept
  // AOI22 cell: synthesis otherwise adds a consensus term that joins reset_n
  // to the output in functional mode, past the synchronizer.
  assign test_mode_n = !test_mode;

  AOI22x1_ASAP7_75t_R u_bypass (
    .Y  (reset),
    .A1 (test_mode),
    .A2 (reset_n),
    .B1 (test_mode_n),
    .B2 (release_q)
  );

endmodule
