// =============================================================================
// cte_decap_ingress_tb.sv : smoke test of the decap ingress
// =============================================================================

`timescale 1ns / 1ps

module cte_decap_ingress_tb;
  import cte_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit clock gate
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable_q = 1'b1;
  logic enable_latch = 1'b1;
  logic gated_clk;
  logic wake;

  always #0.5 clk = ~clk;

  always @(posedge clk) enable_q <= rst | wake;
  always @(negedge clk) enable_latch <= enable_q;
  assign gated_clk = clk & enable_latch;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  cfg_t                 cfg;
  logic                 drain = 1'b0;
  logic                 closed;
  logic [DATA_BITS-1:0] in_data = '0;
  logic [KEEP_BITS-1:0] in_keep = '0;
  logic                 in_last = 1'b0;
  logic [USER_BITS-1:0] in_user = '0;
  logic                 in_valid = 1'b0;
  logic                 in_ready;

  logic                 pass_valid;
  logic                 pass_ready = 1'b0;
  logic [DATA_BITS-1:0] pass_data;
  logic [KEEP_BITS-1:0] pass_keep;
  logic                 pass_last;
  logic                 pass_first;
  decap_meta_t          pass_meta;
  logic                 frag_valid;
  logic                 frag_ready = 1'b0;
  logic [DATA_BITS-1:0] frag_data;
  logic [KEEP_BITS-1:0] frag_keep;
  logic                 frag_last;
  logic                 frag_first;
  decap_meta_t          frag_meta;
  logic                 pass_open = 1'b1;
  logic                 whole_pending = 1'b0;
  logic                 whole_room = 1'b1;
  logic [7:0]           free_blocks = 8'd128;
  logic [EVENTS-1:0]    events;
  logic                 frag_soon;
  logic                 pass_soon;

  cte_decap_ingress dut (
    .clk             (gated_clk),
    .rst             (rst),
    .active          (enable_q),
    .wake            (wake),
    .cfg             (cfg),
    .drain           (drain),
    .closed          (closed),
    .decap_in_tdata  (in_data),
    .decap_in_tkeep  (in_keep),
    .decap_in_tlast  (in_last),
    .decap_in_tuser  (in_user),
    .decap_in_tvalid (in_valid),
    .decap_in_tready (in_ready),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_data       (pass_data),
    .pass_keep       (pass_keep),
    .pass_last       (pass_last),
    .pass_first      (pass_first),
    .pass_meta       (pass_meta),
    .frag_valid      (frag_valid),
    .frag_ready      (frag_ready),
    .frag_data       (frag_data),
    .frag_keep       (frag_keep),
    .frag_last       (frag_last),
    .frag_first      (frag_first),
    .frag_meta       (frag_meta),
    .frag_soon       (frag_soon),
    .pass_soon       (pass_soon),
    .pass_open       (pass_open),
    .whole_pending   (whole_pending),
    .whole_room      (whole_room),
    .free_blocks     (free_blocks),
    .events          (events)
  );

  // ---------------------------------------------------------------------------
  // Packet builder
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t[$];

  localparam int UDP_PORT = 16'h147F;

  // corruption codes
  localparam int GOOD          = 0;
  localparam int BAD_ETHERTYPE = 1;
  localparam int BAD_VERSION   = 2;
  localparam int BAD_IHL       = 3;
  localparam int BAD_CHECKSUM  = 4;
  localparam int BAD_PROTOCOL  = 5;
  localparam int BAD_MF        = 6;
  localparam int BAD_OFFSET    = 7;
  localparam int BAD_TOTAL     = 8;
  localparam int BAD_PORT      = 9;
  localparam int BAD_PREAMBLE  = 10;
  localparam int BAD_HLEN      = 11;
  localparam int BAD_WBID      = 12;
  localparam int BAD_T         = 13;
  localparam int BAD_EMPTY     = 14;
  localparam int BAD_RUNT      = 15;
  localparam int CASES         = 16;

  bytes_t      sent_frames[$];
  bytes_t      expect_pass[$];
  bytes_t      expect_frag[$];
  decap_meta_t expect_pass_meta[$];
  decap_meta_t expect_frag_meta[$];
  int          expect_malformed = 0;
  int          packets_built = 0;

  function automatic void ip_checksum(ref bytes_t p, input int ihl);
    int sum;
    p[24] = 0;
    p[25] = 0;
    sum = 0;
    for (int i = 0; i < 2 * ihl; i++) begin
      sum += {p[14 + 2*i], p[15 + 2*i]};
    end
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    sum = ~sum & 16'hFFFF;
    p[24] = sum[15:8];
    p[25] = sum[7:0];
  endfunction

  function automatic void build(input int ihl, input int hlen, input int payload_bytes,
                                input int pad, input bit frag, input bit last_frag,
                                input int corrupt);
    bytes_t      p;
    bytes_t      payload;
    decap_meta_t meta;
    int          total;
    int          udp;
    int          capwap;
    int          fragment_id;
    int          offset8;
    int          source_port;
    int          source_ip;
    int          word0;

    if (corrupt == BAD_EMPTY) payload_bytes = 0;
    fragment_id = $urandom & 16'hFFFF;
    offset8     = frag ? ($urandom % 512) : 0;
    source_port = $urandom & 16'hFFFF;
    source_ip   = $urandom;
    total       = 4*ihl + 8 + 4*hlen + payload_bytes;
    udp         = 14 + 4*ihl;
    capwap      = udp + 8;

    for (int i = 0; i < 12; i++) p.push_back(8'($urandom));
    p.push_back(8'h08);
    p.push_back(8'h00);
    p.push_back(8'(8'h40 | ihl));
    p.push_back(8'h00);
    p.push_back(8'(total >> 8));
    p.push_back(8'(total));
    p.push_back(8'($urandom));
    p.push_back(8'($urandom));
    p.push_back(8'h40);
    p.push_back(8'h00);
    p.push_back(8'd64);
    p.push_back(8'd17);
    p.push_back(8'h00);
    p.push_back(8'h00);
    for (int i = 3; i >= 0; i--) p.push_back(8'(source_ip >> (8*i)));
    for (int i = 0; i < 4 + 4*(ihl-5); i++) p.push_back(8'($urandom));
    p.push_back(8'(source_port >> 8));
    p.push_back(8'(source_port));
    p.push_back(8'(UDP_PORT >> 8));
    p.push_back(8'(UDP_PORT));
    p.push_back(8'((total - 4*ihl) >> 8));
    p.push_back(8'(total - 4*ihl));
    p.push_back(8'h00);
    p.push_back(8'h00);
    word0 = (hlen << 19) | (1 << 14) | (1 << 9) | (1 << 8) | (int'(frag) << 7) | (int'(last_frag) << 6);
    p.push_back(8'h00);
    p.push_back(8'(word0 >> 16));
    p.push_back(8'(word0 >> 8));
    p.push_back(8'(word0));
    p.push_back(8'(fragment_id >> 8));
    p.push_back(8'(fragment_id));
    p.push_back(8'(offset8 >> 5));
    p.push_back(8'(offset8 << 3));
    for (int i = 0; i < 4*hlen - 8; i++) p.push_back(8'($urandom));
    for (int i = 0; i < payload_bytes; i++) begin
      payload.push_back(8'($urandom));
      p.push_back(payload[i]);
    end
    for (int i = 0; i < pad; i++) p.push_back(8'($urandom));

    case (corrupt)
      BAD_ETHERTYPE: p[12] = 8'h86;
      BAD_VERSION:   p[14] = 8'(8'h60 | ihl);
      BAD_IHL:       p[14] = 8'h44;
      BAD_PROTOCOL:  p[23] = 8'd6;
      BAD_MF:        p[20] = 8'h20;
      BAD_OFFSET:    p[21] = 8'h01;
      BAD_TOTAL:     begin
        p[16] = 8'((p.size() - 13) >> 8);
        p[17] = 8'(p.size() - 13);
      end
      BAD_PORT:      p[udp + 3] = 8'h80;
      BAD_PREAMBLE:  p[capwap] = 8'h10;
      BAD_HLEN:      p[capwap + 1] = 8'(p[capwap + 1] & 8'h07 | 8'h08);
      BAD_WBID:      p[capwap + 2] = 8'(p[capwap + 2] ^ 8'h06);
      BAD_T:         p[capwap + 2] = 8'(p[capwap + 2] & 8'hFE);
      default: ;
    endcase
    ip_checksum(p, (corrupt == BAD_IHL) ? 5 : ihl);
    if (corrupt == BAD_CHECKSUM) p[25] = p[25] ^ 8'h01;
    if (corrupt == BAD_RUNT) begin
      while (p.size() > 40) void'(p.pop_back());
    end

    sent_frames.push_back(p);
    packets_built++;

    if (corrupt != GOOD) begin
      expect_malformed++;
    end else begin
      meta.frag      = frag;
      meta.last_frag = last_frag;
      meta.offset8   = 13'(offset8);
      meta.frag_id   = 16'(fragment_id);
      meta.src_port  = 16'(source_port);
      meta.src_ip    = 32'(source_ip);
      meta.length    = 12'(payload_bytes);
      if (frag) begin
        expect_frag.push_back(payload);
        expect_frag_meta.push_back(meta);
      end else begin
        expect_pass.push_back(payload);
        expect_pass_meta.push_back(meta);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Source
  // ---------------------------------------------------------------------------

  int  gap_percent = 0;
  bit  source_idle = 1'b1;
  int  beats_accepted = 0;
  int  cycles_stalled = 0;

  initial begin : source
    bytes_t p;
    int     beat;
    int     beats;
    forever begin
      @(negedge clk);
      if (sent_frames.size() == 0) begin
        source_idle = 1'b1;
        continue;
      end
      source_idle = 1'b0;
      p = sent_frames.pop_front();
      beats = (p.size() + 15) / 16;
      beat = 0;
      while (beat < beats) begin
        if (gap_percent != 0 && ($urandom % 100) < gap_percent) begin
          in_valid = 1'b0;
          @(negedge clk);
          continue;
        end
        in_valid = 1'b1;
        in_last  = beat == beats - 1;
        in_user  = (beat == 0) ? 16'(p.size()) : 16'd0;
        for (int i = 0; i < 16; i++) begin
          in_data[8*i +: 8] = (16*beat + i < p.size()) ? p[16*beat + i] : 8'h00;
          in_keep[i]        = 16*beat + i < p.size();
        end
        @(posedge clk);
        if (in_valid && in_ready) begin
          beat++;
          beats_accepted++;
        end else begin
          cycles_stalled++;
        end
        @(negedge clk);
        in_valid = 1'b0;
        if (beat < beats) continue;
        if (sent_frames.size() == 0) break;
        p = sent_frames.pop_front();
        beats = (p.size() + 15) / 16;
        beat = 0;
      end
      in_valid = 1'b0;
      in_last  = 1'b0;
      source_idle = sent_frames.size() == 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sinks and checker
  // ---------------------------------------------------------------------------

  int          ready_percent = 100;
  int          errors = 0;
  int          pass_frames = 0;
  int          frag_frames = 0;
  int          stored_frames = 0;
  int          malformed_seen = 0;
  int          frames_in_seen = 0;
  bytes_t      pass_current;
  bytes_t      frag_current;
  decap_meta_t pass_current_meta;
  decap_meta_t frag_current_meta;

  always @(negedge clk) begin
    pass_ready <= ($urandom % 100) < ready_percent;
    frag_ready <= ($urandom % 100) < ready_percent;
    malformed_seen <= malformed_seen + int'(events[EV_DECAP_MALFORMED]);
    frames_in_seen <= frames_in_seen + int'(events[EV_DECAP_FRAMES_IN]);
  end

  task automatic check_frame(input string name, input bytes_t got, input decap_meta_t got_meta,
                             ref bytes_t expect_queue[$], ref decap_meta_t meta_queue[$]);
    bytes_t      want;
    decap_meta_t want_meta;
    if (expect_queue.size() == 0) begin
      $display("ERROR %s: unexpected frame of %0d bytes", name, got.size());
      errors++;
      return;
    end
    want      = expect_queue.pop_front();
    want_meta = meta_queue.pop_front();
    if (got != want) begin
      $display("ERROR %s: payload mismatch, %0d bytes received, %0d expected", name, got.size(), want.size());
      errors++;
    end
    if (got_meta != want_meta) begin
      $display("ERROR %s: meta %h, expected %h", name, got_meta, want_meta);
      errors++;
    end
  endtask

  // Whole frames leave on either output, one frame at a time, so a single
  // queue in arrival order serves both.
  always @(posedge clk) begin
    if (!rst && pass_valid && pass_ready) begin
      if (pass_first) pass_current_meta = pass_meta;
      for (int i = 0; i < 16; i++) if (pass_keep[i]) pass_current.push_back(pass_data[8*i +: 8]);
      if (pass_last) begin
        check_frame("pass", pass_current, pass_current_meta, expect_pass, expect_pass_meta);
        pass_current.delete();
        pass_frames++;
      end
    end
    if (!rst && frag_valid && frag_ready) begin
      if (frag_first) frag_current_meta = frag_meta;
      for (int i = 0; i < 16; i++) if (frag_keep[i]) frag_current.push_back(frag_data[8*i +: 8]);
      if (frag_last) begin
        if (frag_current_meta.frag) begin
          check_frame("frag", frag_current, frag_current_meta, expect_frag, expect_frag_meta);
          frag_frames++;
        end else begin
          check_frame("stored", frag_current, frag_current_meta, expect_pass, expect_pass_meta);
          stored_frames++;
        end
        frag_current.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Route flags and route checks
  // ---------------------------------------------------------------------------

  // The bench plays the reassembly and conversion units: a stored whole
  // frame stays pending until a random cycle after its last beat, in order.
  // The route of a first beat taken on edge E was chosen on edge E-1 from the
  // flags before it.
  bit         random_flags = 1'b0;
  int         release_percent = 8;
  int         stored_outstanding = 0;
  int         stored_written = 0;
  int         waited_cycles = 0;
  int         withdrawn_straight = 0;
  int         withdrawn_stored = 0;
  bit         straight_offered = 1'b0;
  bit         stored_offered = 1'b0;
  bit         was_open;
  bit         was_pending;
  bit         was_room;
  logic [7:0] was_free;

  function automatic int blocks_of(input int length);
    return (length + 255) / 256;
  endfunction

  always @(posedge clk) begin
    if (!rst && pass_valid && pass_ready && pass_first) begin
      if (!was_open || was_pending || stored_outstanding != 0) begin
        $display("ERROR whole frame sent straight with pass_open %0b, pending %0b, %0d stored ahead",
                 was_open, was_pending, stored_outstanding);
        errors++;
      end
    end
    if (!rst && frag_valid && frag_ready && frag_first && !frag_meta.frag) begin
      if (!was_room || int'(was_free) < blocks_of(int'(frag_meta.length)) + WHOLE_BLOCK_MARGIN) begin
        $display("ERROR whole frame of %0d bytes stored with room %0b and %0d free blocks",
                 frag_meta.length, was_room, was_free);
        errors++;
      end
      stored_outstanding++;
    end
    if (!rst && frag_valid && frag_ready && frag_last && !frag_meta.frag) begin
      stored_written++;
    end
    if (!rst && pass_valid && pass_first && frag_valid) begin
      $display("ERROR frame offered on both outputs");
      errors++;
    end
    if (!rst && pass_valid && pass_meta.frag) begin
      $display("ERROR fragment offered on the pass output");
      errors++;
    end
    waited_cycles += int'(!rst && dut.main_valid_q && !pass_valid && !frag_valid);
    if (!rst && straight_offered && frag_valid && frag_first) withdrawn_straight++;
    if (!rst && stored_offered && pass_valid && pass_first) withdrawn_stored++;
    straight_offered = pass_valid && pass_first && !pass_ready;
    stored_offered   = frag_valid && frag_first && !frag_meta.frag && !frag_ready;
    was_open    = pass_open;
    was_pending = whole_pending;
    was_room    = whole_room;
    was_free    = free_blocks;
  end

  always @(negedge clk) begin
    if (stored_written != 0 && ($urandom % 100) < release_percent) begin
      stored_written--;
      stored_outstanding--;
    end
    whole_pending <= stored_outstanding != 0;
    if (random_flags) begin
      if ($urandom % 100 < 20) pass_open <= $urandom % 2;
      if ($urandom % 100 < 10) whole_room <= $urandom % 4 != 0;
      if ($urandom % 100 < 10) free_blocks <= 8'($urandom % (($urandom % 2) ? 129 : 16));
    end
  end

  // ---------------------------------------------------------------------------
  // Closed-gate check
  // ---------------------------------------------------------------------------

  // In a cycle whose closing edge the gate does not pass, no register of the
  // unit may be due to change. Input levels (tvalid, DECAP_EN, drain) are
  // taken at the next open edge and are left out.
  int closed_cycles = 0;
  int closed_errors = 0;

  always @(posedge clk) begin
    if (!rst && !enable_q) begin
      closed_cycles++;
      if ((dut.fifo_count_q != '0) || dut.scan_valid_q || dut.sum_valid_q || dut.check1_valid_q
          || dut.check2_valid_q || dut.hold_valid_q || dut.flush_pending_q || dut.main_valid_q
          || dut.skid_valid_q || dut.frames_in_q || dut.malformed_q || dut.push || dut.pop) begin
        closed_errors++;
        if (closed_errors <= 5) begin
          $display("ERROR %0t: gate closed with buffer %0d, stages %b%b%b%b, hold %b, flush %b, main %b, skid %b, events %b%b",
                   $time, dut.fifo_count_q, dut.scan_valid_q, dut.sum_valid_q, dut.check1_valid_q,
                   dut.check2_valid_q, dut.hold_valid_q, dut.flush_pending_q, dut.main_valid_q,
                   dut.skid_valid_q, dut.frames_in_q, dut.malformed_q);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic wait_drained();
    int guard = 0;
    while ((!source_idle || expect_pass.size() != 0 || expect_frag.size() != 0) && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    repeat (40) @(negedge clk);
    if (guard >= 200000) begin
      $display("ERROR timeout with %0d pass and %0d frag frames outstanding", expect_pass.size(), expect_frag.size());
      errors++;
    end
  endtask

  int ihl_list[4]  = '{5, 6, 9, 15};
  int hlen_list[4] = '{2, 4, 3, 31};
  int size_list[8] = '{1, 15, 16, 17, 31, 100, 333, 1400};
  int start_cycle;
  int start_beats;
  int throughput_beats;
  int throughput_cycles;

  initial begin
    cfg          = '0;
    cfg.decap_en = 1'b1;
    cfg.udp_port = 16'(UDP_PORT);
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // well-formed packets, both outputs, padding
    foreach (ihl_list[i]) begin
      foreach (hlen_list[j]) begin
        foreach (size_list[k]) begin
          build(ihl_list[i], hlen_list[j], size_list[k], (size_list[k] < 20) ? 30 : k % 3,
                (k % 2) == 1, (k % 4) == 3, GOOD);
        end
      end
    end
    wait_drained();
    $display("phase well-formed: %0d pass, %0d frag frames", pass_frames, frag_frames);

    // every malformed case between good packets
    for (int c = 1; c < CASES; c++) begin
      build(5 + c % 3, 2 + c % 2, 40 + c, 0, 1'b0, 1'b0, c);
      build(6, 2, 20 + c, 0, (c % 2) == 1, 1'b1, GOOD);
    end
    wait_drained();
    $display("phase malformed: %0d malformed events, %0d expected", malformed_seen, expect_malformed);

    // random gaps and back-pressure
    gap_percent   = 30;
    ready_percent = 60;
    for (int n = 0; n < 200; n++) begin
      build(5 + $urandom % 11, 2 + $urandom % 30, 1 + $urandom % 700, $urandom % 20,
            $urandom % 2, $urandom % 2, ($urandom % 5 == 0) ? 1 + $urandom % (CASES - 1) : GOOD);
    end
    wait_drained();

    // whole frames straight, stored or waiting, under random flags
    random_flags = 1'b1;
    gap_percent   = 10;
    ready_percent = 80;
    for (int n = 0; n < 300; n++) begin
      build(5 + $urandom % 3, 2 + $urandom % 3, 1 + $urandom % 2000, $urandom % 8,
            $urandom % 3 == 0, $urandom % 2, GOOD);
    end
    wait_drained();

    // one-beat whole frames back to back, so that the next route is chosen
    // on the edge that sends the previous frame to the buffer
    release_percent = 60;
    for (int n = 0; n < 300; n++) begin
      build(5, 2, 1 + $urandom % 16, 0, 1'b0, 1'b0, GOOD);
    end
    wait_drained();
    release_percent = 8;
    random_flags = 1'b0;
    pass_open   = 1'b1;
    whole_room  = 1'b1;
    free_blocks = 8'd128;
    repeat (200) @(negedge clk);
    $display("phase route: %0d pass, %0d stored, %0d frag frames, %0d cycles waiting",
             pass_frames, stored_frames, frag_frames, waited_cycles);
    if (stored_frames == 0 || waited_cycles == 0) begin
      $display("ERROR no whole frame was stored or made to wait");
      errors++;
    end

    // A first beat offered on one output and not taken may move to the other
    // when the flags change. Every frame must still arrive once and whole.
    $display("phase route: %0d straight offers moved to the buffer, %0d stored offers sent straight",
             withdrawn_straight, withdrawn_stored);
    if (withdrawn_straight == 0 || withdrawn_stored == 0) begin
      $display("ERROR no offer was withdrawn");
      errors++;
    end

    // back-to-back throughput, worst-case headers and short payloads
    gap_percent   = 0;
    ready_percent = 100;
    for (int n = 0; n < 300; n++) begin
      build((n % 2 == 0) ? 15 : 5, (n % 3 == 0) ? 31 : 2, 1 + $urandom % 120, 0,
            $urandom % 2, 1'b0, GOOD);
    end
    @(negedge clk);
    while (!in_valid) @(negedge clk);
    start_cycle = 0;
    start_beats = beats_accepted;
    while (!source_idle) begin
      @(negedge clk);
      start_cycle++;
    end
    throughput_beats  = beats_accepted - start_beats;
    throughput_cycles = start_cycle;
    wait_drained();
    $display("FIGURE ingress_beats_per_kcycle %0d (%0d beats in %0d cycles)",
             1000 * throughput_beats / throughput_cycles, throughput_beats, throughput_cycles);
    if (1000 * throughput_beats / throughput_cycles < 990) begin
      $display("ERROR back-to-back throughput below one beat per cycle");
      errors++;
    end

    // drain closes the input
    drain = 1'b1;
    repeat (10) @(negedge clk);
    if (!closed || in_ready) begin
      $display("ERROR drain: closed %0b ready %0b", closed, in_ready);
      errors++;
    end
    drain = 1'b0;

    if (malformed_seen != expect_malformed) begin
      $display("ERROR %0d malformed events, %0d expected", malformed_seen, expect_malformed);
      errors++;
    end
    if (frames_in_seen != packets_built) begin
      $display("ERROR %0d frames-in events, %0d packets sent", frames_in_seen, packets_built);
      errors++;
    end
    $display("%0d packets, %0d pass, %0d stored, %0d frag, %0d malformed", packets_built, pass_frames,
             stored_frames, frag_frames, malformed_seen);
    $display("closed-gate check: %0d closed cycles, %0d with a change due", closed_cycles, closed_errors);
    if (closed_cycles == 0) begin
      $display("ERROR the unit gate never closed");
      errors++;
    end
    errors += closed_errors;
    if (errors == 0) $display("PASS cte_decap_ingress_tb");
    else $fatal(1, "FAIL cte_decap_ingress_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "cte_decap_ingress_tb time-out");
  end

endmodule
