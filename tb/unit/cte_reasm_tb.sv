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
  logic [EVENTS-1:0]     events;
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
    .events        (events),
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
  int     expected[$];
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
                               input bit last, input int gap = 0);
    int beats = (length + 15) / 16;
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
        frag_meta.frag      <= 1'b1;
        frag_meta.last_frag <= last;
        frag_meta.offset8   <= 13'(offset / 8);
        frag_meta.frag_id   <= 16'(id);
        frag_meta.src_port  <= 16'h147F;
        frag_meta.src_ip    <= 32'h0A00_0000 + 32'(id % 7);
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

  always @(negedge clk) begin
    if (reasm_valid && reasm_ready && !rst) begin
      if (reasm_first) begin
        received.delete();
        received_length = int'(reasm_meta.length);
        if (!reasm_meta.frag) begin
          $error("reassembled frame without the fragment flag");
          errors++;
        end
      end
      for (int i = 0; i < 16; i++) begin
        if (reasm_keep[i]) begin
          received.push_back(reasm_data[8*i +: 8]);
        end
      end
      if (reasm_last) begin
        if (expected.size() == 0) begin
          $error("unexpected frame of %0d bytes", received.size());
          errors++;
        end else begin
          int id;
          id = expected.pop_front();
          if (received != frames[id] || received_length != frames[id].size()) begin
            $error("frame %0d: %0d bytes received, %0d expected, or data differs",
                   id, received.size(), frames[id].size());
            errors++;
          end
          delivered++;
        end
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
    while (expected.size() != 0 && n < cycles) begin
      step();
      n++;
    end
    if (expected.size() != 0) begin
      $error("%0d frames not delivered", expected.size());
      errors++;
      expected.delete();
    end
    repeat (20) step();
  endtask

  task automatic check(input string name, input int got, input int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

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
