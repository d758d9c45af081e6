// =============================================================================
// cte_reasm_blocks.sv : buffer block free list, owners and links
// =============================================================================

module cte_reasm_blocks
  import cte_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Allocation
  output logic                       free_valid,
  output logic [6:0]                 free_block,
  output logic                       free_refill,
  input  logic                       take,
  input  logic                       take_bound,
  input  logic [REASM_CTX_BITS-1:0]  take_owner,
  input  logic                       take_link,
  input  logic [6:0]                 take_previous,

  // First block of a fragment, once its context is known
  input  logic                       bind_valid,
  input  logic [6:0]                 bind_block,
  input  logic [REASM_CTX_BITS-1:0]  bind_owner,
  input  logic                       drop_valid,
  input  logic [6:0]                 drop_block,

  // Blocks read out
  input  logic                       return_valid,
  input  logic [6:0]                 return_block,

  // Context release: free its blocks, or hand them to the readout
  input  logic                       release_valid,
  input  logic                       release_free,
  input  logic [REASM_CTX_BITS-1:0]  release_ctx,

  // Link lookup for the readout
  input  logic [6:0]                 link_block,
  output logic [6:0]                 link_next,

  // Free blocks for the whole-frame route, up to three cycles old
  output logic [7:0]                 free_count,
  output logic                       busy,

  input  logic                       flush
);

  localparam int GROUPS      = 8;
  localparam int GROUP_SIZE  = BUFFER_BLOCKS / GROUPS;

  logic [BUFFER_BLOCKS-1:0]                      free_map;
  logic [BUFFER_BLOCKS-1:0]                      bound;
  logic [BUFFER_BLOCKS-1:0][REASM_CTX_BITS-1:0]  owner;
  logic [BUFFER_BLOCKS-1:0][6:0]                 link;
  logic                                          took;
  logic                                          free_any;
  logic                                          freed;

  // ---------------------------------------------------------------------------
  // Free map and owners
  // ---------------------------------------------------------------------------

  // A release reaches the blocks one cycle after its context is freed, to
  // keep the release decision off the 128 owner compares. No block can be
  // bound to that context in between, because a freed context is allocated
  // again at the earliest two cycles later and the writer stops taking
  // blocks for it in the cycle of the release.
  logic                       release_pending;
  logic                       release_pending_free;
  logic [REASM_CTX_BITS-1:0]  release_pending_ctx;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      release_pending_free <= release_free;
      release_pending_ctx  <= release_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      free_map <= '1;
      bound    <= '0;
    end else begin
      for (int i = 0; i < BUFFER_BLOCKS; i++) begin
        if (release_pending && !free_map[i] && bound[i] && owner[i] == release_pending_ctx) begin
          free_map[i] <= release_pending_free;
          bound[i]    <= 1'b0;
        end
        if (take && free_block == 7'(i)) begin
          free_map[i] <= 1'b0;
          bound[i]    <= take_bound;
        end
        if (bind_valid && bind_block == 7'(i)) begin
          bound[i] <= 1'b1;
        end
        if (drop_valid && drop_block == 7'(i)) begin
          free_map[i] <= 1'b1;
        end
        if (return_valid && return_block == 7'(i)) begin
          free_map[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_BLOCKS; i++) begin
      if (take && free_block == 7'(i)) begin
        owner[i] <= take_owner;
      end else if (bind_valid && bind_block == 7'(i)) begin
        owner[i] <= bind_owner;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take && take_link) begin
      link[take_previous] <= free_block;
    end
  end

  assign link_next = link[link_block];

  // ---------------------------------------------------------------------------
  // Registered find-first
  // ---------------------------------------------------------------------------

  // The candidate is withheld for the cycle after a take, because the
  // search then still sees the block just taken.
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][3:0] group_first;
  logic [6:0]             first_free;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
      group_first[g] = '0;
      for (int j = GROUP_SIZE - 1; j >= 0; j--) begin
        if (free_map[g*GROUP_SIZE + j]) begin
          group_first[g] = 4'(j);
        end
      end
    end
    first_free = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_free = {3'(g), group_first[g]};
      end
    end
  end

  // The map changes only on the edges that set took or freed, so the
  // search result is loaded on the edge after each of them.
  always_ff @(posedge clk) begin
    if (took || freed) begin
      free_block <= first_free;
    end
  end

  // A refill is due for two cycles after any block is taken or freed, so the
  // writer waits for the search instead of reporting a shortage.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      free_valid <= 1'b0;
      took       <= 1'b0;
      freed      <= 1'b1;
    end else begin
      free_valid <= free_any && !take;
      took       <= take;
      freed      <= return_valid || drop_valid || (release_pending && release_pending_free);
    end
  end

  assign free_any    = |group_any;
  assign free_refill = took || freed || (release_pending && release_pending_free);

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------

  // Two registered stages keep the 128-bit sum off the take path. The count
  // lags the map by up to three cycles, in which at most three blocks are
  // taken, one with each accepted beat; the route margin covers them.
  logic [GROUPS-1:0][4:0] group_ones;
  logic [GROUPS-1:0][4:0] group_count;
  logic [7:0]             count_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ones[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        group_ones[g] = group_ones[g] + 5'(free_map[g*GROUP_SIZE + j]);
      end
    end
    count_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      count_sum = count_sum + 8'(group_count[g]);
    end
  end

  logic counted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_q <= 1'b1;
    end else begin
      counted_q <= took || freed;
    end
  end

  always_ff @(posedge clk) begin
    if (took || freed) begin
      group_count <= group_ones;
    end
    if (counted_q) begin
      free_count <= count_sum;
    end
  end

  // The map changed within the last two cycles, so the count still moves.
  assign busy = took || freed || release_pending;

endmodule
