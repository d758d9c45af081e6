// =============================================================================
// cte_decap_convert_tb.sv : smoke test of the decap conversion
// =============================================================================

`timescale 1ns / 1ps

module cte_decap_convert_tb;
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

  logic                 in_valid [2];
  logic                 in_ready [2];
  logic [DATA_BITS-1:0] in_data [2];
  logic [KEEP_BITS-1:0] in_keep [2];
  logic                 in_last [2];
  logic                 in_first [2];
  decap_meta_t          in_meta [2];

  logic [DATA_BITS-1:0] out_data;
  logic [KEEP_BITS-1:0] out_keep;
  logic                 out_last;
  logic [USER_BITS-1:0] out_user;
  logic                 out_valid;
  logic                 out_ready = 1'b0;
  logic                 pass_open;
  logic [EVENTS-1:0]    events;

  cte_decap_convert dut (
    .clk              (gated_clk),
    .rst              (rst),
    .active           (enable_q),
    .wake             (wake),
    .pass_valid       (in_valid[0]),
    .pass_ready       (in_ready[0]),
    .pass_data        (in_data[0]),
    .pass_keep        (in_keep[0]),
    .pass_last        (in_last[0]),
    .pass_first       (in_first[0]),
    .pass_meta        (in_meta[0]),
    .reasm_valid      (in_valid[1]),
    .reasm_ready      (in_ready[1]),
    .reasm_data       (in_data[1]),
    .reasm_keep       (in_keep[1]),
    .reasm_last       (in_last[1]),
    .reasm_first      (in_first[1]),
    .reasm_meta       (in_meta[1]),
    .decap_out_tdata  (out_data),
    .decap_out_tkeep  (out_keep),
    .decap_out_tlast  (out_last),
    .decap_out_tuser  (out_user),
    .decap_out_tvalid (out_valid),
    .decap_out_tready (out_ready),
    .pass_open        (pass_open),
    .events           (events)
  );

  // ---------------------------------------------------------------------------
  // Frame builder
  // ---------------------------------------------------------------------------

  typedef byte unsigned bytes_t[$];

  localparam int GOOD        = 0;
  localparam int BAD_SNAP    = 1;
  localparam int BAD_CONTROL = 2;
  localparam int BAD_DS      = 3;
  localparam int BAD_EMPTY   = 4;
  localparam int CASES       = 5;

  // Source 1 carries reassembled frames and stored whole frames, which
  // leave in one order with tuser bit 14 telling them apart.
  bytes_t sent [2][$];
  bit     sent_whole [$];
  bit     sent_good [$];
  bytes_t expect_frames [2][$];
  bit     expect_whole [$];
  int     expect_bad = 0;
  int     frames_built = 0;

  function automatic void build(input int source, input bit qos, input int payload_bytes,
                                input int corrupt, input bit stored = 1'b0);
    bytes_t w;
    bytes_t e;
    bytes_t address2;
    bytes_t address3;
    byte unsigned ethertype [2];

    if (corrupt == BAD_EMPTY) payload_bytes = 0;
    for (int i = 0; i < 6; i++) address2.push_back(8'($urandom));
    for (int i = 0; i < 6; i++) address3.push_back(8'($urandom));
    ethertype[0] = 8'($urandom);
    ethertype[1] = 8'($urandom);

    w.push_back(qos ? 8'h88 : 8'h08);
    w.push_back(8'h01);
    w.push_back(8'($urandom));
    w.push_back(8'($urandom));
    for (int i = 0; i < 6; i++) w.push_back(8'($urandom));
    w = {w, address2, address3};
    w.push_back(8'($urandom));
    w.push_back(8'($urandom));
    if (qos) begin
      w.push_back(8'($urandom));
      w.push_back(8'($urandom));
    end
    w = {w, bytes_t'{8'hAA, 8'hAA, 8'h03, 8'h00, 8'h00, 8'h00}};
    w.push_back(ethertype[0]);
    w.push_back(ethertype[1]);

    e = {address3, address2};
    e.push_back(ethertype[0]);
    e.push_back(ethertype[1]);
    for (int i = 0; i < payload_bytes; i++) begin
      w.push_back(8'($urandom));
      e.push_back(w[w.size() - 1]);
    end

    case (corrupt)
      BAD_SNAP:    w[qos ? 28 : 26] = 8'h04;
      BAD_CONTROL: w[0] = 8'h48;
      BAD_DS:      w[1] = 8'h03;
      default: ;
    endcase

    sent[source].push_back(w);
    if (source == 1) sent_whole.push_back(stored);
    if (source == 0) sent_good.push_back(corrupt == GOOD);
    frames_built++;
    if (corrupt == GOOD) begin
      expect_frames[source].push_back(e);
      if (source == 1) expect_whole.push_back(stored);
    end else begin
      expect_bad++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------

  int gap_percent = 0;
  int beats_in = 0;
  int withdraw_percent = 0;
  int withdrawn = 0;
  int withdrawn_locked = 0;

  // A pass offer that is not taken may be withdrawn, as the ingress does
  // when the route flags close. The frame then comes back later on source 1
  // as a stored whole frame, after the frames already sent there.
  function automatic void withdraw(input bytes_t w, input bit good);
    int later;
    int index;
    later = 0;
    foreach (sent_good[i]) later += int'(sent_good[i]);
    sent[1].push_back(w);
    sent_whole.push_back(1'b1);
    if (good) begin
      index = expect_frames[0].size() - 1 - later;
      expect_frames[1].push_back(expect_frames[0][index]);
      expect_whole.push_back(1'b1);
      expect_frames[0].delete(index);
    end
    withdrawn++;
    withdrawn_locked += int'(dut.locked_q && dut.lock_reasm_q);
  endfunction

  for (genvar s = 0; s < 2; s++) begin : source
    initial begin
      bytes_t w;
      bit     stored;
      bit     good;
      int     beats;
      int     beat;
      in_valid[s] = 1'b0;
      in_last[s]  = 1'b0;
      in_first[s] = 1'b0;
      in_data[s]  = '0;
      in_keep[s]  = '0;
      in_meta[s]  = '0;
      forever begin
        @(negedge clk);
        in_valid[s] = 1'b0;
        if (sent[s].size() == 0) continue;
        w = sent[s].pop_front();
        stored = (s == 1) ? sent_whole.pop_front() : 1'b0;
        good = (s == 0) ? sent_good.pop_front() : 1'b1;
        beats = (w.size() + 15) / 16;
        beat = 0;
        while (beat < beats) begin
          if (gap_percent != 0 && ($urandom % 100) < gap_percent) begin
            in_valid[s] = 1'b0;
            @(negedge clk);
            continue;
          end
          in_valid[s]       = 1'b1;
          in_first[s]       = beat == 0;
          in_last[s]        = beat == beats - 1;
          in_meta[s]        = '0;
          in_meta[s].frag   = (s == 1) && !stored;
          in_meta[s].length = 12'(w.size());
          for (int i = 0; i < 16; i++) begin
            in_data[s][8*i +: 8] = (16*beat + i < w.size()) ? w[16*beat + i] : 8'h00;
            in_keep[s][i]        = 16*beat + i < w.size();
          end
          @(posedge clk);
          if (in_valid[s] && in_ready[s]) begin
            beat++;
            beats_in++;
          end else if (s == 0 && beat == 0 && ($urandom % 100) < withdraw_percent) begin
            withdraw(w, good);
            beat = beats;
          end
          @(negedge clk);
          in_valid[s] = 1'b0;
          if (beat == beats && sent[s].size() != 0) begin
            w = sent[s].pop_front();
            stored = (s == 1) ? sent_whole.pop_front() : 1'b0;
            good = (s == 0) ? sent_good.pop_front() : 1'b1;
            beats = (w.size() + 15) / 16;
            beat = 0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sink and checker
  // ---------------------------------------------------------------------------

  int     ready_percent = 100;
  int     errors = 0;
  int     frames_out = 0;
  int     bad_seen = 0;
  int     frames_out_seen = 0;
  bytes_t current;
  int     current_length;
  int     current_source;
  bit     in_frame = 1'b0;

  always @(negedge clk) begin
    out_ready <= ($urandom % 100) < ready_percent;
    bad_seen <= bad_seen + int'(events[EV_DECAP_CONVERT_BAD]);
    frames_out_seen <= frames_out_seen + int'(events[EV_DECAP_FRAMES_OUT]);
  end

  always @(posedge clk) begin
    bytes_t want;
    if (!rst && out_valid && out_ready) begin
      if (!in_frame) begin
        current_length = int'(out_user[LEN_BITS-1:0]);
        current_source = int'(out_user[USER_REASM_BIT]);
        if (out_user[15] || out_user[13:12] != 2'b00) begin
          $display("ERROR tuser %h on first beat", out_user);
          errors++;
        end
      end else if (out_user != 16'd0) begin
        $display("ERROR tuser %h on a later beat", out_user);
        errors++;
      end
      in_frame = !out_last;
      for (int i = 0; i < 16; i++) if (out_keep[i]) current.push_back(out_data[8*i +: 8]);
      // A frame without bit 14 is the next pass frame or, where its bytes
      // match, the stored whole frame at the head of source 1.
      if (out_last) begin
        frames_out++;
        if (current_source == 0 && expect_frames[1].size() != 0 && expect_whole[0]
            && expect_frames[1][0] == current) begin
          current_source = 1;
        end else if (current_source == 1 && (expect_whole.size() == 0 || expect_whole[0])) begin
          $display("ERROR frame with bit 14 where source 1 holds a stored whole frame");
          errors++;
        end
        if (expect_frames[current_source].size() == 0) begin
          $display("ERROR unexpected frame of %0d bytes from source %0d", current.size(), current_source);
          errors++;
        end else begin
          want = expect_frames[current_source].pop_front();
          if (current_source == 1) void'(expect_whole.pop_front());
          if (current != want || current_length != want.size()) begin
            $display("ERROR source %0d: %0d bytes, tuser length %0d, expected %0d",
                     current_source, current.size(), current_length, want.size());
            errors++;
          end
        end
        current.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge priority and the route flag
  // ---------------------------------------------------------------------------

  // At a frame boundary with both first beats offered, the pass frame goes
  // first. pass_open is registered and falls after any clocked cycle with a
  // frame offered on the reassembly input. The top wakes the unit ahead of
  // that input, which this bench does not, so unclocked edges are skipped.
  bit reasm_offered = 1'b0;
  bit both_offered = 1'b0;
  int pass_open_low = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid[0] && in_first[0] && in_valid[1] && in_first[1] && in_ready[1]) begin
        $display("ERROR reassembly input taken before a waiting pass frame");
        errors++;
      end
      if (reasm_offered && pass_open) begin
        $display("ERROR pass_open at 1 in the cycle after a reassembly input beat");
        errors++;
      end
      both_offered  <= both_offered || (in_valid[0] && in_first[0] && in_valid[1] && in_first[1]);
      pass_open_low <= pass_open_low + int'(!pass_open);
    end
    reasm_offered = in_valid[1] && enable_latch;
  end

  task automatic check_open(input string when);
    if (!pass_open) begin
      $display("ERROR pass_open at 0 %s", when);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Closed-gate check
  // ---------------------------------------------------------------------------

  // In a cycle whose closing edge the gate does not pass, no register of the
  // unit may be due to change. pass_open follows reasm_valid, a level that
  // the top announces with reasm_soon and this bench does not, so it is left
  // out.
  int closed_cycles = 0;
  int closed_errors = 0;

  always @(posedge clk) begin
    if (!rst && !enable_q) begin
      closed_cycles++;
      if (dut.stage_valid_q || dut.main_valid_q || dut.skid_valid_q || dut.flush_pending_q
          || dut.frames_out_q || dut.convert_bad_q || dut.take) begin
        closed_errors++;
        if (closed_errors <= 5) begin
          $display("ERROR %0t: gate closed with stage %b, main %b, skid %b, flush %b, events %b%b",
                   $time, dut.stage_valid_q, dut.main_valid_q, dut.skid_valid_q,
                   dut.flush_pending_q, dut.frames_out_q, dut.convert_bad_q);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  task automatic wait_drained();
    int guard = 0;
    while ((sent[0].size() != 0 || sent[1].size() != 0 || expect_frames[0].size() != 0
            || expect_frames[1].size() != 0) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    repeat (40) @(negedge clk);
    if (guard >= 100000) begin
      $display("ERROR timeout, %0d and %0d frames outstanding", expect_frames[0].size(), expect_frames[1].size());
      errors++;
    end
  endtask

  int size_list[10] = '{1, 2, 3, 13, 14, 15, 16, 17, 18, 600};
  int start_beats;
  int cycles;

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // plain and QoS frames from both inputs
    for (int s = 0; s < 2; s++) begin
      foreach (size_list[k]) begin
        build(s, 1'b0, size_list[k], GOOD);
        build(s, 1'b1, size_list[k], GOOD);
      end
    end
    wait_drained();
    $display("phase sizes: %0d frames out", frames_out);
    check_open("after the sizes");

    // stored whole frames between reassembled ones on source 1
    for (int n = 0; n < 40; n++) begin
      build(1, $urandom % 2, 1 + $urandom % 200, GOOD, n % 3 != 0);
      build(0, $urandom % 2, 1 + $urandom % 200, GOOD);
    end
    wait_drained();
    check_open("after the stored whole frames");

    // a held output closes the route
    out_ready = 1'b0;
    ready_percent = 0;
    build(0, 1'b0, 100, GOOD);
    repeat (30) @(negedge clk);
    if (pass_open) begin
      $display("ERROR pass_open at 1 with decap_out held");
      errors++;
    end
    ready_percent = 100;
    wait_drained();
    check_open("after the held output");

    // each bad case from both inputs
    for (int s = 0; s < 2; s++) begin
      for (int c = 1; c < CASES; c++) begin
        build(s, c % 2, 30 + c, c);
        build(s, (c + 1) % 2, 20 + c, GOOD);
      end
    end
    wait_drained();
    $display("phase bad: %0d bad events, %0d expected", bad_seen, expect_bad);

    // random gaps and back-pressure
    gap_percent   = 30;
    ready_percent = 60;
    for (int n = 0; n < 300; n++) begin
      build($urandom % 2, $urandom % 2, 1 + $urandom % 300,
            ($urandom % 6 == 0) ? 1 + $urandom % (CASES - 1) : GOOD, $urandom % 2);
    end
    wait_drained();

    // pass offers withdrawn before they are taken
    withdraw_percent = 40;
    for (int n = 0; n < 300; n++) begin
      build($urandom % 2, $urandom % 2, 1 + $urandom % 300,
            ($urandom % 6 == 0) ? 1 + $urandom % (CASES - 1) : GOOD, $urandom % 2);
    end
    wait_drained();
    withdraw_percent = 0;
    $display("phase withdrawn: %0d pass offers withdrawn, %0d of them while the merge held source 1",
             withdrawn, withdrawn_locked);
    if (withdrawn_locked == 0) begin
      $display("ERROR no pass offer was withdrawn while the merge held source 1");
      errors++;
    end

    // back-to-back frames of both inputs, throughput at the input
    gap_percent   = 0;
    ready_percent = 100;
    for (int n = 0; n < 400; n++) begin
      build(n % 2, $urandom % 2, 1 + $urandom % 100, GOOD);
    end
    start_beats = beats_in;
    cycles = 0;
    while (sent[0].size() != 0 || sent[1].size() != 0) begin
      @(negedge clk);
      cycles++;
    end
    $display("FIGURE convert_beats_per_kcycle %0d (%0d beats in %0d cycles)",
             1000 * (beats_in - start_beats) / cycles, beats_in - start_beats, cycles);
    if (1000 * (beats_in - start_beats) / cycles < 990) begin
      $display("ERROR back-to-back throughput below one beat per cycle");
      errors++;
    end
    wait_drained();

    if (bad_seen != expect_bad) begin
      $display("ERROR %0d bad events, %0d expected", bad_seen, expect_bad);
      errors++;
    end
    if (frames_out_seen != frames_out) begin
      $display("ERROR %0d frames-out events, %0d frames seen", frames_out_seen, frames_out);
      errors++;
    end
    if (!both_offered || pass_open_low == 0) begin
      $display("ERROR the merge priority or the route flag was never exercised");
      errors++;
    end
    $display("%0d frames, %0d out, %0d bad", frames_built, frames_out, bad_seen);
    $display("closed-gate check: %0d closed cycles, %0d with a change due", closed_cycles, closed_errors);
    if (closed_cycles == 0) begin
      $display("ERROR the unit gate never closed");
      errors++;
    end
    errors += closed_errors;
    if (errors == 0) $display("PASS cte_decap_convert_tb");
    else $fatal(1, "FAIL cte_decap_convert_tb with %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "cte_decap_convert_tb time-out");
  end

endmodule
