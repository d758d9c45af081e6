// =============================================================================
// cte_encap_header.sv : encap frame queue and header fields
// =============================================================================

module cte_encap_header
  import cte_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              active,
  output logic              wake,
  // verilator lint_off UNUSEDSIGNAL
  // common port, of which the IPv4 fields and the DSCP map are used here
  input  cfg_t              cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0][47:0] nexthop,
  output logic [EVENTS-1:0] events,

  // lookup result from cte_tunnel_read
  input  logic              token_valid,
  input  encap_token_t      token,

  // frame queue head to cte_encap_frag
  input  logic              frame_pending,
  output logic              frame_valid,
  input  logic              frame_pop,
  output logic              frame_spare,
  output logic              frame_hit,
  output logic              frame_split,
  output logic [47:0]       frame_outer_da,
  output logic [7:0]        frame_tos,
  output logic [31:0]       frame_ap_ip,
  output logic [15:0]       frame_ap_port,
  output logic [4:0]        frame_radio_id,
  output logic [15:0]       frame_id,
  output logic [47:0]       frame_da,
  output logic [47:0]       frame_bssid,
  output logic [47:0]       frame_sa,
  output logic [15:0]       frame_ethertype,
  output logic [17:0]       frame_sum,
  output logic [12:0]       frame_dot11_length,
  output logic [13:0]       frame_piece,
  output logic [12:0]       frame_whole_length,
  output logic [12:0]       frame_first_length,

  // correction of each frame's output beat estimate, for accept_ok
  output logic              steps_valid,
  output logic [11:0]       steps
);

  typedef struct packed {
    logic        hit;
    logic        split;
    logic [47:0] outer_da;
    logic [7:0]  tos;
    logic [31:0] ap_ip;
    logic [15:0] ap_port;
    logic [4:0]  radio_id;
    logic [15:0] id;
    logic [47:0] da;
    logic [47:0] bssid;
    logic [47:0] sa;
    logic [15:0] ethertype;
    logic [17:0] sum;
    logic [12:0] dot11_length;
    logic [13:0] piece;
    logic [12:0] whole_length;
    logic [12:0] first_length;
  } entry_t;

  // ---------------------------------------------------------------------------
  // IPv4 sum of the controller fields
  // ---------------------------------------------------------------------------

  // The sum carries 0xFFF1 (-14 in ones' complement) besides 0x4500, 0x4000
  // and the protocol, so the packet stage can add the packet length in place
  // of the IPv4 total length.
  logic [18:0] cfg_raw_q;
  logic [16:0] cfg_half_q;
  logic [15:0] cfg_fold_q;

  always_ff @(posedge clk) begin
    cfg_raw_q  <= 19'h18502 + 19'({cfg.ttl, 8'h00}) + 19'(cfg.src_ip[31:16])
                + 19'(cfg.src_ip[15:0]);
    cfg_half_q <= 17'(cfg_raw_q[15:0]) + 17'(cfg_raw_q[18:16]);
    cfg_fold_q <= cfg_half_q[15:0] + 16'(cfg_half_q[16]);
  end

  // ---------------------------------------------------------------------------
  // Token fields
  // ---------------------------------------------------------------------------

  logic        push;
  logic [11:0] length;
  logic [13:0] mtu;
  logic        split;
  logic [13:0] piece;
  logic [7:0]  tos;
  logic [15:0] frame_count_q;
  entry_t      arrival;

  assign push   = token_valid & active;
  assign length = token.frame.length;
  assign mtu    = token.tunnel.mtu;
  assign split  = (15'(length) + 15'd54) > 15'(mtu);
  assign piece  = (mtu - 14'd36) & ~14'd7;
  assign tos    = {cfg.dscp_map[token.priority_level], 2'd0};

  always_comb begin
    arrival              = '0;
    arrival.hit          = token.hit;
    arrival.split        = split;
    arrival.outer_da     = nexthop[token.tunnel.nexthop];
    arrival.tos          = tos;
    arrival.ap_ip        = token.tunnel.ap_ip;
    arrival.ap_port      = token.tunnel.ap_port;
    arrival.radio_id     = token.tunnel.radio_id;
    arrival.id           = frame_count_q;
    arrival.da           = token.frame.da;
    arrival.bssid        = token.tunnel.bssid ^ {44'd0, token.wlan};
    arrival.sa           = token.frame.sa;
    arrival.ethertype    = token.frame.ethertype;
    arrival.sum          = 18'(cfg_fold_q) + 18'(tos) + 18'(token.tunnel.ap_ip[31:16])
                         + 18'(token.tunnel.ap_ip[15:0]);
    arrival.dot11_length = 13'(length) + 13'd18;
    arrival.piece        = piece;
    arrival.whole_length = 13'(length) + 13'd68;
    arrival.first_length = 13'(((mtu + 14'd12) & ~14'd7) | 14'd2);
  end

  // fragment ID and sequence number
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count_q <= 16'd0;
    end else if (push & token.hit) begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame queue
  // ---------------------------------------------------------------------------

  // Entry 0 is the frame that cte_encap_frag sends. The input acceptance rule
  // keeps at most one frame behind it.
  entry_t entry0_q;
  entry_t entry1_q;
  logic   entry0_valid_q;
  logic   entry1_valid_q;
  logic   advance;

  assign advance = ~entry0_valid_q | frame_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry0_valid_q <= 1'b0;
      entry1_valid_q <= 1'b0;
    end else if (advance) begin
      entry0_valid_q <= entry1_valid_q | push;
      entry1_valid_q <= entry1_valid_q & push;
    end else if (push) begin
      entry1_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (entry1_valid_q | push)) begin
      entry0_q <= entry1_valid_q ? entry1_q : arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~(advance & ~entry1_valid_q)) begin
      entry1_q <= arrival;
    end
  end

  assign frame_valid        = entry0_valid_q;
  assign frame_spare        = ~entry1_valid_q;
  assign frame_hit          = entry0_q.hit;
  assign frame_split        = entry0_q.split;
  assign frame_outer_da     = entry0_q.outer_da;
  assign frame_tos          = entry0_q.tos;
  assign frame_ap_ip        = entry0_q.ap_ip;
  assign frame_ap_port      = entry0_q.ap_port;
  assign frame_radio_id     = entry0_q.radio_id;
  assign frame_id           = entry0_q.id;
  assign frame_da           = entry0_q.da;
  assign frame_bssid        = entry0_q.bssid;
  assign frame_sa           = entry0_q.sa;
  assign frame_ethertype    = entry0_q.ethertype;
  assign frame_sum          = entry0_q.sum;
  assign frame_dot11_length = entry0_q.dot11_length;
  assign frame_piece        = entry0_q.piece;
  assign frame_whole_length = entry0_q.whole_length;
  assign frame_first_length = entry0_q.first_length;

  // ---------------------------------------------------------------------------
  // Output beats of a frame
  // ---------------------------------------------------------------------------

  // One packet a cycle is counted. The rest is held as bytes plus 65, so a
  // packet of 50 + n bytes takes (n + 65) / 16 beats without a carry-in. The
  // total starts at minus the frame's input beats plus five, the estimate
  // that cte_encap_frag added when the beats came in, so steps carries only
  // the correction.
  logic        count_busy_q;
  logic        count_split_q;
  logic [14:0] count_rest_q;
  logic [14:0] count_bound_q;
  logic [13:0] count_piece_q;
  logic [11:0] count_total_q;
  logic        count_done_q;
  logic        count_more;
  logic [13:0] bound;

  assign bound      = ((mtu + 14'd28) & ~14'd7) | 14'd1;
  assign count_more = count_split_q & (count_rest_q > count_bound_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      count_busy_q <= 1'b0;
      count_done_q <= 1'b0;
    end else begin
      count_busy_q <= push | (count_busy_q & count_more);
      count_done_q <= count_busy_q & ~count_more;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      count_split_q <= split & token.hit;
      count_rest_q  <= 15'(length) + (token.hit ? 15'd83 : 15'd15);
      count_bound_q <= 15'(bound);
      count_piece_q <= piece;
      count_total_q <= 12'd0 - 12'((15'(length) + 15'd95) >> 4);
    end else if (count_busy_q) begin
      if (count_more) begin
        count_rest_q  <= count_rest_q - 15'(count_piece_q);
        count_total_q <= count_total_q + 12'(count_bound_q[14:4]);
      end else begin
        count_total_q <= count_total_q + 12'(count_rest_q[14:4]);
      end
    end
  end

  assign steps_valid = count_done_q;
  assign steps       = count_total_q;

  // ---------------------------------------------------------------------------
  // Events and wake
  // ---------------------------------------------------------------------------

  logic miss_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_q <= 1'b0;
    end else begin
      miss_q <= push & ~token.hit;
    end
  end

  always_comb begin
    events                 = '0;
    events[EV_ENCAP_MISS]  = miss_q;
  end

  // frame_pending covers the edge that takes the token, which the token
  // itself cannot request in time.
  assign wake = token_valid | frame_pending | entry0_valid_q | entry1_valid_q
              | count_busy_q | count_done_q | miss_q;

endmodule
