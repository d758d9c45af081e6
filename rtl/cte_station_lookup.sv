// =============================================================================
// cte_station_lookup.sv : four-way station read, compare and hit select
// =============================================================================

module cte_station_lookup
  import cte_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              active,
  output logic              wake,

  // frame fields from cte_encap_ingress
  input  logic              frame_next,
  input  logic              frame_valid,
  input  encap_frame_t      frame,

  // lookup result to cte_tunnel_read
  output logic              station_next,
  output logic              station_valid,
  output logic              station_hit,
  output logic [7:0]        station_tunnel,
  output logic [3:0]        station_wlan,
  output logic [2:0]        station_priority,
  output encap_frame_t      station_frame,

  // table access from cte_regs
  input  logic              table_request,
  input  logic              table_write,
  input  logic              table_tunnel,
  input  logic [7:0]        table_index,
  input  logic [1:0]        table_way,
  input  logic [63:0]       table_wdata,
  output logic              table_done,
  output logic [127:0]      table_rdata,

  input  bist_t             bist,
  output logic [3:0]        bist_fail,

  output logic [EVENTS-1:0] events
);

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  logic        table_own;
  logic        table_issue;
  logic        table_busy_q;
  logic        table_capture_q;
  logic        table_done_q;
  logic [1:0]  table_way_q;
  logic [63:0] table_rdata_q;

  // The lookup has the macros in the cycle of frame_valid, so a table access
  // waits for the next cycle.
  assign table_own   = table_request & ~table_tunnel;
  assign table_issue = table_own & ~table_busy_q & ~frame_valid & active;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [7:0]       address;
  logic [3:0]       enable;
  logic             write;
  logic [3:0][63:0] way_rdata;

  assign address = frame_valid ? station_hash(frame.da) : table_index;
  assign write   = table_issue & table_write;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      enable[w] = frame_valid | (table_issue & (table_way == 2'(w)));
    end
  end

  cte_sram_256x64 u_station0 (
    .clk       (clk),
    .ce        (enable[0]),
    .we        (write),
    .addr      (address),
    .wdata     (table_wdata),
    .rdata     (way_rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  cte_sram_256x64 u_station1 (
    .clk       (clk),
    .ce        (enable[1]),
    .we        (write),
    .addr      (address),
    .wdata     (table_wdata),
    .rdata     (way_rdata[1]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  cte_sram_256x64 u_station2 (
    .clk       (clk),
    .ce        (enable[2]),
    .we        (write),
    .addr      (address),
    .wdata     (table_wdata),
    .rdata     (way_rdata[2]),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  cte_sram_256x64 u_station3 (
    .clk       (clk),
    .ce        (enable[3]),
    .we        (write),
    .addr      (address),
    .wdata     (table_wdata),
    .rdata     (way_rdata[3]),
    .bist      (bist),
    .bist_fail (bist_fail[3])
  );

  // ---------------------------------------------------------------------------
  // Compare and hit select
  // ---------------------------------------------------------------------------

  // Read, compare, select and register stay in one cycle. The frame's DA is
  // still held in the ingress register here.
  station_t   entry [4];
  logic [3:0] way_hit;
  logic [3:0] way_select;
  logic [7:0] hit_tunnel;
  logic [3:0] hit_wlan;
  logic [2:0] hit_priority;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      entry[w]   = station_t'(way_rdata[w]);
      way_hit[w] = entry[w].valid & (entry[w].mac == frame.da);
    end
  end

  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] & ~way_hit[0];
  assign way_select[2] = way_hit[2] & ~|way_hit[1:0];
  assign way_select[3] = way_hit[3] & ~|way_hit[2:0];

  always_comb begin
    hit_tunnel   = '0;
    hit_wlan     = '0;
    hit_priority = '0;
    for (int w = 0; w < 4; w++) begin
      hit_tunnel   = hit_tunnel   | (entry[w].tunnel   & {8{way_select[w]}});
      hit_wlan     = hit_wlan     | (entry[w].wlan     & {4{way_select[w]}});
      hit_priority = hit_priority | (entry[w].priority_level & {3{way_select[w]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  logic         read_valid_q;
  logic         station_valid_q;
  logic         station_hit_q;
  logic [7:0]   station_tunnel_q;
  logic [3:0]   station_wlan_q;
  logic [2:0]   station_priority_q;
  encap_frame_t station_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q    <= 1'b0;
      station_valid_q <= 1'b0;
    end else begin
      read_valid_q    <= frame_valid;
      station_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      station_hit_q      <= |way_hit;
      station_tunnel_q   <= hit_tunnel;
      station_wlan_q     <= hit_wlan;
      station_priority_q <= hit_priority;
      station_frame_q    <= frame;
    end
  end

  assign station_next     = read_valid_q;
  assign station_valid    = station_valid_q;
  assign station_hit      = station_hit_q;
  assign station_tunnel   = station_tunnel_q;
  assign station_wlan     = station_wlan_q;
  assign station_priority = station_priority_q;
  assign station_frame    = station_frame_q;

  // ---------------------------------------------------------------------------
  // Table sequence
  // ---------------------------------------------------------------------------

  // busy is held until the request falls, so a request still high in the
  // cycle of table_done is not taken twice.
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

  always_ff @(posedge clk) begin
    if (table_issue) begin
      table_way_q <= table_way;
    end
  end

  always_ff @(posedge clk) begin
    if (table_capture_q & ~table_write) begin
      table_rdata_q <= way_rdata[table_way_q];
    end
  end

  assign table_done  = table_done_q;
  assign table_rdata = {64'b0, table_rdata_q};

  // ---------------------------------------------------------------------------
  // Events and wake
  // ---------------------------------------------------------------------------

  assign events = '0;

  assign wake = frame_next
              | frame_valid
              | read_valid_q
              | station_valid_q
              | table_own
              | table_busy_q
              | bist.sel;

endmodule
