// =============================================================================
// cte_sram_256x256.sv : fakeram7_256x256 wrapper with BIST access
// =============================================================================

module cte_sram_256x256
  import cte_pkg::*;
(
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [255:0]   wdata,
  output logic [255:0]   rdata,
  input  bist_t          bist,
  output logic           bist_fail
);

  localparam int BITS       = 256;
  localparam int GROUPS     = 16;
  localparam int GROUP_BITS = 16;

  logic              macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [BITS-1:0]   macro_wdata;
  logic [GROUPS-1:0] mismatch;
  logic [GROUPS-1:0] mismatch_q;
  logic              compare_q;

  // ---------------------------------------------------------------------------
  // Port select
  // ---------------------------------------------------------------------------

  assign macro_ce    = bist.sel ? bist.ce   : ce;
  assign macro_we    = bist.sel ? bist.we   : we;
  assign macro_addr  = bist.sel ? bist.addr : addr;
  assign macro_wdata = bist.sel ? {BITS{bist.wbit}} : wdata;

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  // The compare is split over two cycles after the macro's access time, so
  // bist_fail rises two edges after the cycle with bist.cmp.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      mismatch[g] = |(rdata[g*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{bist.ebit}});
    end
  end

  always_ff @(posedge clk) begin
    compare_q <= bist.cmp;
    if (bist.cmp) begin
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (compare_q && |mismatch_q) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
