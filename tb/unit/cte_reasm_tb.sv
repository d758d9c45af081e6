// =============================================================================
// cte_reasm_tb.sv : reassembly unit smoke test
// =============================================================================

`timescale 1ns / 1ps

module cte_reasm_tb;
  import cte_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit gate
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable_q;
  logic enable_latch;
  logic unit_clk;
  logic wake;

  always #0.5 clk = !clk;

  always_ff @(posedge clk) begin
    enable_q <= rst || wake;
  end

  always_latch begin
    if (!clk) begin
      enable_latch = enable_q;
    end
  end

  assign unit_clk = clk && enable_latch;

  // ---------------------------------------------------------------------------
  // Unit
  // ---------------------------------------------------------------------------

  cfg_t                  cfg;
  logic                  tick;
  logic                  frag_valid = 1'b0;
  logic                  frag_ready;
  logic [DATA_BITS-1:0]  frag_data;
  logic [KEEP_BITS-1:0]  frag_keep;
  logic                  frag_last;
  logic                  frag_first;
  decap_meta_t           frag_meta;
  logic                  reasm_valid;
  logic                  reasm_ready;
  logic [DATA_BITS-1:0]  reasm_data;
  logic [KEEP_BITS-1:0]  reasm_keep;
  logic                  reasm_last;
  logic                  reasm_first;
  decap_meta_t           reasm_meta;
  logic                  reasm_soon;
  logic [EVENTS-1:0]     events;
  logic                  whole_pending;
  logic                  whole_room;
  logic [7:0]            free_count;
  logic                  flush_request = 1'b0;
  logic                  flush_done;
  bist_t                 bist;
  logic [3:0]            bist_fail;

  cte_timeout_tick u_tick (
    .clk      (clk),
    .rst      (rst),
    .tick_div (cfg.tick_div),
    .tick     (tick)
  );

  cte_reasm dut (
    .clk           (unit_clk),
    .rst           (rst),
    .active        (enable_q),
    .wake          (wake),
    .cfg           (cfg),
    .tick          (tick),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_keep     (frag_keep),
    .frag_last     (frag_last),
    .frag_first    (frag_first),
    .frag_meta     (frag_meta),
    .reasm_valid   (reasm_valid),
    .reasm_ready   (reasm_ready),
    .reasm_data    (reasm_data),
    .reasm_keep    (reasm_keep),
    .reasm_last    (reasm_last),
    .reasm_first   (reasm_first),
    .reasm_meta    (reasm_meta),
    .reasm_soon    (reasm_soon),
    .events        (events),
    .whole_pending (whole_pending),
    .whole_room    (whole_room),
    .free_blocks   (free_count),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Frames and expected output
  // ---------------------------------------------------------------------------

  typedef byte unsigned frame_t[$];

  frame_t frames[int];
  bit     whole[int];
  int     expected[$];
  int     expected_whole[$];
  int     errors = 0;
  int     delivered = 0;
  int     event_count[EVENTS];
  int     stall_cycles = 0;
  int     sent_beats = 0;
  logic   sink_ready = 1'b1;
  logic   sink_random = 1'b0;

  // Stimulus changes 100 ps after the edge and handshakes are sampled on the
  // falling edge, so the gated unit clock never races the testbench.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  always @(posedge clk) begin
    #0.1;
    reasm_ready <= sink_ready && (!sink_random || ($urandom_range(3) != 0));
  end

  logic frag_taken;

  always @(negedge clk) begin
    frag_taken <= frag_valid && frag_ready;
  end

  task automatic make_frame(input int id, input int length);
    frame_t bytes;
    for (int i = 0; i < length; i++) begin
      bytes.push_back(8'($urandom));
    end
    frames[id] = bytes;
  endtask

  // ---------------------------------------------------------------------------
  // Fragment driver
  // ---------------------------------------------------------------------------

  task automatic send_fragment(input int id, input int offset, input int length,
                               input bit last, input int gap = 0, input bit as_whole = 1'b0,
                               input int key = -1);
    int beats = (length + 15) / 16;
    int key_id = (key < 0) ? id : key;
    for (int b = 0; b < beats; b++) begin
      logic [DATA_BITS-1:0] data;
      data = {DATA_BITS{1'b1}};
      for (int i = 0; i < 16; i++) begin
        if (16 * b + i < length) begin
          data[8*i +: 8] = frames[id][offset + 16 * b + i];
        end
      end
      frag_valid <= 1'b1;
      frag_data  <= data;
      frag_first <= b == 0;
      frag_last  <= b == beats - 1;
      frag_keep  <= (b == beats - 1 && length % 16 != 0) ? KEEP_BITS'((1 << (length % 16)) - 1) : '1;
      frag_meta  <= '0;
      if (b == 0) begin
        frag_meta.frag      <= !as_whole;
        frag_meta.last_frag <= last;
        frag_meta.offset8   <= 13'(offset / 8);
        frag_meta.frag_id   <= 16'(key_id);
        frag_meta.src_port  <= 16'h147F;
        frag_meta.src_ip    <= 32'h0A00_0000 + 32'(key_id % 7);
        frag_meta.length    <= LEN_BITS'(length);
      end
      step();
      while (!frag_taken) begin
        stall_cycles++;
        step();
      end
      sent_beats++;
    end
    frag_valid <= 1'b0;
    repeat (gap) step();
  endtask

  // Sends a frame cut at the given offsets, in the given order.
  task automatic send_frame(input int id, input int cuts[$], input int order[$],
                            input bit expect_done = 1'b1);
    int starts[$];
    int ends[$];
    starts.push_back(0);
    foreach (cuts[i]) begin
      ends.push_back(cuts[i]);
      starts.push_back(cuts[i]);
    end
    ends.push_back(frames[id].size());
    foreach (order[k]) begin
      int f = order[k];
      if (k == order.size() - 1 && expect_done) begin
        expected.push_back(id);
      end
      send_fragment(id, starts[f], ends[f] - starts[f], f == starts.size() - 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  frame_t received;
  int     received_length;
  bit     received_whole;
  bit     kinds[$];

  always @(negedge clk) begin
    if (reasm_valid && reasm_ready && !rst) begin
      if (reasm_first) begin
        received.delete();
        received_length = int'(reasm_meta.length);
        received_whole  = !reasm_meta.frag;
      end
      for (int i = 0; i < 16; i++) begin
        if (reasm_keep[i]) begin
          received.push_back(reasm_data[8*i +: 8]);
        end
      end
      // Each kind keeps its order; the two kinds may interleave.
      if (reasm_last) begin
        kinds.push_back(received_whole);
        if ((received_whole ? expected_whole.size() : expected.size()) == 0) begin
          $error("unexpected frame of %0d bytes", received.size());
          errors++;
        end else begin
          int id;
          id = received_whole ? expected_whole.pop_front() : expected.pop_front();
          if (received != frames[id] || received_length != frames[id].size()) begin
            $error("frame %0d: %0d bytes received, %0d expected, or data differs",
                   id, received.size(), frames[id].size());
            errors++;
          end
          if (received_whole != whole.exists(id)) begin
            $error("frame %0d: fragment flag %0d on the output", id, !received_whole);
            errors++;
          end
          delivered++;
        end
      end
    end
  end

  // Idle cycles on reasm_* between two frames, counted while gap_watch is 1
  // and the output is ready
  bit     gap_watch = 1'b0;
  int     gap_cycle = 0;
  int     gap_end = -1;
  int     gap_worst = 0;

  always @(negedge clk) begin
    gap_cycle++;
    if (!gap_watch) begin
      gap_end = -1;
    end else if (reasm_valid && reasm_ready) begin
      if (reasm_first && gap_end >= 0) begin
        if (gap_cycle - gap_end - 1 > gap_worst) begin
          gap_worst = gap_cycle - gap_end - 1;
        end
      end
      if (reasm_last) begin
        gap_end = gap_cycle;
      end
    end
  end

  always @(negedge clk) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (events[e] && !rst) begin
        event_count[e]++;
        if ($test$plusargs("trace")) begin
          $display("%0t event %0d", $time, e);
        end
      end
    end
  end

  function automatic int free_blocks();
    return $countones(dut.u_blocks.free_map);
  endfunction

  task automatic wait_output(input int cycles = 4000);
    int n = 0;
    while (expected.size() + expected_whole.size() != 0 && n < cycles) begin
      step();
      n++;
    end
    if (expected.size() + expected_whole.size() != 0) begin
      $error("%0d frames not delivered", expected.size() + expected_whole.size());
      errors++;
      expected.delete();
      expected_whole.delete();
    end
    repeat (20) step();
  endtask

  task automatic check(input string name, input int got, input int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // Kinds in output order, R for reassembled and W for whole
  task automatic check_kinds(input string name, input string want);
    string got;
    got = "";
    foreach (kinds[k]) begin
      got = {got, kinds[k] ? "W" : "R"};
    end
    if (got != want) begin
      $error("%s: %s, expected %s", name, got, want);
      errors++;
    end
  endtask

  // A whole frame is offered as the ingress would route it: only with room
  // in the whole-frame queue and its blocks free with the margin.
  task automatic send_whole(input int id, input int gap = 0, input int key = -1);
    int need = (frames[id].size() + 255) / 256;
    whole[id] = 1'b1;
    while (!whole_room || int'(free_count) < need + WHOLE_BLOCK_MARGIN) begin
      stall_cycles++;
      step();
    end
    expected_whole.push_back(id);
    send_fragment(id, 0, frames[id].size(), 1'b0, gap, 1'b1, key);
  endtask

  // The count settles three cycles after the map last moved.
  task automatic check_free_count(input string name);
    repeat (4) step();
    check(name, int'(free_count), free_blocks());
  endtask

  // ---------------------------------------------------------------------------
  // Closed-gate check
  // ---------------------------------------------------------------------------

  // In a cycle whose closing edge the gate does not pass, no bank may be
  // enabled and no register of the unit may be due to change. The tick level
  // is taken by tick_seen and the timers at the next open edge, and the
  // fragment input and flush request are levels that wake the unit, so they
  // are left out.
  int closed_cycles = 0;
  int closed_errors = 0;

  always @(posedge clk) begin
    if (!rst && !enable_q) begin
      closed_cycles++;
      if ((dut.u_buffer.bank_ce != '0) || dut.stage0_valid || dut.stage1_valid || dut.stage2_valid
          || dut.finish_now || dut.release_valid || dut.take || dut.write_valid || (|dut.timeout_select)
          || dut.u_blocks.took || dut.u_blocks.freed || dut.u_blocks.release_pending
          || dut.u_blocks.counted_q || dut.u_readout.block_moved_q || dut.return_valid
          || dut.head_valid || dut.reading || dut.readout_busy || dut.queue_busy || dut.buffer_busy
          || dut.flushing || dut.flush_done || (|dut.events)) begin
        closed_errors++;
        if (closed_errors <= 5) begin
          $display("ERROR %0t: gate closed with banks %b, decision %b%b%b, finish %b, release %b, take %b, blocks %b%b%b%b, moved %b, return %b, readout %b, queue %b, buffer %b, events %b",
                   $time, dut.u_buffer.bank_ce, dut.stage0_valid, dut.stage1_valid, dut.stage2_valid,
                   dut.finish_now, dut.release_valid, dut.take, dut.u_blocks.took, dut.u_blocks.freed,
                   dut.u_blocks.release_pending, dut.u_blocks.counted_q, dut.u_readout.block_moved_q,
                   dut.return_valid, dut.readout_busy, dut.queue_busy, dut.buffer_busy, dut.events);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  int cuts[$];
  int order[$];

  initial begin
    cfg          = '0;
    cfg.timeout  = 16'd1000;
    cfg.tick_div = 16'd100;
    bist         = '0;
    for (int e = 0; e < EVENTS; e++) begin
      event_count[e] = 0;
    end
    repeat (5) step();
    rst <= 1'b0;
    repeat (5) step();

    // In order, 1,536 bytes at a 576-byte MTU
    make_frame(1, 1536);
    send_frame(1, '{536, 1072}, '{0, 1, 2});

    // Out of order and odd lengths
    make_frame(2, 1000);
    send_frame(2, '{400, 800}, '{2, 0, 1});
    make_frame(3, 45);
    send_frame(3, '{8, 24}, '{1, 2, 0});
    make_frame(4, 100);
    cuts.delete();
    send_frame(4, cuts, '{0});
    make_frame(5, 77);
    send_frame(5, '{16, 40, 64}, '{3, 1, 0, 2});
    wait_output();
    check("blocks after single frames", free_blocks(), BUFFER_BLOCKS);

    // Interleaved contexts
    begin
      int pending[$];
      int piece_start[12][4];
      int piece_length[12][4];
      int piece_count[12];
      int piece_order[12][4];
      int next[12];
      for (int n = 0; n < 12; n++) begin
        int length;
        int step;
        int order_queue[$];
        order_queue.delete();
        length = 64 + $urandom_range(1400);
        piece_count[n] = 1 + $urandom_range(3);
        step = ((length / piece_count[n]) / 8) * 8;
        make_frame(10 + n, length);
        for (int k = 0; k < piece_count[n]; k++) begin
          piece_start[n][k]  = k * step;
          piece_length[n][k] = (k == piece_count[n] - 1) ? length - k * step : step;
          order_queue.push_back(k);
        end
        order_queue.shuffle();
        for (int k = 0; k < piece_count[n]; k++) begin
          piece_order[n][k] = order_queue[k];
        end
        next[n] = 0;
        pending.push_back(n);
      end
      while (pending.size() != 0) begin
        int pick;
        int n;
        int k;
        pick = $urandom_range(pending.size() - 1);
        n = pending[pick];
        k = piece_order[n][next[n]];
        next[n]++;
        if (next[n] == piece_count[n]) begin
          expected.push_back(10 + n);
          pending.delete(pick);
        end
        send_fragment(10 + n, piece_start[n][k], piece_length[n][k], k == piece_count[n] - 1,
                      $urandom_range(3));
      end
      sink_random = 1'b1;
      wait_output();
      sink_random = 1'b0;
    end
    check("blocks after interleaving", free_blocks(), BUFFER_BLOCKS);
    check("done events", event_count[EV_REASM_DONE], 17);

    // Overlap, a fifth fragment, a second last one, ends past the length
    make_frame(30, 200);
    send_fragment(30, 0, 64, 1'b0);
    send_fragment(30, 32, 64, 1'b0);
    make_frame(31, 200);
    for (int k = 0; k < 5; k++) begin
      send_fragment(31, 8 * k, 8, 1'b0);
    end
    make_frame(33, 100);
    send_fragment(33, 56, 44, 1'b1);
    send_fragment(33, 0, 56, 1'b1);
    make_frame(34, 136);
    send_fragment(34, 64, 64, 1'b1);
    send_fragment(34, 128, 8, 1'b0);
    make_frame(35, 128);
    send_fragment(35, 64, 64, 1'b0);
    send_fragment(35, 0, 64, 1'b1);
    repeat (20) step();
    check("error events", event_count[EV_REASM_ERROR], 5);
    check("blocks after errors", free_blocks(), BUFFER_BLOCKS);

    // Timeout after 4 ticks of 50 cycles, so 150 to 200 cycles after allocation
    cfg.timeout  = 16'd4;
    cfg.tick_div = 16'd50;
    make_frame(32, 300);
    send_fragment(32, 0, 200, 1'b0);
    repeat (130) step();
    check("early timeout", event_count[EV_REASM_TIMEOUT], 0);
    repeat (170) step();
    check("timeout events", event_count[EV_REASM_TIMEOUT], 1);
    check("blocks after timeout", free_blocks(), BUFFER_BLOCKS);
    cfg.timeout  = 16'd1000;
    cfg.tick_div = 16'd100;

    // Block shortage with the output held: 16 blocks a frame
    sink_ready = 1'b0;
    stall_cycles = 0;
    fork
      begin
        for (int f = 40; f < 49; f++) begin
          make_frame(f, 4095);
          send_frame(f, '{1024, 2048, 3072}, '{1, 3, 0, 2});
        end
      end
      begin
        repeat (3500) step();
        sink_ready = 1'b1;
      end
    join
    wait_output(8000);
    if (stall_cycles < 100) begin
      $error("no stall on block shortage (%0d cycles)", stall_cycles);
      errors++;
    end
    check("no-block events with a frame waiting", event_count[EV_REASM_NO_BLOCK], 0);
    check("blocks after shortage", free_blocks(), BUFFER_BLOCKS);

    // Shortage with nothing to read: 1,024-byte fragments (4 blocks each)
    // spread over the contexts until the buffer is full
    begin
      int users;
      int held[int];
      users = (REASM_CONTEXTS < 16) ? REASM_CONTEXTS : 16;
      for (int u = 0; u < users; u++) begin
        make_frame(50 + u, 4000);
        held[u] = 0;
      end
      for (int k = 0; k < 3 && free_blocks() != 0; k++) begin
        for (int u = 0; u < users && free_blocks() != 0; u++) begin
          send_fragment(50 + u, 1024 * k, 1024, 1'b0);
          held[u]++;
          repeat (4) step();
        end
      end
      repeat (10) step();
      check("blocks filled", free_blocks(), 0);
      send_fragment(50, 3072, 928, 1'b1);
      repeat (10) step();
      check("no-block events", event_count[EV_REASM_NO_BLOCK], 1);
      check("blocks after no-block", free_blocks(), 4 * held[0]);

      // Flush with every other context live
      flush_request <= 1'b1;
      step();
      while (!flush_done) begin
        step();
      end
      flush_request <= 1'b0;
      repeat (5) step();
      check("flush events", event_count[EV_REASM_FLUSH], users - 1);
      check("blocks after flush", free_blocks(), BUFFER_BLOCKS);
    end

    // Throughput: REASM_CONTEXTS tunnels, 1,536-byte frames at a 576-byte MTU
    begin
      int rounds;
      rounds = 4;
      stall_cycles = 0;
      sent_beats = 0;
      for (int r = 0; r < rounds; r++) begin
        for (int t = 0; t < REASM_CONTEXTS; t++) begin
          make_frame(100 + r * REASM_CONTEXTS + t, 1536);
        end
      end
      for (int r = 0; r < rounds; r++) begin
        for (int p = 0; p < 3; p++) begin
          for (int t = 0; t < REASM_CONTEXTS; t++) begin
            int f;
            int starts[3];
            int lengths[3];
            f = 100 + r * REASM_CONTEXTS + t;
            starts = '{0, 536, 1072};
            lengths = '{536, 536, 464};
            if (p == 2) begin
              expected.push_back(f);
            end
            send_fragment(f, starts[p], lengths[p], p == 2, 0);
          end
        end
      end
      wait_output();
      $display("FIGURE reasm_stall_per_kbeat %0d", (1000 * stall_cycles) / sent_beats);
      if (1000 * stall_cycles > 10 * sent_beats) begin
        $error("throughput: %0d stall cycles over %0d beats", stall_cycles, sent_beats);
        errors++;
      end
    end
    check("blocks at the end", free_blocks(), BUFFER_BLOCKS);
    check("no-context events", event_count[EV_REASM_NO_CONTEXT], 0);
    check_free_count("free count at the end");

    // Whole frames between the fragments of every context. Each whole frame
    // carries the key of a live context, which it must not join.
    begin
      int done_before;
      int starts[3];
      int lengths[3];
      done_before = event_count[EV_REASM_DONE];
      starts  = '{0, 536, 1072};
      lengths = '{536, 536, 464};
      sink_random = 1'b1;
      for (int t = 0; t < REASM_CONTEXTS; t++) begin
        make_frame(200 + t, 1536);
      end
      for (int p = 0; p < 3; p++) begin
        for (int t = 0; t < REASM_CONTEXTS; t++) begin
          if (p == 2) begin
            expected.push_back(200 + t);
          end
          send_fragment(200 + t, starts[p], lengths[p], p == 2);
          make_frame(300 + 3 * t + p, 33 + $urandom_range(1964));
          send_whole(300 + 3 * t + p, 0, 200 + t);
        end
      end
      wait_output(20000);
      sink_random = 1'b0;
      check("done events with whole frames", event_count[EV_REASM_DONE] - done_before, REASM_CONTEXTS);
      check("error events with whole frames", event_count[EV_REASM_ERROR], 5);
      check("blocks after whole frames", free_blocks(), BUFFER_BLOCKS);
      check("whole frames pending", int'(whole_pending), 0);
      check_free_count("free count after whole frames");
    end

    // Whole frames fill the buffer with the output held while every context
    // holds part of a frame. Nothing may be dropped, and all leave once the
    // output runs again.
    begin
      int no_block_before;
      int flush_before;
      int released;
      no_block_before = event_count[EV_REASM_NO_BLOCK];
      released = 0;
      for (int t = 0; t < REASM_CONTEXTS; t++) begin
        make_frame(400 + t, 1536);
        send_fragment(400 + t, 0, 1072, 1'b0);
      end
      repeat (20) step();
      sink_ready = 1'b0;
      stall_cycles = 0;
      fork
        begin
          for (int n = 0; n < 40; n++) begin
            make_frame(500 + n, 33 + $urandom_range(1964));
            send_whole(500 + n);
          end
          for (int t = 0; t < REASM_CONTEXTS; t++) begin
            expected.push_back(400 + t);
            send_fragment(400 + t, 1072, 464, 1'b1);
          end
        end
        begin
          repeat (3000) step();
          check("room left with the output held", int'(free_count) <= 8 || !whole_room, 1);
          check("free count with the output held", int'(free_count), free_blocks());
          released = 1;
          sink_ready = 1'b1;
        end
      join
      wait_output(20000);
      if (stall_cycles < 1000) begin
        $error("whole frames did not wait for room (%0d cycles)", stall_cycles);
        errors++;
      end
      check("no-block events with whole frames", event_count[EV_REASM_NO_BLOCK] - no_block_before, 0);
      check("blocks after the fill", free_blocks(), BUFFER_BLOCKS);
      check("whole frames pending after the fill", int'(whole_pending), 0);

      // A fragment that needs the last blocks waits while a stored whole
      // frame holds blocks, instead of being dropped.
      for (int t = 0; t < REASM_CONTEXTS; t++) begin
        make_frame(600 + t, 2048);
        send_fragment(600 + t, 0, 1024, 1'b0);
      end
      sink_ready = 1'b0;
      for (int n = 0; n < 12; n++) begin
        make_frame(700 + n, 1024 + 512 * (n % 3));
        send_whole(700 + n);
      end
      repeat (10) step();
      check("blocks left to the fragments", int'(free_blocks() < 2 * REASM_CONTEXTS), 1);
      fork
        begin
          for (int t = 0; t < REASM_CONTEXTS; t++) begin
            expected.push_back(600 + t);
            send_fragment(600 + t, 1024, 1024, 1'b1);
          end
        end
        begin
          repeat (500) step();
          sink_ready = 1'b1;
        end
      join
      wait_output(20000);
      check("no-block events behind whole frames", event_count[EV_REASM_NO_BLOCK] - no_block_before, 0);
      check("blocks after the last blocks", free_blocks(), BUFFER_BLOCKS);
      check_free_count("free count after the last blocks");

      // A whole frame written while the context of the fragment before it
      // times out keeps its blocks and its bytes.
      begin
        int timeouts_before;
        timeouts_before = event_count[EV_REASM_TIMEOUT];
        cfg.timeout  = 16'd4;
        cfg.tick_div = 16'd10;
        make_frame(800, 600);
        make_frame(801, 1997);
        sink_ready = 1'b0;
        send_fragment(800, 0, 32, 1'b0);
        send_whole(801);
        repeat (200) step();
        cfg.timeout  = 16'd1000;
        cfg.tick_div = 16'd100;
        make_frame(802, 1000);
        expected.push_back(802);
        for (int k = 0; k < 4; k++) begin
          send_fragment(802, 256 * k, (k == 3) ? 232 : 256, k == 3);
        end
        repeat (100) step();
        sink_ready = 1'b1;
        wait_output();
        check("timeout beside a whole frame", event_count[EV_REASM_TIMEOUT] - timeouts_before, 1);
        check("blocks after the timeout beside a whole frame", free_blocks(), BUFFER_BLOCKS);
      end

      // Whole frames offered without regard to the room flag are held at the
      // input once the whole-frame queue is full, and none is lost.
      sink_ready = 1'b0;
      stall_cycles = 0;
      fork
        begin
          for (int n = 0; n < 2 * WHOLE_QUEUE_DEPTH; n++) begin
            make_frame(900 + n, 1 + 7 * n);
            whole[900 + n] = 1'b1;
            expected_whole.push_back(900 + n);
            send_fragment(900 + n, 0, 1 + 7 * n, 1'b0, 0, 1'b1);
          end
        end
        begin
          repeat (1000) step();
          sink_ready = 1'b1;
        end
      join
      wait_output();
      if (stall_cycles < 500) begin
        $error("whole frames not held at a full queue (%0d cycles)", stall_cycles);
        errors++;
      end

      // One-beat whole frames back to back, offered by the lagging count,
      // with few blocks left and the output held
      for (int n = 0; n < 2 * WHOLE_QUEUE_DEPTH; n++) begin
        make_frame(1000 + n, 1 + n % 16);
      end
      for (int t = 0; t < REASM_CONTEXTS; t++) begin
        int held_blocks;
        held_blocks = 112 / REASM_CONTEXTS + int'(t < 112 % REASM_CONTEXTS);
        make_frame(1100 + t, 4000);
        send_fragment(1100 + t, 0, 256 * held_blocks, 1'b0);
      end
      sink_ready = 1'b0;
      fork
        begin
          for (int n = 0; n < 2 * WHOLE_QUEUE_DEPTH; n++) begin
            send_whole(1000 + n);
          end
        end
        begin
          repeat (400) step();
          check("blocks left by one-beat whole frames", int'(free_count) <= WHOLE_BLOCK_MARGIN + 1, 1);
          sink_ready = 1'b1;
        end
      join
      wait_output();
      flush_request <= 1'b1;
      step();
      while (!flush_done) begin
        step();
      end
      flush_request <= 1'b0;
      repeat (5) step();
      check("blocks after one-beat whole frames", free_blocks(), BUFFER_BLOCKS);

      // Weighted turns. From a credit of 0, after each reassembled frame of
      // 19 beats whole frames of 7 beats go until their beats reach 19, so
      // three of them, and the rest go once no reassembled frame is left.
      flush_request <= 1'b1;
      step();
      while (!flush_done) begin
        step();
      end
      flush_request <= 1'b0;
      repeat (5) step();
      sink_ready = 1'b0;
      kinds.delete();
      for (int n = 0; n < 3; n++) begin
        make_frame(950 + n, 300);
        expected.push_back(950 + n);
        send_fragment(950 + n, 0, 128, 1'b0);
        send_fragment(950 + n, 128, 172, 1'b1);
      end
      for (int n = 0; n < 12; n++) begin
        make_frame(960 + n, 100);
        send_whole(960 + n);
      end
      repeat (20) step();
      sink_ready = 1'b1;
      wait_output();
      check_kinds("weighted turns", "RWWWRWWWRWWWWWW");

      // Beats are counted rounded up: 100 bytes are 7 beats and 17 bytes 2,
      // 96 and 16 bytes exactly 6 and 1.
      begin
        int sizes[4][2];
        string want[4];
        sizes = '{'{100, 16}, '{96, 16}, '{100, 17}, '{96, 17}};
        want  = '{"RWWWWWWWRWW", "RWWWWWWRWWW", "RWWWWRWWWWW", "RWWWRWWWWWW"};
        foreach (sizes[k]) begin
          sink_ready = 1'b0;
          kinds.delete();
          for (int n = 0; n < 2; n++) begin
            make_frame(1400 + 20 * k + n, sizes[k][0]);
            expected.push_back(1400 + 20 * k + n);
            send_fragment(1400 + 20 * k + n, 0, sizes[k][0], 1'b1);
          end
          for (int n = 0; n < 9; n++) begin
            make_frame(1402 + 20 * k + n, sizes[k][1]);
            send_whole(1402 + 20 * k + n);
          end
          repeat (20) step();
          sink_ready = 1'b1;
          wait_output();
          check_kinds($sformatf("turns of %0d and %0d bytes", sizes[k][0], sizes[k][1]), want[k]);
        end
      end

      // While the readout queue holds fragments back, reassembled frames go
      // first although whole frames have credit. The first frame is read at
      // once and gives the credit, and the queue behind it fills to the
      // depth at which fragments wait.
      sink_ready = 1'b0;
      kinds.delete();
      for (int n = 0; n < REASM_QUEUE_DEPTH - 1; n++) begin
        make_frame(1200 + n, 200);
        expected.push_back(1200 + n);
        send_fragment(1200 + n, 0, 200, 1'b1);
      end
      for (int n = 0; n < 2; n++) begin
        make_frame(1220 + n, 33);
        send_whole(1220 + n);
      end
      repeat (20) step();
      check("readout queue room with the queue full", int'(dut.queue_room), 0);
      sink_ready = 1'b1;
      wait_output();
      begin
        string want;
        want = "RRWW";
        for (int n = 0; n < REASM_QUEUE_DEPTH - 3; n++) begin
          want = {want, "R"};
        end
        check_kinds("reassembled frames first at a full readout queue", want);
      end

      // Fragments offered at a full readout queue wait, and none is lost.
      sink_ready = 1'b0;
      stall_cycles = 0;
      fork
        begin
          for (int n = 0; n < REASM_QUEUE_DEPTH + 2; n++) begin
            make_frame(1240 + n, 40);
            expected.push_back(1240 + n);
            send_fragment(1240 + n, 0, 40, 1'b1);
          end
        end
        begin
          repeat (600) step();
          sink_ready = 1'b1;
        end
      join
      wait_output();
      if (stall_cycles < 300) begin
        $error("fragments not held at a full readout queue (%0d cycles)", stall_cycles);
        errors++;
      end

      // Idle cycles between two queued frames on the readout output: at most
      // two, and at most one between two stored whole frames.
      begin
        int lengths[$];
        int worst_whole;
        int worst_any;
        int next_id;
        lengths = '{1, 16, 17, 32, 33, 48, 64, 65, 100, 256, 257};
        next_id = 2000;
        worst_whole = 0;
        worst_any = 0;
        foreach (lengths[a]) begin
          foreach (lengths[b]) begin
            for (int mix = 0; mix < 4; mix++) begin
              int first_id;
              int second_id;
              first_id  = next_id;
              second_id = next_id + 1;
              next_id += 2;
              sink_ready = 1'b0;
              make_frame(first_id, lengths[a] + ((mix == 1 || mix == 2) ? 8 : 0));
              make_frame(second_id, lengths[b] + ((mix == 3) ? 8 : 0));
              if (mix == 1 || mix == 2) begin
                expected.push_back(first_id);
                send_fragment(first_id, 0, 8, 1'b0);
                send_fragment(first_id, 8, lengths[a], 1'b1);
              end else begin
                send_whole(first_id);
              end
              if (mix == 2) begin
                expected.push_back(second_id);
                send_fragment(second_id, 0, lengths[b], 1'b1);
              end else if (mix == 3) begin
                expected.push_back(second_id);
                send_fragment(second_id, 0, 8, 1'b0);
                send_fragment(second_id, 8, lengths[b], 1'b1);
              end else begin
                send_whole(second_id);
              end
              repeat (30) step();
              gap_worst = 0;
              gap_watch = 1'b1;
              sink_ready = 1'b1;
              wait_output();
              gap_watch = 1'b0;
              if (mix == 0 && gap_worst > worst_whole) begin
                worst_whole = gap_worst;
              end
              if (gap_worst > worst_any) begin
                worst_any = gap_worst;
              end
            end
          end
        end
        $display("FIGURE readout_gap_cycles %0d", worst_any);
        $display("FIGURE readout_whole_gap_cycles %0d", worst_whole);
        if (worst_any > 2 || worst_whole > 1) begin
          $error("idle cycles between queued frames: %0d, between whole frames %0d",
                 worst_any, worst_whole);
          errors++;
        end
      end

      // A flush leaves no whole frame behind.
      flush_before = event_count[EV_REASM_FLUSH];
      flush_request <= 1'b1;
      step();
      while (!flush_done) begin
        step();
      end
      flush_request <= 1'b0;
      repeat (5) step();
      check("flush events with no context", event_count[EV_REASM_FLUSH] - flush_before, 0);
    end

    $display("closed-gate check: %0d closed cycles, %0d with a change due", closed_cycles, closed_errors);
    if (closed_cycles == 0) begin
      $display("ERROR the unit gate never closed");
      errors++;
    end
    errors += closed_errors;
    $display("frames delivered %0d, errors %0d", delivered, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "cte_reasm_tb failed");
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "time-out");
  end

endmodule
