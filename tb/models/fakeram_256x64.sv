// =============================================================================
// fakeram_256x64.sv : behavioural model of the fakeram_256x64 macro
// =============================================================================

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256];
  logic [63:0] stuck_low;
  int          fault_bit;
  int          fault_from_ns;

  // A bench run may plant a stuck-at-0 read bit in every instance from a
  // given time on, to show that the memory BIST compares that bit.
  initial begin
    stuck_low     = '0;
    fault_from_ns = 0;
    if ($value$plusargs("fault_256x64_bit=%d", fault_bit)) begin
      void'($value$plusargs("fault_256x64_from_ns=%d", fault_from_ns));
      #(fault_from_ns * 1ns);
      stuck_low[fault_bit] = 1'b1;
    end
  end

  // Read on every enabled edge, written word replaces the old one. The read
  // data of a write is the old word, as in the kit's model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] & ~stuck_low;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
