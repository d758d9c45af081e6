// =============================================================================
// cte_encap_back_tb.sv : smoke test of the encap header and fragmenter
// =============================================================================

`timescale 1ns / 1ps

module cte_encap_back_tb;
  import cte_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit gates
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic header_wake;
  logic frag_wake;
  logic header_enable_q;
  logic frag_enable_q;
  logic header_clk;
  logic frag_clk;

  always @(posedge clk) begin
    header_enable_q <= rst | header_wake;
    frag_enable_q   <= rst | frag_wake;
  end

  cte_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable_q),
    .test_enable (1'b0),
    .gated_clk   (header_clk)
  );

  cte_clock_gate u_frag_gate (
    .clk         (clk),
    .enable      (frag_enable_q),
    .test_enable (1'b0),
    .gated_clk   (frag_clk)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  cfg_t                 cfg;
  logic [15:0][47:0]    nexthop;
  logic [EVENTS-1:0]    header_events;
  logic [EVENTS-1:0]    frag_events;
  logic                 token_valid = 1'b0;
  encap_token_t         token;
  logic                 payload_valid = 1'b0;
  logic                 payload_ready;
  logic [127:0]         payload_data;
  logic                 payload_last;
  logic                 payload_first;
  logic                 accept_ok;
  logic [127:0]         out_tdata;
  logic [15:0]          out_tkeep;
  logic                 out_tlast;
  logic [15:0]          out_tuser;
  logic                 out_tvalid;
  logic                 out_tready = 1'b1;

  logic        frame_pending;
  logic        frame_valid;
  logic        frame_pop;
  logic        frame_spare;
  logic        frame_hit;
  logic        frame_split;
  logic [47:0] frame_outer_da;
  logic [7:0]  frame_tos;
  logic [31:0] frame_ap_ip;
  logic [15:0] frame_ap_port;
  logic [4:0]  frame_radio_id;
  logic [15:0] frame_id;
  logic [47:0] frame_da;
  logic [47:0] frame_bssid;
  logic [47:0] frame_sa;
  logic [15:0] frame_ethertype;
  logic [17:0] frame_sum;
  logic [12:0] frame_dot11_length;
  logic [13:0] frame_piece;
  logic [12:0] frame_whole_length;
  logic [12:0] frame_first_length;
  logic        steps_valid;
  logic [11:0] steps;

  cte_encap_header u_header (
    .clk                (header_clk),
    .rst                (rst),
    .active             (header_enable_q),
    .wake               (header_wake),
    .cfg                (cfg),
    .nexthop            (nexthop),
    .events             (header_events),
    .token_valid        (token_valid),
    .token              (token),
    .frame_pending      (frame_pending),
    .frame_valid        (frame_valid),
    .frame_pop          (frame_pop),
    .frame_spare        (frame_spare),
    .frame_hit          (frame_hit),
    .frame_split        (frame_split),
    .frame_outer_da     (frame_outer_da),
    .frame_tos          (frame_tos),
    .frame_ap_ip        (frame_ap_ip),
    .frame_ap_port      (frame_ap_port),
    .frame_radio_id     (frame_radio_id),
    .frame_id           (frame_id),
    .frame_da           (frame_da),
    .frame_bssid        (frame_bssid),
    .frame_sa           (frame_sa),
    .frame_ethertype    (frame_ethertype),
    .frame_sum          (frame_sum),
    .frame_dot11_length (frame_dot11_length),
    .frame_piece        (frame_piece),
    .frame_whole_length (frame_whole_length),
    .frame_first_length (frame_first_length),
    .steps_valid        (steps_valid),
    .steps              (steps)
  );

  cte_encap_frag u_frag (
    .clk                (frag_clk),
    .rst                (rst),
    .active             (frag_enable_q),
    .wake               (frag_wake),
    .cfg                (cfg),
    .nexthop            (nexthop),
    .events             (frag_events),
    .payload_valid      (payload_valid),
    .payload_ready      (payload_ready),
    .payload_data       (payload_data),
    .payload_keep       (16'hFFFF),
    .payload_last       (payload_last),
    .payload_first      (payload_first),
    .accept_ok          (accept_ok),
    .frame_pending      (frame_pending),
    .frame_valid        (frame_valid),
    .frame_pop          (frame_pop),
    .frame_spare        (frame_spare),
    .frame_hit          (frame_hit),
    .frame_split        (frame_split),
    .frame_outer_da     (frame_outer_da),
    .frame_tos          (frame_tos),
    .frame_ap_ip        (frame_ap_ip),
    .frame_ap_port      (frame_ap_port),
    .frame_radio_id     (frame_radio_id),
    .frame_id           (frame_id),
    .frame_da           (frame_da),
    .frame_bssid        (frame_bssid),
    .frame_sa           (frame_sa),
    .frame_ethertype    (frame_ethertype),
    .frame_sum          (frame_sum),
    .frame_dot11_length (frame_dot11_length),
    .frame_piece        (frame_piece),
    .frame_whole_length (frame_whole_length),
    .frame_first_length (frame_first_length),
    .steps_valid        (steps_valid),
    .steps              (steps),
    .encap_out_tdata    (out_tdata),
    .encap_out_tkeep    (out_tkeep),
    .encap_out_tlast    (out_tlast),
    .encap_out_tuser    (out_tuser),
    .encap_out_tvalid   (out_tvalid),
    .encap_out_tready   (out_tready)
  );

  // ---------------------------------------------------------------------------
  // Frames and reference packets
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t[$];

  typedef struct {
    bytes_t        data;
    encap_token_t  token;
    int            gap;
    int            accepted;
    bit            check_latency;
  } frame_t;

  typedef struct {
    bytes_t data;
    int     user;
    int     frame;
    bit     first;
  } packet_t;

  frame_t  frames[$];
  packet_t expected[$];
  int      frame_counter  = 0;
  int      packet_counter = 0;
  int      errors         = 0;
  int      worst_latency  = 0;
  int      misses_sent    = 0;
  int      frames_sent    = 0;
  int      frags_sent     = 0;

  function automatic void put16(ref bytes_t q, input int value);
    q.push_back(byte'(value >> 8));
    q.push_back(byte'(value));
  endfunction

  function automatic void put48(ref bytes_t q, input logic [47:0] value);
    for (int i = 5; i >= 0; i--) begin
      q.push_back(value[8*i +: 8]);
    end
  endfunction

  function automatic int ones_sum(input bytes_t q);
    int sum = 0;
    for (int i = 0; i < q.size(); i += 2) begin
      sum += {q[i], q[i+1]};
    end
    while (sum > 'hFFFF) begin
      sum = (sum & 'hFFFF) + (sum >> 16);
    end
    return sum;
  endfunction

  // Build the packets of one frame as the specification's encap table gives them
  function automatic void reference(input int index);
    frame_t       frame = frames[index];
    encap_token_t t     = frame.token;
    bytes_t       dot11;
    int           length = frame.data.size();
    int           piece;
    int           offset = 0;
    bit           split;

    if (!t.hit) begin
      return;
    end

    dot11 = {};
    dot11.push_back(8'h08);
    dot11.push_back(8'h02);
    put16(dot11, 0);
    put48(dot11, t.frame.da);
    put48(dot11, t.tunnel.bssid ^ 48'(t.wlan));
    put48(dot11, t.frame.sa);
    dot11.push_back(byte'((frame_counter & 'hFFF) << 4));
    dot11.push_back(byte'((frame_counter & 'hFFF) >> 4));
    dot11.push_back(8'hAA);
    dot11.push_back(8'hAA);
    dot11.push_back(8'h03);
    dot11.push_back(8'h00);
    dot11.push_back(8'h00);
    dot11.push_back(8'h00);
    put16(dot11, t.frame.ethertype);
    for (int i = 14; i < length; i++) begin
      dot11.push_back(frame.data[i]);
    end

    split = 36 + dot11.size() > int'(t.tunnel.mtu);
    piece = split ? 8 * ((int'(t.tunnel.mtu) - 36) / 8) : dot11.size();

    while (offset < dot11.size()) begin
      packet_t packet;
      bytes_t  ip;
      int      size = (dot11.size() - offset < piece) ? dot11.size() - offset : piece;
      bit      last = offset + size == dot11.size();

      packet.data = {};
      put48(packet.data, nexthop[t.tunnel.nexthop]);
      put48(packet.data, cfg.src_mac);
      put16(packet.data, 'h0800);

      ip = {};
      ip.push_back(8'h45);
      ip.push_back({cfg.dscp_map[t.priority_level], 2'd0});
      put16(ip, 36 + size);
      put16(ip, packet_counter & 'hFFFF);
      put16(ip, 'h4000);
      ip.push_back(cfg.ttl);
      ip.push_back(8'd17);
      put16(ip, 0);
      put16(ip, cfg.src_ip[31:16]);
      put16(ip, cfg.src_ip[15:0]);
      put16(ip, t.tunnel.ap_ip[31:16]);
      put16(ip, t.tunnel.ap_ip[15:0]);
      begin
        int checksum = ~ones_sum(ip) & 'hFFFF;
        ip[10] = byte'(checksum >> 8);
        ip[11] = byte'(checksum);
      end
      packet.data = {packet.data, ip};

      put16(packet.data, cfg.udp_port);
      put16(packet.data, t.tunnel.ap_port);
      put16(packet.data, 16 + size);
      put16(packet.data, 0);
      packet.data.push_back(8'h00);
      begin
        logic [23:0] word = {5'd2, t.tunnel.radio_id, 5'd1, 1'b1, split, split & last, 6'd0};
        packet.data.push_back(word[23:16]);
        packet.data.push_back(word[15:8]);
        packet.data.push_back(word[7:0]);
      end
      put16(packet.data, frame_counter & 'hFFFF);
      put16(packet.data, offset);
      for (int i = 0; i < size; i++) begin
        packet.data.push_back(dot11[offset + i]);
      end

      packet.user  = (packet.data.size() & 'hFFF) | (int'(split) << 12) | (int'(split & last) << 13);
      packet.frame = index;
      packet.first = offset == 0;
      expected.push_back(packet);
      packet_counter++;
      offset += size;
    end
    frame_counter++;
  endfunction

  function automatic encap_token_t make_token(input bytes_t data, input bit hit, input int mtu);
    encap_token_t t;
    t                  = '0;
    t.hit              = hit;
    t.priority_level   = 3'($urandom);
    t.wlan             = 4'($urandom);
    t.tunnel.ap_ip     = $urandom;
    t.tunnel.ap_port   = 16'($urandom);
    t.tunnel.mtu       = 14'(mtu);
    t.tunnel.bssid     = {$urandom, $urandom};
    t.tunnel.nexthop   = 4'($urandom);
    t.tunnel.radio_id  = 5'($urandom);
    t.frame.length     = 12'(data.size());
    t.frame.da         = {data[0], data[1], data[2], data[3], data[4], data[5]};
    t.frame.sa         = {data[6], data[7], data[8], data[9], data[10], data[11]};
    t.frame.ethertype  = {data[12], data[13]};
    return t;
  endfunction

  function automatic void add_frame(input int length, input bit hit, input int mtu, input int gap,
                                    input bit check_latency);
    frame_t frame;
    frame.data = {};
    for (int i = 0; i < length; i++) begin
      frame.data.push_back(byte'($urandom));
    end
    frame.token         = make_token(frame.data, hit, mtu);
    frame.gap           = gap;
    frame.accepted      = -1;
    frame.check_latency = check_latency && hit;
    frames.push_back(frame);
    reference(frames.size() - 1);
  endfunction

  // A frame whose IPv4 header sum, as the fragmenter forms it, ends in 0xFFFF
  // with a carry above, so the checksum needs the end-around carry.
  function automatic void add_carry_frame(input int length);
    frame_t frame;
    int     raw;
    int     base;
    frame.data = {};
    for (int i = 0; i < length; i++) begin
      frame.data.push_back(byte'($urandom));
    end
    frame.token                 = make_token(frame.data, 1'b1, 9000);
    frame.token.priority_level  = 3'd0;
    frame.token.tunnel.ap_ip    = 32'hFFFF_0000;
    raw  = 'h18502 + (int'(cfg.dscp_map[0]) << 2) + (int'(cfg.ttl) << 8) + int'(cfg.src_ip[31:16]) +
           int'(cfg.src_ip[15:0]);
    raw  = (raw & 'hFFFF) + (raw >> 16);
    raw  = (raw & 'hFFFF) + (raw >> 16);
    base = raw + 'hFFFF + (length + 68) + (packet_counter & 'hFFFF);
    frame.token.tunnel.ap_ip[15:0] = 16'((base | 'hFFFF) - base);
    frame.gap           = 20;
    frame.accepted      = -1;
    frame.check_latency = 1'b1;
    frames.push_back(frame);
    reference(frames.size() - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress model
  // ---------------------------------------------------------------------------

  // The port side offers the frames in order. A first beat is taken only
  // while accept_ok is 1, and the beats pass through a two-entry skid to
  // payload_*, one cycle after acceptance at the earliest.
  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           first;
  } beat_t;

  typedef struct {
    int edge_number;
    int frame;
  } due_t;

  beat_t  skid[$];
  due_t   tokens[$];
  int     offer_frame = 0;
  int     offer_beat  = 0;
  int     offer_gap   = 0;
  bit     port_valid  = 1'b0;
  bit     port_ready  = 1'b0;
  int     pressure    = 0;
  bit     sampled_payload_ready;
  bit     sampled_out_valid;
  logic [127:0] sampled_out_data;
  logic [15:0]  sampled_out_keep;
  bit     sampled_out_last;
  logic [15:0]  sampled_out_user;
  bytes_t received;
  int     received_user;
  int     received_edge;
  int     beats_out   = 0;

  function automatic beat_t frame_beat(input int index, input int number);
    beat_t beat;
    int    length = frames[index].data.size();
    beat.data  = '0;
    for (int lane = 0; lane < 16; lane++) begin
      if (16 * number + lane < length) begin
        beat.data[8*lane +: 8] = frames[index].data[16 * number + lane];
      end
    end
    beat.first = number == 0;
    beat.last  = 16 * (number + 1) >= length;
    return beat;
  endfunction

  task automatic check_packet();
    packet_t packet;
    if (expected.size() == 0) begin
      $error("unexpected packet of %0d bytes", received.size());
      errors++;
      return;
    end
    packet = expected.pop_front();
    if (received != packet.data || received_user != packet.user) begin
      $error("frame %0d: packet mismatch, %0d bytes and user %h, expected %0d bytes and user %h",
             packet.frame, received.size(), received_user, packet.data.size(), packet.user);
      for (int i = 0; i < packet.data.size() && i < received.size(); i++) begin
        if (received[i] != packet.data[i]) begin
          $display("  first difference at byte %0d: %h, expected %h", i, received[i], packet.data[i]);
          break;
        end
      end
      errors++;
    end
    if (packet.first && frames[packet.frame].check_latency) begin
      int latency = received_edge - frames[packet.frame].accepted;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > 11) begin
        $error("frame %0d: first beat after %0d cycles", packet.frame, latency);
        errors++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst) begin
      skid   = {};
      tokens = {};
    end else begin
      // transfers on the edge just passed
      if (out_tready && sampled_out_valid) begin
        beats_out++;
        if (received.size() == 0) begin
          received_user = sampled_out_user;
          received_edge = cycle;
        end else if (sampled_out_user != 0) begin
          $error("tuser %h on a later beat", sampled_out_user);
          errors++;
        end
        for (int lane = 0; lane < 16; lane++) begin
          if (sampled_out_keep[lane]) begin
            received.push_back(sampled_out_data[8*lane +: 8]);
          end
        end
        if (sampled_out_last) begin
          check_packet();
          received = {};
        end
      end
      if (payload_valid && sampled_payload_ready) begin
        void'(skid.pop_front());
      end
      if (port_valid && port_ready) begin
        beat_t beat;
        beat = frame_beat(offer_frame, offer_beat);
        skid.push_back(beat);
        if (beat.first) begin
          frames[offer_frame].accepted = cycle;
          tokens.push_back('{cycle + 4, offer_frame});
        end
        if (beat.last) begin
          offer_frame++;
          offer_beat = 0;
          offer_gap  = 0;
        end else begin
          offer_beat++;
        end
      end

      // token registered four edges after the first beat
      token_valid = 1'b0;
      if (tokens.size() != 0 && tokens[0].edge_number == cycle) begin
        token_valid = 1'b1;
        token       = frames[tokens[0].frame].token;
        void'(tokens.pop_front());
      end

      payload_valid = skid.size() != 0;
      if (payload_valid) begin
        payload_data  = skid[0].data;
        payload_last  = skid[0].last;
        payload_first = skid[0].first;
      end

      port_valid = 1'b0;
      if (offer_frame < frames.size()) begin
        if (offer_beat == 0 && offer_gap < frames[offer_frame].gap) begin
          offer_gap++;
        end else begin
          port_valid = 1'b1;
        end
      end
      port_ready = skid.size() < 2 && (offer_beat != 0 || accept_ok);

      out_tready = pressure == 0 || ($urandom % 100) >= pressure;
    end

    sampled_payload_ready = payload_ready;
    sampled_out_valid     = out_tvalid;
    sampled_out_data      = out_tdata;
    sampled_out_keep      = out_tkeep;
    sampled_out_last      = out_tlast;
    sampled_out_user      = out_tuser;
  end

  // counter events
  always @(posedge clk) begin
    if (!rst) begin
      misses_sent <= misses_sent + int'(header_events[EV_ENCAP_MISS]);
      frames_sent <= frames_sent + int'(frag_events[EV_ENCAP_FRAMES_OUT]);
      frags_sent  <= frags_sent + int'(frag_events[EV_ENCAP_FRAGS_OUT]);
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic run_until_idle(input int limit);
    int start = cycle;
    while ((offer_frame < frames.size() || expected.size() != 0 || received.size() != 0)
           && cycle - start < limit) begin
      @(posedge clk);
    end
    if (offer_frame < frames.size() || expected.size() != 0) begin
      $error("time-out with %0d frames to offer and %0d packets expected",
             frames.size() - offer_frame, expected.size());
      errors++;
    end
    repeat (20) @(posedge clk);
  endtask

  int expect_frames = 0;
  int expect_frags  = 0;
  int expect_misses = 0;

  task automatic count_expected();
    expect_frames = 0;
    expect_frags  = 0;
    expect_misses = 0;
    foreach (frames[i]) begin
      if (!frames[i].token.hit) begin
        expect_misses++;
      end
    end
    foreach (frames[i]) begin
      if (frames[i].token.hit) begin
        expect_frames++;
      end
    end
  endtask

  initial begin
    int start_beats;
    int start_cycle;
    int throughput;
    int expect_fragments;
    int width;
    int piece;

    cfg          = '0;
    cfg.encap_en = 1'b1;
    cfg.src_mac  = 48'h02_00_5E_10_20_30;
    cfg.src_ip   = 32'h0A_00_00_01;
    cfg.udp_port = 16'h147F;
    cfg.ttl      = 8'd64;
    cfg.dscp_map = {6'd21, 6'd1, 6'd63, 6'd34, 6'd26, 6'd18, 6'd10, 6'd46};
    for (int i = 0; i < 16; i++) begin
      nexthop[i] = {16'h0200, $urandom};
    end

    repeat (8) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    // unfragmented frames after idle
    add_frame(60, 1, 9000, 30, 1);
    add_frame(64, 1, 9000, 30, 1);
    add_frame(100, 1, 9000, 30, 1);
    add_frame(1518, 1, 9000, 30, 1);
    add_carry_frame(200);
    run_until_idle(2000);
    $display("idle frames: worst latency %0d cycles", worst_latency);

    // fragmented frames and a miss
    add_frame(1518, 1, 576, 10, 0);
    add_frame(1518, 1, 1500, 10, 0);
    add_frame(100, 0, 9000, 10, 0);
    add_frame(600, 1, 576, 0, 0);
    add_frame(64, 1, 9000, 0, 1);
    add_frame(1518, 0, 576, 0, 0);
    add_frame(64, 1, 9000, 0, 1);
    run_until_idle(3000);

    // back-pressure on encap_out
    pressure = 40;
    for (int i = 0; i < 12; i++) begin
      add_frame(60 + $urandom % 1500, ($urandom % 5) != 0, ($urandom % 2) ? 576 : 1500, 0, 0);
    end
    run_until_idle(20000);
    pressure = 0;

    // back-to-back unfragmented frames
    worst_latency = 0;
    for (int i = 0; i < 24; i++) begin
      add_frame(64, 1, 9000, 0, 1);
    end
    for (int i = 0; i < 6; i++) begin
      add_frame(1518, 1, 9000, 0, 1);
    end
    for (int i = 0; i < 12; i++) begin
      add_frame((i % 2) ? 64 : 1518, 1, 9000, 0, 1);
    end
    run_until_idle(10000);
    $display("FIGURE encap_latency_cycles %0d", worst_latency);

    // every frame fragmented, input offered every cycle
    for (int i = 0; i < 24; i++) begin
      add_frame(1518, 1, (i < 12) ? 576 : 1500, 0, 0);
    end
    repeat (300) @(posedge clk);
    start_beats = beats_out;
    start_cycle = cycle;
    repeat (1000) @(posedge clk);
    throughput = beats_out - start_beats;
    $display("FIGURE encap_beats_per_kcycle %0d (cycles %0d to %0d)", throughput, start_cycle, cycle);
    run_until_idle(10000);

    count_expected();
    expect_fragments = 0;
    foreach (frames[i]) begin
      if (frames[i].token.hit) begin
        width = frames[i].data.size() + 18;
        if (36 + width > int'(frames[i].token.tunnel.mtu)) begin
          piece = 8 * ((int'(frames[i].token.tunnel.mtu) - 36) / 8);
          expect_fragments += (width + piece - 1) / piece;
        end
      end
    end
    if (frames_sent != expect_frames || frags_sent != expect_fragments || misses_sent != expect_misses) begin
      $error("events: %0d frames, %0d fragments, %0d misses; expected %0d, %0d, %0d",
             frames_sent, frags_sent, misses_sent, expect_frames, expect_fragments, expect_misses);
      errors++;
    end
    if (throughput < 990) begin
      $error("throughput %0d beats per 1,000 cycles, below 990", throughput);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS: %0d frames, %0d packets", frames.size(), packet_counter);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
