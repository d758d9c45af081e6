// =============================================================================
// cte_tunnel_read.sv : tunnel record read and encap token
// =============================================================================

module cte_tunnel_read
  import cte_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              active,
  output logic              wake,

  // lookup result from cte_station_lookup
  input  logic              station_next,
  input  logic              station_valid,
  input  logic              station_hit,
  input  logic [7:0]        station_tunnel,
  input  logic [3:0]        station_wlan,
  input  logic [2:0]        station_priority,
  input  encap_frame_t      station_frame,

  // token to cte_encap_header
  output logic              token_next,
  output logic              token_valid,
  output encap_token_t      token,

  // table access from cte_regs
  input  logic              table_request,
  input  logic              table_write,
  input  logic              table_tunnel,
  input  logic [7:0]        table_index,
  input  logic [127:0]      table_wdata,
  output logic              table_done,
  output logic [127:0]      table_rdata,

  input  bist_t             bist,
  output logic [1:0]        bist_fail,

  output logic [EVENTS-1:0] events
);

  // ---------------------------------------------------------------------------
  // Macro access
  // ---------------------------------------------------------------------------

  logic         lookup_read;
  logic         table_own;
  logic         table_issue;
  logic         table_busy_q;
  logic         table_capture_q;
  logic         table_done_q;
  logic         enable;
  logic         write;
  logic [7:0]   address;
  logic [127:0] record_rdata;

  // Only a hit reads the macros. A table access waits for a cycle without one.
  assign lookup_read = station_valid & station_hit;
  assign table_own   = table_request & table_tunnel;
  assign table_issue = table_own & ~table_busy_q & ~lookup_read & active;

  assign enable  = lookup_read | table_issue;
  assign write   = table_issue & table_write;
  assign address = lookup_read ? station_tunnel : table_index;

  cte_sram_256x64 u_tunnel0 (
    .clk       (clk),
    .ce        (enable),
    .we        (write),
    .addr      (address),
    .wdata     (table_wdata[63:0]),
    .rdata     (record_rdata[63:0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  cte_sram_256x64 u_tunnel1 (
    .clk       (clk),
    .ce        (enable),
    .we        (write),
    .addr      (address),
    .wdata     (table_wdata[127:64]),
    .rdata     (record_rdata[127:64]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // ---------------------------------------------------------------------------
  // Record register and token
  // ---------------------------------------------------------------------------

  logic    read_valid_q;
  logic    read_hit_q;
  logic    token_valid_q;
  logic    record_load;
  tunnel_t record_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q  <= 1'b0;
      read_hit_q    <= 1'b0;
      token_valid_q <= 1'b0;
    end else begin
      read_valid_q  <= station_valid;
      read_hit_q    <= lookup_read;
      token_valid_q <= read_valid_q;
    end
  end

  // One register holds both the token's record and the table read data. The
  // two never load on the same edge, because a table access is not issued in
  // the cycle of a lookup read.
  assign record_load = read_hit_q | (table_capture_q & ~table_write);

  always_ff @(posedge clk) begin
    if (record_load) begin
      record_q <= tunnel_t'(record_rdata);
    end
  end

  // The station fields stay in the lookup's registers until the next frame's
  // edge 2, at least two edges after this token's edge 4.
  assign token_next     = read_valid_q;
  assign token_valid    = token_valid_q;
  assign token.hit      = station_hit;
  assign token.priority_level = station_priority;
  assign token.wlan     = station_wlan;
  assign token.tunnel   = record_q;
  assign token.frame    = station_frame;

  // ---------------------------------------------------------------------------
  // Table sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy_q    <= 1'b0;
      table_capture_q <= 1'b0;
      table_done_q    <= 1'b0;
    end else begin
      table_capture_q <= table_issue;
      table_done_q    <= table_capture_q;
      if (table_issue) begin
        table_busy_q <= 1'b1;
      end else if (~table_own & ~table_capture_q & ~table_done_q) begin
        table_busy_q <= 1'b0;
      end
    end
  end

  assign table_done  = table_done_q;
  assign table_rdata = record_q;

  // ---------------------------------------------------------------------------
  // Events and wake
  // ---------------------------------------------------------------------------

  assign events = '0;

  assign wake = station_next
              | station_valid
              | read_valid_q
              | token_valid_q
              | table_own
              | table_busy_q
              | bist.sel;

endmodule
