// =============================================================================
// cte_encap_frag.sv : encap packet sequencer, packer and output port
// =============================================================================

module cte_encap_frag
  import cte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 active,
  output logic                 wake,
  // verilator lint_off UNUSEDSIGNAL
  // common ports, of which only the outer header fields are used here
  input  cfg_t                 cfg,
  input  logic [15:0][47:0]    nexthop,
  // verilator lint_on UNUSEDSIGNAL
  output logic [EVENTS-1:0]    events,

  // payload from cte_encap_ingress
  input  logic                 payload_valid,
  output logic                 payload_ready,
  input  logic [DATA_BITS-1:0] payload_data,
  // verilator lint_off UNUSEDSIGNAL
  // lengths come with the token, so the keep bits are not needed
  input  logic [KEEP_BITS-1:0] payload_keep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 payload_last,
  input  logic                 payload_first,
  output logic                 accept_ok,

  // frame queue head from cte_encap_header
  output logic                 frame_pending,
  input  logic                 frame_valid,
  output logic                 frame_pop,
  // verilator lint_off UNUSEDSIGNAL
  // the frame count of the acceptance rule covers the queue's spare entry
  input  logic                 frame_spare,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 frame_hit,
  input  logic                 frame_split,
  input  logic [47:0]          frame_outer_da,
  input  logic [7:0]           frame_tos,
  input  logic [31:0]          frame_ap_ip,
  input  logic [15:0]          frame_ap_port,
  input  logic [4:0]           frame_radio_id,
  input  logic [15:0]          frame_id,
  input  logic [47:0]          frame_da,
  input  logic [47:0]          frame_bssid,
  input  logic [47:0]          frame_sa,
  input  logic [15:0]          frame_ethertype,
  input  logic [17:0]          frame_sum,
  input  logic [12:0]          frame_dot11_length,
  input  logic [13:0]          frame_piece,
  input  logic [12:0]          frame_whole_length,
  input  logic [12:0]          frame_first_length,
  input  logic                 steps_valid,
  // verilator lint_off UNUSEDSIGNAL
  // a correction lies within -5 and +10, so bits 11:10 repeat the sign
  input  logic [11:0]          steps,
  // verilator lint_on UNUSEDSIGNAL

  // encap_out port
  output logic [DATA_BITS-1:0] encap_out_tdata,
  output logic [KEEP_BITS-1:0] encap_out_tkeep,
  output logic                 encap_out_tlast,
  output logic [USER_BITS-1:0] encap_out_tuser,
  output logic                 encap_out_tvalid,
  input  logic                 encap_out_tready
);

  // A first beat may be taken while at most this many output beats wait to be
  // issued, so its own first beat is transferred by edge 9.
  localparam logic signed [9:0] ACCEPT_AHEAD = 10'sd8;

  // ---------------------------------------------------------------------------
  // Payload delay
  // ---------------------------------------------------------------------------

  logic                 delay_ready;
  logic                 payload_take;
  logic                 head_valid;
  logic [DATA_BITS-1:0] head_data;
  logic                 head_last;
  logic                 delay_busy;
  logic                 pop;

  assign payload_ready = delay_ready & active;
  assign payload_take  = payload_valid & payload_ready;

  cte_encap_delay #(
    .DEPTH (16)
  ) u_delay (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (payload_take),
    .in_ready   (delay_ready),
    .in_data    (payload_data),
    .in_last    (payload_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_last  (head_last),
    .pop        (pop),
    .busy       (delay_busy)
  );

  // ---------------------------------------------------------------------------
  // Next packet
  // ---------------------------------------------------------------------------

  logic        more_q;
  logic        plan_valid_q;
  logic        plan_last_q;
  logic [12:0] plan_length_q;
  logic [3:0]  plan_shift_q;
  logic [12:0] plan_offset_q;
  logic [12:0] plan_bias_q;

  logic        next_first;
  logic        next_last;
  logic [12:0] next_length;
  logic [3:0]  next_shift;
  logic [12:3] next_offset;
  logic [12:0] next_bias;
  logic [12:0] next_fill;
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0] next_end;
  // verilator lint_on UNUSEDSIGNAL

  // The bias is the first payload byte's input lane plus 15 less the header
  // length, so length plus bias over 16 is the count of input beats read.
  always_comb begin
    if (more_q) begin
      next_first  = 1'b0;
      next_last   = plan_last_q;
      next_length = plan_length_q;
      next_shift  = plan_shift_q;
      next_offset = plan_offset_q[12:3];
      next_bias   = plan_bias_q;
    end else begin
      next_first  = 1'b1;
      next_last   = ~frame_split;
      next_length = frame_split ? frame_first_length : frame_whole_length;
      next_shift  = 4'd4;
      next_offset = 10'd0;
      next_bias   = 13'h1FCB;
    end
  end

  assign next_fill = next_length + next_bias;
  assign next_end  = next_length - 13'd1;

  // ---------------------------------------------------------------------------
  // Packet sequencer
  // ---------------------------------------------------------------------------

  logic        busy_q;
  logic [8:0]  beat_q;
  logic [8:0]  final_q;
  logic [8:0]  feeds_q;
  logic        first_q;
  logic        last_q;
  logic        split_q;
  logic        release_q;
  logic [12:0] length_q;
  logic [3:0]  shift_q;
  logic [12:3] offset_q;
  logic [15:0] id_q;
  logic [15:0] packet_id_q;
  logic [18:0] sum_q;

  logic        stage_valid_q;
  logic        skid_valid_q;
  logic        slot_free;
  logic [8:0]  header_beats;
  logic        at_prime;
  logic        in_payload;
  logic        feed;
  logic        at_end;
  logic        start;
  logic        step;
  logic        drop;
  logic        issue;

  assign slot_free    = ~stage_valid_q | ~skid_valid_q;
  assign header_beats = first_q ? 9'd5 : 9'd3;
  assign at_prime     = (beat_q == header_beats - 9'd1) & (shift_q > 4'd2);
  assign in_payload   = beat_q >= header_beats;
  assign feed         = at_prime | (in_payload & (feeds_q != 9'd0));
  assign at_end       = beat_q == final_q;

  assign start = slot_free & ~busy_q & (more_q ? plan_valid_q : frame_valid & frame_hit);
  assign step  = slot_free & busy_q & (~feed | head_valid);
  assign drop  = ~busy_q & ~more_q & frame_valid & ~frame_hit & head_valid;
  assign issue = start | step;

  // The last input beat of a piece is kept for the next piece unless the
  // piece ends on a beat boundary.
  assign pop       = (step & feed & ((feeds_q != 9'd1) | release_q)) | drop;
  assign frame_pop = (step & at_end & last_q) | (drop & head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q      <= 1'b0;
      more_q      <= 1'b0;
      packet_id_q <= 16'd0;
    end else if (start) begin
      busy_q      <= 1'b1;
      more_q      <= 1'b0;
      packet_id_q <= packet_id_q + 16'd1;
    end else if (step & at_end) begin
      busy_q      <= 1'b0;
      more_q      <= ~last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat_q    <= 9'd1;
      final_q   <= next_end[12:4];
      feeds_q   <= next_fill[12:4];
      first_q   <= next_first;
      last_q    <= next_last;
      split_q   <= frame_split;
      release_q <= next_last | (next_fill[3:0] == 4'hF);
      length_q  <= next_length;
      shift_q   <= next_shift;
      offset_q  <= next_offset;
      id_q      <= packet_id_q;
      sum_q     <= 19'(frame_sum) + 19'(next_length) + 19'(packet_id_q);
    end else if (step) begin
      beat_q <= beat_q + 9'd1;
      if (feed) begin
        feeds_q <= feeds_q - 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Planner for the pieces after the first
  // ---------------------------------------------------------------------------

  logic        plan_kick;
  logic        plan_sized_q;
  logic        plan_cut_q;
  logic [13:0] plan_rest_q;
  logic [12:0] plan_piece_q;

  logic        plan_final;
  logic [3:0]  plan_lane;

  assign plan_kick  = start & ~next_last;
  assign plan_final = plan_rest_q <= frame_piece;
  assign plan_lane  = plan_offset_q[3:0] + 4'd14;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_sized_q <= 1'b0;
      plan_cut_q   <= 1'b0;
      plan_valid_q <= 1'b0;
    end else begin
      plan_sized_q <= plan_kick;
      plan_cut_q   <= plan_sized_q;
      if (plan_cut_q) begin
        plan_valid_q <= 1'b1;
      end else if (start) begin
        plan_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_kick) begin
      if (more_q) begin
        plan_offset_q <= plan_offset_q + 13'(frame_piece);
        plan_rest_q   <= plan_rest_q - frame_piece;
      end else begin
        plan_offset_q <= 13'(frame_piece);
        plan_rest_q   <= 14'(frame_dot11_length) - frame_piece;
      end
    end
    if (plan_sized_q) begin
      plan_last_q  <= plan_final;
      plan_piece_q <= 13'(plan_final ? plan_rest_q : frame_piece);
    end
    if (plan_cut_q) begin
      plan_length_q <= plan_piece_q + 13'd50;
      plan_shift_q  <= 4'd4 - plan_offset_q[3:0];
      plan_bias_q   <= 13'(plan_lane) - 13'd35;
    end
  end

  // ---------------------------------------------------------------------------
  // Header beats
  // ---------------------------------------------------------------------------

  logic [15:0]        checksum;
  logic [16:0]        fold_low;
  logic [15:0]        fold_high;
  logic [15:0]        total_length;
  logic [15:0]        udp_length;
  logic [23:0]        capwap_word;
  logic [15:0][7:0]   beat0;
  logic [15:0][7:0]   beat1;
  logic [15:0][7:0]   beat2;
  logic [15:0][7:0]   beat3;
  logic [15:0][7:0]   beat4;
  logic [15:0][7:0]   beat5;
  logic [8:0]         issue_beat;
  logic [DATA_BITS-1:0] header_beat;

  // end-around carry by carry select
  assign fold_low     = 17'(sum_q[15:0]) + 17'(sum_q[18:16]);
  assign fold_high    = fold_low[15:0] + 16'd1;
  assign checksum     = ~(fold_low[16] ? fold_high : fold_low[15:0]);
  assign total_length = 16'(length_q) - 16'd14;
  assign udp_length   = 16'(length_q) - 16'd34;
  assign capwap_word  = {CAPWAP_HLEN, frame_radio_id, CAPWAP_WBID, 1'b1, split_q,
                         split_q & last_q, 6'd0};

  always_comb begin
    beat0 = '0;
    {beat0[0], beat0[1], beat0[2], beat0[3], beat0[4], beat0[5]}    = frame_outer_da;
    {beat0[6], beat0[7], beat0[8], beat0[9], beat0[10], beat0[11]}  = cfg.src_mac;
    {beat0[12], beat0[13]}                                           = ETHERTYPE_IPV4;
    beat0[14]                                                        = 8'h45;
    beat0[15]                                                        = frame_tos;

    beat1 = '0;
    {beat1[0], beat1[1]}                       = total_length;
    {beat1[2], beat1[3]}                       = id_q;
    beat1[4]                                   = 8'h40;
    beat1[6]                                   = cfg.ttl;
    beat1[7]                                   = IP_PROTO_UDP;
    {beat1[8], beat1[9]}                       = checksum;
    {beat1[10], beat1[11], beat1[12], beat1[13]} = cfg.src_ip;
    {beat1[14], beat1[15]}                     = frame_ap_ip[31:16];

    beat2 = '0;
    {beat2[0], beat2[1]}             = frame_ap_ip[15:0];
    {beat2[2], beat2[3]}             = cfg.udp_port;
    {beat2[4], beat2[5]}             = frame_ap_port;
    {beat2[6], beat2[7]}             = udp_length;
    {beat2[11], beat2[12], beat2[13]} = capwap_word;
    {beat2[14], beat2[15]}           = frame_id;

    beat3 = '0;
    {beat3[0], beat3[1]}                                           = {3'd0, offset_q, 3'd0};
    beat3[2]                                                       = 8'h08;
    beat3[3]                                                       = 8'h02;
    {beat3[6], beat3[7], beat3[8], beat3[9], beat3[10], beat3[11]} = frame_da;
    {beat3[12], beat3[13], beat3[14], beat3[15]}                   = frame_bssid[47:16];

    beat4 = '0;
    {beat4[0], beat4[1]}                                          = frame_bssid[15:0];
    {beat4[2], beat4[3], beat4[4], beat4[5], beat4[6], beat4[7]}  = frame_sa;
    {beat4[9], beat4[8]}                                          = {frame_id[11:0], 4'd0};
    beat4[10]                                                     = 8'hAA;
    beat4[11]                                                     = 8'hAA;
    beat4[12]                                                     = 8'h03;

    beat5 = '0;
    {beat5[0], beat5[1]} = frame_ethertype;
  end

  assign issue_beat = start ? 9'd0 : beat_q;

  always_comb begin
    case (issue_beat)
      9'd0:    header_beat = beat0;
      9'd1:    header_beat = beat1;
      9'd2:    header_beat = beat2;
      9'd3:    header_beat = beat3;
      9'd4:    header_beat = beat4;
      default: header_beat = beat5;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Byte packer
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] rotated;
  logic [DATA_BITS-1:0] packer_q;
  logic [DATA_BITS-1:0] packer_prev_q;

  cte_encap_rotate u_rotate (
    .data    (head_data),
    .amount  (shift_q),
    .rotated (rotated)
  );

  always_ff @(posedge clk) begin
    if (step & feed) begin
      packer_q <= rotated;
    end
    if (step & (feed | in_payload)) begin
      packer_prev_q <= packer_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] stage_header_q;
  logic [KEEP_BITS-1:0] stage_from_header_q;
  logic [KEEP_BITS-1:0] stage_upper_q;
  logic [KEEP_BITS-1:0] stage_keep_q;
  logic                 stage_last_q;
  logic [USER_BITS-1:0] stage_user_q;
  logic                 stage_frame_end_q;
  logic                 stage_frag_end_q;
  logic                 stage_move;
  logic [KEEP_BITS-1:0] issue_from_header;
  logic [KEEP_BITS-1:0] issue_keep;
  logic [USER_BITS-1:0] issue_user;
  logic                 issue_last;
  logic [3:0]           length_end;

  assign stage_move = stage_valid_q & ~skid_valid_q;
  assign issue_last = step & at_end;

  always_comb begin
    if (start | ~in_payload) begin
      issue_from_header = '1;
    end else if (beat_q == header_beats) begin
      issue_from_header = 16'h0003;
    end else begin
      issue_from_header = '0;
    end
  end

  assign length_end = length_q[3:0] - 4'd1;
  assign issue_keep = issue_last ? 16'hFFFF >> (4'd15 - length_end) : '1;
  assign issue_user = start ? {2'd0, frame_split & next_last, frame_split, next_length[LEN_BITS-1:0]}
                            : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else if (issue) begin
      stage_valid_q <= 1'b1;
    end else if (stage_move) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_header_q      <= header_beat;
      stage_from_header_q <= issue_from_header;
      stage_upper_q       <= 16'hFFFF << shift_q;
      stage_keep_q        <= issue_keep;
      stage_last_q        <= issue_last;
      stage_user_q        <= issue_user;
      stage_frame_end_q   <= issue_last & last_q;
      stage_frag_end_q    <= issue_last & split_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output port and skid register
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] merged;
  logic                 out_valid_q;
  logic [DATA_BITS-1:0] out_data_q;
  logic [KEEP_BITS-1:0] out_keep_q;
  logic                 out_last_q;
  logic [USER_BITS-1:0] out_user_q;
  logic                 out_frame_end_q;
  logic                 out_frag_end_q;
  logic [DATA_BITS-1:0] skid_data_q;
  logic [KEEP_BITS-1:0] skid_keep_q;
  logic                 skid_last_q;
  logic [USER_BITS-1:0] skid_user_q;
  logic                 skid_frame_end_q;
  logic                 skid_frag_end_q;
  logic                 out_free;
  logic                 out_load;
  logic                 out_fire;

  always_comb begin
    for (int lane = 0; lane < KEEP_BITS; lane++) begin
      if (stage_from_header_q[lane]) begin
        merged[8*lane +: 8] = stage_header_q[8*lane +: 8];
      end else if (stage_upper_q[lane]) begin
        merged[8*lane +: 8] = packer_q[8*lane +: 8];
      end else begin
        merged[8*lane +: 8] = packer_prev_q[8*lane +: 8];
      end
    end
  end

  assign out_free = ~out_valid_q | encap_out_tready;
  assign out_load = out_free & (skid_valid_q | stage_move);
  assign out_fire = out_valid_q & encap_out_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q | stage_move;
      skid_valid_q <= 1'b0;
    end else if (stage_move) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q      <= skid_valid_q ? skid_data_q      : merged;
      out_keep_q      <= skid_valid_q ? skid_keep_q      : stage_keep_q;
      out_user_q      <= skid_valid_q ? skid_user_q      : stage_user_q;
      out_frame_end_q <= skid_valid_q ? skid_frame_end_q : stage_frame_end_q;
      out_frag_end_q  <= skid_valid_q ? skid_frag_end_q  : stage_frag_end_q;
    end
  end

  // tlast is a control output, so it is reset like tvalid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= skid_valid_q ? skid_last_q : stage_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & stage_move) begin
      skid_data_q      <= merged;
      skid_keep_q      <= stage_keep_q;
      skid_last_q      <= stage_last_q;
      skid_user_q      <= stage_user_q;
      skid_frame_end_q <= stage_frame_end_q;
      skid_frag_end_q  <= stage_frag_end_q;
    end
  end

  assign encap_out_tdata  = out_data_q;
  assign encap_out_tkeep  = out_keep_q;
  assign encap_out_tlast  = out_last_q;
  assign encap_out_tuser  = out_user_q;
  assign encap_out_tvalid = out_valid_q;

  // ---------------------------------------------------------------------------
  // Input acceptance
  // ---------------------------------------------------------------------------

  // ahead_q and ahead_step_q together count beats still to issue, and each
  // dropped input beat takes one issue slot. Every input beat adds one and a
  // first beat five more, which bounds the output of any frame short enough
  // to go unfragmented, and steps then brings the frame to its exact count.
  // Ten bits are enough because a first beat is taken only while at most
  // ACCEPT_AHEAD beats wait, and one frame adds at most 115 (1,600 bytes at a
  // 576-byte MTU). pending_q counts first beats whose frame has no count yet.
  logic signed [9:0]  ahead_q;
  logic signed [3:0]  ahead_step_q;
  logic signed [3:0]  ahead_step;
  logic signed [9:0]  steps_short;
  logic               slot_used;
  logic [3:0]         change;
  logic [14:0]        fits;
  logic               room;
  logic [1:0]         frames_q;
  logic [1:0]         frames_next;
  logic               in_frame_q;
  logic               in_frame_next;
  logic signed [2:0]  pending_q;
  logic signed [2:0]  pending_next;
  logic               first_take;
  logic               accept_ok_q;

  assign first_take    = payload_take & payload_first;
  assign slot_used     = issue | drop;
  assign steps_short   = steps_valid ? 10'(signed'(steps)) : 10'sd0;
  assign ahead_step    = (first_take ? 4'sd6 : 4'(payload_take)) - 4'(slot_used);
  assign pending_next  = pending_q + 3'(first_take) - 3'(steps_valid);
  assign frames_next   = frames_q + 2'(first_take) - 2'(frame_pop);
  assign in_frame_next = payload_take ? ~payload_last : in_frame_q;

  // The beats taken and issued in a cycle are decided late, so they reach
  // ahead_q one edge later, and the rule compares ahead_q alone with each
  // limit. change is the beats added in this cycle and the last, plus 2, and
  // fits[change] says the count after this cycle is within ACCEPT_AHEAD.
  // steps is left out of the compare to keep the path short. It counts there
  // one cycle late, which is safe because it is never positive once the
  // frame's last beat is in, and room also requires that last beat.
  assign change = 4'(5'(ahead_step_q) + 5'(ahead_step) + 5'sd2);

  always_comb begin
    for (int m = 0; m < 15; m++) begin
      fits[m] = ahead_q <= ACCEPT_AHEAD + 10'sd2 - 10'(m);
    end
  end

  assign room = (payload_take ? payload_last : ~in_frame_q) & fits[change];

  // The frame count keeps a new frame's lookup result from meeting a full
  // queue when the output is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_q      <= '0;
      ahead_step_q <= '0;
      frames_q     <= '0;
      in_frame_q   <= 1'b0;
      pending_q    <= '0;
      accept_ok_q  <= 1'b1;
    end else begin
      ahead_q      <= ahead_q + 10'(ahead_step_q) + steps_short;
      ahead_step_q <= ahead_step;
      frames_q     <= frames_next;
      in_frame_q   <= in_frame_next;
      pending_q    <= pending_next;
      accept_ok_q  <= room & (frames_next <= 2'd1);
    end
  end

  assign accept_ok     = accept_ok_q;
  assign frame_pending = pending_q != 3'sd0;

  // ---------------------------------------------------------------------------
  // Events and wake
  // ---------------------------------------------------------------------------

  logic frames_out_q;
  logic frags_out_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_out_q <= 1'b0;
      frags_out_q  <= 1'b0;
    end else begin
      frames_out_q <= out_fire & out_frame_end_q;
      frags_out_q  <= out_fire & out_frag_end_q;
    end
  end

  always_comb begin
    events                      = '0;
    events[EV_ENCAP_FRAMES_OUT] = frames_out_q;
    events[EV_ENCAP_FRAGS_OUT]  = frags_out_q;
  end

  assign wake = payload_valid | frame_valid | steps_valid | delay_busy | busy_q | more_q
              | plan_sized_q | plan_cut_q | stage_valid_q | skid_valid_q | out_valid_q
              | frames_out_q | frags_out_q | frame_pending | (ahead_q != 10'sd0)
              | ~accept_ok_q;

endmodule
