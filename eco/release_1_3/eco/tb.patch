diff -ru a/tb/cte_tb.sv b/tb/cte_tb.sv
--- a/tb/cte_tb.sv
+++ b/tb/cte_tb.sv
@@ -1059,6 +1059,8 @@
       want = (model.count[n] > 64'hffff_ffff) ? 32'hffff_ffff : 32'(model.count[n]);
       if (value !== want)
         fail($sformatf("counter %s reads %0d, model %0d", counter_names[n], value, want));
+      if (model.clear_on_read)
+        model.count[n] = 0;
     end
   endtask
 
@@ -3319,6 +3321,499 @@
   endtask
 
   // ===========================================================================
+  // Run 14: clear-on-read counters
+  // ===========================================================================
+
+  localparam logic [31:0] ID_RELEASE_1_3 = 32'h4354_4503;
+
+  // clk edge of the latest beat accepted on decap_in
+  longint cor_accept_edge = -1;
+
+  // clk edges from the posting of a packet to its acceptance on an idle input
+  longint cor_latency = 1;
+
+  // time and number of the latest clk edge
+  realtime cor_edge_at    = 0.0;
+  longint  cor_edge_cycle = 0;
+
+  always @(posedge clk) begin
+    cor_edge_at    = $realtime;
+    cor_edge_cycle = cycle;
+    if (started && rst_n && decap_in_tvalid && decap_in_tready)
+      cor_accept_edge = cycle;
+  end
+
+  // setup and launch edges of the latest access
+  logic [11:0] cor_setup_address;
+  realtime     cor_setup_at  = 0.0;
+  realtime     cor_launch_at = 0.0;
+  realtime     cor_done_at   = -100.0;
+  event        cor_access_done;
+
+  always @(posedge pclk) begin
+    if (presetn && apb_psel) begin
+      if (!apb_penable) begin
+        cor_setup_address = apb_paddr;
+        cor_setup_at      = $realtime;
+        cor_launch_at     = (cor_done_at + 10.0 > $realtime) ? cor_done_at + 10.0 : $realtime;
+      end else if (apb_pready === 1'b1) begin
+        cor_done_at = $realtime;
+        -> cor_access_done;
+      end
+    end
+  end
+
+  // one-beat packet that fails the EtherType check
+  function automatic frame_c runt_packet();
+    frame_c packet = new();
+    for (int i = 0; i < 16; i++)
+      packet.push8(8'(i));
+    packet.user = 16'd16;
+    return packet;
+  endfunction
+
+  task automatic clear_on_read_set(input bit on);
+    reg_write(REG_CTRL, {29'd0, on, 2'b11});
+    apb_expect(REG_CTRL, {29'd0, on, 2'b11}, "CTRL read-back");
+  endtask
+
+  task automatic expect_counter_value(input int n, input logic [31:0] want, input string when);
+    logic [31:0] value;
+    apb_read(REG_COUNTER + 12'(4 * n), value);
+    if (value !== want)
+      fail($sformatf("%s reads %0d %s, expected %0d", counter_names[n], value, when, want));
+    if (model.clear_on_read)
+      model.count[n] = 0;
+  endtask
+
+  task automatic runts(input int count);
+    repeat (count)
+      send_decap(runt_packet());
+    drain(5000);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Reads with the bit at 0 and at 1, unused words and writes
+  // ---------------------------------------------------------------------------
+
+  task automatic counter_traffic();
+    send_encap(encap_frame(fragment_da, 1400));
+    send_encap(encap_frame(whole_da, 200));
+    send_encap(encap_frame(miss_mac[0], 100));
+    send_decap_frame(0, 300, 9000, 16'h0021);
+    send_decap_frame(1, 1200, 576, 16'h0022);
+    runts(3);
+    for (int n = 0; n <= EV_REASM_DONE; n++)
+      if (model.count[n] == 0)
+        fail($sformatf("stimulus: %s did not move", counter_names[n]));
+  endtask
+
+  task automatic cor_reads();
+    logic [31:0] value;
+
+    counter_traffic();
+
+    // bit at 0: a read leaves the counter as it is
+    check_counters();
+    check_counters();
+    apb_expect(12'h238, 32'h0, "counter word 14");
+    apb_expect(12'h23c, 32'h0, "counter word 15");
+
+    // bit at 1: other registers and the unused words clear nothing
+    clear_on_read_set(1);
+    apb_read(REG_ID, value);
+    apb_read(REG_STATUS, value);
+    apb_read(REG_TTL, value);
+    apb_read(REG_NEXTHOP + 12'h38, value);
+    apb_expect(12'h238, 32'h0, "counter word 14 with CLEAR_ON_READ");
+    apb_expect(12'h23c, 32'h0, "counter word 15 with CLEAR_ON_READ");
+    apb_write(12'h238, 32'h0);
+    apb_write(12'h23c, 32'h0);
+
+    // each read returns the value, the next one 0
+    check_counters();
+    check_counters();
+
+    // writes to the unused words clear nothing with the bit at 0
+    counter_traffic();
+    clear_on_read_set(0);
+    apb_write(12'h238, 32'h0);
+    apb_write(12'h23c, 32'h0);
+    apb_expect(12'h238, 32'h0, "counter word 14 after a write");
+    check_counters();
+
+    // a write clears in either setting
+    reg_write(REG_COUNTER + 12'(4 * EV_ENCAP_FRAMES_IN), 32'h0);
+    expect_counter_value(EV_ENCAP_FRAMES_IN, 0, "after a write with CLEAR_ON_READ at 0");
+    check_counters();
+    clear_on_read_set(1);
+    reg_write(REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED), 32'hffff_ffff);
+    expect_counter_value(EV_DECAP_MALFORMED, 0, "after a write with CLEAR_ON_READ at 1");
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Event at the clear edge
+  // ---------------------------------------------------------------------------
+
+  // A read of counter n with a runt packet accepted the given number of clk
+  // edges after the first edge that follows the read's setup edge. The setup
+  // edge is kept clear of clk edges, so the clear edge lies a fixed number of
+  // clk edges after it. Returns the value read and the offset at which the
+  // packet was taken.
+  task automatic cor_trial(input int n, input longint offset, output logic [31:0] value,
+                           output longint taken);
+    realtime planned;
+    real     phase;
+    longint  first_edge;
+    bit      error;
+    bit      aborted;
+
+    forever begin
+      @(posedge pclk);
+      #0.001;
+      planned = $realtime - 0.001 + 10.0;
+      phase   = (planned - cor_edge_at) / period_ns - $floor((planned - cor_edge_at) / period_ns);
+      if (phase > 0.08 && phase < 0.92)
+        break;
+    end
+    first_edge = cor_edge_cycle + longint'($floor((planned - cor_edge_at) / period_ns)) + 1;
+    fork
+      begin
+        @(posedge pclk);
+        apb_transfer(0, REG_COUNTER + 12'(4 * n), '0, value, error, aborted);
+      end
+      begin
+        while (cycle < first_edge + offset - cor_latency)
+          @(posedge clk);
+        send_decap(runt_packet());
+      end
+    join
+    if (error || aborted)
+      fail($sformatf("read of %s ends with pslverr %b, aborted %b", counter_names[n], error, aborted));
+    if (cor_setup_at - planned > 0.01 || planned - cor_setup_at > 0.01)
+      fail($sformatf("stimulus: setup edge at %0.3f ns, planned %0.3f ns", cor_setup_at, planned));
+    taken = cor_accept_edge - first_edge;
+    wait_cycles(60);
+  endtask
+
+  // Latency from posting a runt to its acceptance on an idle decap_in
+  task automatic cor_calibrate();
+    longint posted;
+    wait_cycles(60);
+    @(posedge clk);
+    posted = cycle;
+    send_decap(runt_packet());
+    drain(5000);
+    cor_latency = cor_accept_edge - posted;
+    note($sformatf("runt accepted %0d clk edges after it is posted", cor_latency));
+  endtask
+
+  // Each trial takes its runt one clk edge later, so the sweep crosses the
+  // clear edge. With the bit at 1 the value read plus the remainder must equal
+  // the events sent, and the runts missing from the value must be exactly
+  // those taken from one offset on. The value edge is the same with the bit
+  // at 0.
+  task automatic cor_sweep(input int n, input bit clear, input longint first, input longint last,
+                           output longint boundary);
+    logic [31:0] value;
+    logic [31:0] rest;
+    logic [31:0] base;
+    longint      taken;
+    longint      in_last;
+    longint      out_first;
+    string       setting;
+
+    setting   = clear ? "CLEAR_ON_READ at 1" : "CLEAR_ON_READ at 0";
+    in_last   = -1000;
+    out_first = 1000;
+    boundary  = 1000;
+    for (longint offset = first; offset <= last; offset++) begin
+      runts(2);
+      base = 32'(model.count[n]);
+      cor_trial(n, offset, value, taken);
+      if (taken != offset)
+        note($sformatf("runt taken at offset %0d, planned %0d", taken, offset));
+      apb_read(REG_COUNTER + 12'(4 * n), rest);
+      if (clear) begin
+        model.count[n] = 0;
+        if (value + rest !== base + 1)
+          fail($sformatf("%s with %s: read %0d and %0d after it, %0d events sent (packet at offset %0d)",
+                         counter_names[n], setting, value, rest, base + 1, taken));
+        else if (rest !== 0 && rest !== 1)
+          fail($sformatf("%s reads %0d after a read at offset %0d", counter_names[n], rest, taken));
+      end else begin
+        if (rest !== base + 1)
+          fail($sformatf("%s reads %0d after a read with %s, %0d events sent", counter_names[n],
+                         rest, setting, base + 1));
+        if (value !== base && value !== base + 1)
+          fail($sformatf("%s read %0d with %0d events before and 1 near the read", counter_names[n],
+                         value, base));
+      end
+      if (value === base + 1 && taken > in_last)
+        in_last = taken;
+      if (value === base && taken < out_first) begin
+        out_first = taken;
+        if (clear && rest !== 1)
+          fail($sformatf("%s reads %0d after a read that met its event at offset %0d",
+                         counter_names[n], rest, taken));
+      end
+    end
+    if (out_first != in_last + 1)
+      fail($sformatf("%s with %s: packets up to offset %0d are in the value read, from offset %0d not",
+                     counter_names[n], setting, in_last, out_first));
+    else
+      note($sformatf("%s with %s: a packet at offset %0d lands on the clear edge", counter_names[n],
+                     setting, out_first));
+    boundary = out_first;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Carry pending between the halves
+  // ---------------------------------------------------------------------------
+
+  task automatic cor_carry(input longint boundary);
+    logic [31:0] value;
+    longint      taken;
+    int          sent;
+
+    clear_on_read_set(0);
+    reg_write(REG_COUNTER + 12'(4 * EV_DECAP_FRAMES_IN), 32'h0);
+    reg_write(REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED), 32'h0);
+    sent = 0;
+    while (sent < 65535) begin
+      if (u_decap_source.pending.size() < 64) begin
+        send_decap(runt_packet());
+        sent++;
+      end else begin
+        @(posedge clk);
+      end
+    end
+    drain(5000);
+    expect_counter_value(EV_DECAP_FRAMES_IN, 32'hffff, "after 65,535 runts");
+    expect_counter_value(EV_DECAP_MALFORMED, 32'hffff, "after 65,535 runts");
+
+    // The 65,536th packet is taken one offset before the one that lands on
+    // the clear edge, so the low half wraps on the edge before the read takes
+    // the counter and the carry is still on its way.
+    clear_on_read_set(1);
+    cor_trial(EV_DECAP_FRAMES_IN, boundary - 1, value, taken);
+    if (taken != boundary - 1)
+      fail($sformatf("stimulus: 65,536th runt taken at offset %0d, planned %0d", taken, boundary - 1));
+    if (value !== 32'h0001_0000)
+      fail($sformatf("DECAP_FRAMES_IN read with the carry pending returns %h, expected 00010000", value));
+    model.count[EV_DECAP_FRAMES_IN] = 0;
+    expect_counter_value(EV_DECAP_FRAMES_IN, 0, "after the read with the carry pending");
+    expect_counter_value(EV_DECAP_MALFORMED, 32'h0001_0000, "after 65,536 runts");
+    expect_counter_value(EV_DECAP_MALFORMED, 0, "after its clear-on-read");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Periodic reads under line-rate traffic
+  // ---------------------------------------------------------------------------
+
+  task automatic cor_workload();
+    int          watched[6] = '{EV_ENCAP_FRAMES_IN, EV_ENCAP_FRAMES_OUT, EV_ENCAP_FRAGS_OUT,
+                                EV_DECAP_FRAMES_IN, EV_DECAP_FRAMES_OUT, EV_REASM_DONE};
+    longint      total[EVENTS];
+    logic [31:0] value;
+    int          reads;
+    int          encap_sent;
+    int          rounds;
+
+    check_counters();
+    foreach (total[n])
+      total[n] = 0;
+    encap_sent = 24;
+    rounds     = 3;
+    for (int i = 0; i < encap_sent; i++)
+      send_encap(encap_frame(fragment_da, 1518));
+    for (int r = 0; r < rounds; r++)
+      interleaved_round(200 + r, REASM_CONTEXTS, 0);
+
+    reads = 0;
+    while (traffic_pending() && reads < 400) begin
+      wait_cycles(120);
+      apb_read(REG_COUNTER + 12'(4 * watched[reads % 6]), value);
+      total[watched[reads % 6]] += value;
+      reads++;
+    end
+    drain(20000);
+    for (int n = 0; n < EVENTS; n++) begin
+      apb_read(REG_COUNTER + 12'(4 * n), value);
+      total[n] += value;
+      if (total[n] != model.count[n])
+        fail($sformatf("%s reads add up to %0d under traffic, %0d events", counter_names[n],
+                       total[n], model.count[n]));
+      model.count[n] = 0;
+    end
+    if (total[EV_ENCAP_FRAMES_IN] != encap_sent || total[EV_ENCAP_FRAMES_OUT] != encap_sent)
+      fail($sformatf("encap frame counters add up to %0d in and %0d out, %0d frames sent",
+                     total[EV_ENCAP_FRAMES_IN], total[EV_ENCAP_FRAMES_OUT], encap_sent));
+    if (total[EV_ENCAP_FRAGS_OUT] != 3 * encap_sent)
+      fail($sformatf("ENCAP_FRAGS_OUT reads add up to %0d, %0d fragments sent",
+                     total[EV_ENCAP_FRAGS_OUT], 3 * encap_sent));
+    if (total[EV_DECAP_FRAMES_IN] != 3 * rounds * REASM_CONTEXTS ||
+        total[EV_REASM_DONE] != rounds * REASM_CONTEXTS)
+      fail($sformatf("decap counters add up to %0d packets and %0d frames, %0d and %0d sent",
+                     total[EV_DECAP_FRAMES_IN], total[EV_REASM_DONE], 3 * rounds * REASM_CONTEXTS,
+                     rounds * REASM_CONTEXTS));
+    note($sformatf("%0d clear-on-read reads under traffic", reads));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // presetn across a clear-on-read read
+  // ---------------------------------------------------------------------------
+
+  // presetn falls across a clear-on-read read of DECAP_MALFORMED, the given
+  // time after the pclk edge before the request is taken. With a pair, the
+  // read is set up one edge after a TTL read completes with psel held, so
+  // its launch edge comes one edge after its setup edge, and the time counts
+  // from that completion. An abandoned read clears the counter exactly when
+  // presetn falls after its launch edge.
+  task automatic cor_presetn_trial(input real at, input bit pair, output bit cleared,
+                                  output bit unlaunched);
+    logic [11:0] address;
+    logic [31:0] held;
+    logic [31:0] value;
+    realtime     start;
+    realtime     fall_at;
+    bit          launched;
+    bit          error;
+    bit          aborted;
+
+    address = REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED);
+    runts(3);
+    held = 32'(model.count[EV_DECAP_MALFORMED]);
+    repeat (3) @(negedge pclk);
+    start = $realtime;
+    apb_request_pair = pair;
+    apb_pair_address = address;
+    fork
+      apb_transfer(0, pair ? REG_TTL : address, '0, value, error, aborted);
+      begin
+        if (pair)
+          @(cor_access_done);
+        else
+          @(posedge pclk);
+        #(at);
+        fall_at = $realtime;
+        presetn = 1'b0;
+        #20.0;
+        presetn = 1'b1;
+      end
+    join
+    apb_request_pair = 0;
+    launched   = cor_setup_address == address && cor_setup_at > start && cor_launch_at < fall_at;
+    unlaunched = aborted && cor_setup_address == address && cor_setup_at > start &&
+                 cor_setup_at < fall_at && !launched;
+    cleared    = !aborted || launched;
+    if (!aborted && (error || value !== held))
+      fail($sformatf("read completed across presetn returns %0d, pslverr %b, expected %0d", value,
+                     error, held));
+    wait_ready();
+    apb_read(address, value);
+    model.count[EV_DECAP_MALFORMED] = 0;
+    if (value !== (cleared ? 32'h0 : held))
+      fail($sformatf({"DECAP_MALFORMED reads %0d after presetn fell %0.1f ns after %s, in a ",
+                      "clear-on-read read of %0d that was %s and %s before the fall"}, value, at,
+                     pair ? "the first completion of a pair" : "the request", held,
+                     aborted ? "abandoned" : "completed", launched ? "launched" : "not launched"));
+  endtask
+
+  task automatic cor_presetn_sweep();
+    logic [31:0] value;
+    int          access_ns;
+    int          cleared[2];
+    int          kept[2];
+    int          between;
+    bit          outcome;
+    bit          unlaunched;
+    string       kind;
+
+    apb_read(REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED), value);
+    model.count[EV_DECAP_MALFORMED] = 0;
+    access_ns = apb_last_cycles * 5 + 10;
+    between   = 0;
+    for (int pair = 0; pair < 2; pair++) begin
+      cleared[pair] = 0;
+      kept[pair]    = 0;
+      for (real at = 0.3; at < access_ns + (pair ? 15.0 : 8.0); at += 1.7) begin
+        cor_presetn_trial(at, pair, outcome, unlaunched);
+        if (outcome)
+          cleared[pair]++;
+        else
+          kept[pair]++;
+        between += unlaunched;
+      end
+      if (cleared[pair] == 0 || kept[pair] == 0)
+        fail($sformatf("presetn in a clear-on-read read: counter cleared in %0d trials, kept in %0d",
+                       cleared[pair], kept[pair]));
+      kind = pair ? "back-to-back" : "lone";
+      note($sformatf("presetn in a %s clear-on-read read: counter cleared in %0d trials, kept in %0d",
+                     kind, cleared[pair], kept[pair]));
+    end
+    if (between == 0)
+      fail("presetn never fell between the setup and launch edges of a clear-on-read read");
+    apb_expect(REG_CTRL, 32'h7, "CTRL after presetn");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core reset
+  // ---------------------------------------------------------------------------
+
+  task automatic cor_core_reset();
+    counter_traffic();
+    clear_on_read_set(1);
+    core_reset(0.3, 0);
+    wait_ready();
+    apb_expect(REG_CTRL, 32'h2, "CTRL after rst_n");
+    check_counters();
+
+    // decap is open after reset, and reads leave the counter as it is
+    runts(5);
+    expect_counter_value(EV_DECAP_MALFORMED, 5, "after rst_n and five runts");
+    expect_counter_value(EV_DECAP_MALFORMED, 5, "read again after rst_n");
+    expect_counter_value(EV_DECAP_FRAMES_IN, 5, "after rst_n and five runts");
+    setup_standard();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+  // ---------------------------------------------------------------------------
+
+  task automatic test_clear_on_read();
+    longint boundary[3];
+
+    // ID and the bit after reset
+    apb_expect(REG_ID, ID_RELEASE_1_3, "ID of release 1.3");
+    apb_expect(REG_CTRL, 32'h2, "CTRL after reset");
+    reg_write(REG_CTRL, 32'hffff_fffe);
+    apb_expect(REG_CTRL, 32'h6, "CTRL after writing all ones but ENCAP_EN");
+    reg_write(REG_CTRL, 32'h2);
+    apb_expect(REG_CTRL, 32'h2, "CTRL after clearing CLEAR_ON_READ");
+
+    setup_standard();
+    cor_reads();
+
+    cor_calibrate();
+    clear_on_read_set(0);
+    cor_sweep(EV_DECAP_FRAMES_IN, 0, -6, 12, boundary[0]);
+    clear_on_read_set(1);
+    cor_sweep(EV_DECAP_FRAMES_IN, 1, -6, 12, boundary[1]);
+    cor_sweep(EV_DECAP_MALFORMED, 1, -6, 12, boundary[2]);
+    if (boundary[0] != boundary[1])
+      fail($sformatf("DECAP_FRAMES_IN value taken at offset %0d with CLEAR_ON_READ at 0, %0d at 1",
+                     boundary[0], boundary[1]));
+
+    cor_carry(boundary[1]);
+    cor_workload();
+    cor_presetn_sweep();
+    cor_core_reset();
+    final_checks();
+  endtask
+
+  // ===========================================================================
   // Run control
   // ===========================================================================
 
@@ -3337,6 +3832,7 @@
       "mixed":        test_mixed();
       "random":       test_random();
       "dscp":         u_dscp.test_dscp();
+      "clear_on_read": test_clear_on_read();
       default:        fail({"unknown test ", name});
     endcase
   endtask
diff -ru a/tb/cte_tb_dscp.sv b/tb/cte_tb_dscp.sv
--- a/tb/cte_tb_dscp.sv
+++ b/tb/cte_tb_dscp.sv
@@ -501,7 +501,7 @@
     expect_map(MAP0_RESET, MAP1_RESET, "after a write to 0x03C");
 
     announce("ID read");
-    cte_tb.apb_expect(REG_ID, 32'h4354_4502, "ID read: release 1.1 ID");
+    cte_tb.apb_expect(REG_ID, 32'h4354_4503, "ID read: release 1.3 ID");
 
     // reset map on the wire: the release 1.0 TOS
     for (int p = 0; p < 8; p++)
diff -ru a/tb/cte_tb_model.sv b/tb/cte_tb_model.sv
--- a/tb/cte_tb_model.sv
+++ b/tb/cte_tb_model.sv
@@ -85,6 +85,7 @@
     logic [47:0]  nexthop[NEXTHOPS];
     int           timeout;
     int           tick_div;
+    bit           clear_on_read;
     logic [7:0][5:0] dscp_map;
     logic [6:0]   irq_status;
     longint       count[EVENTS];
@@ -139,6 +140,7 @@
       ttl        = 8'h40;
       timeout    = 32'h3e8;
       tick_div   = 32'h44c;
+      clear_on_read = 0;
       irq_status = '0;
       for (int p = 0; p < 8; p++)
         dscp_map[p] = 6'(8 * p);
@@ -190,6 +192,7 @@
         REG_TIMEOUT:    timeout        = int'(value[15:0]);
         REG_TICK_DIV:   tick_div       = int'(value[15:0]);
         REG_IRQ_STATUS: irq_status     = irq_status & ~value[6:0];
+        REG_CTRL:       clear_on_read  = value[2];
         default: begin
           if (address >= REG_NEXTHOP && address < REG_NEXTHOP + 12'h080) begin
             index = int'(address - REG_NEXTHOP) / 8;
diff -ru a/tb/unit/cte_control_tb.sv b/tb/unit/cte_control_tb.sv
--- a/tb/unit/cte_control_tb.sv
+++ b/tb/unit/cte_control_tb.sv
@@ -100,6 +100,7 @@
   cte_regs u_regs (
     .clk            (clk),
     .rst            (rst),
+    .test_enable    (1'b0),
     .access_request (access_request),
     .access_write   (access_write),
     .access_addr    (access_addr),
@@ -164,6 +165,26 @@
     end
   end
 
+  // clk edges of the watched counter's latest event and of the latest counter
+  // access, with the carry seen at that access
+  localparam int WATCHED = EV_REASM_DONE;
+
+  int   clk_count   = 0;
+  int   event_edge  = -100;
+  int   access_edge = -100;
+  logic carry_at_access;
+
+  always @(posedge clk) begin
+    clk_count <= clk_count + 1;
+    if (u_regs.event_q[WATCHED]) begin
+      event_edge <= clk_count;
+    end
+    if (u_regs.stage1_q && u_regs.in_counter_q) begin
+      access_edge     <= clk_count;
+      carry_at_access <= u_regs.count_carry_q[WATCHED];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // APB tasks
   // ---------------------------------------------------------------------------
@@ -243,6 +264,116 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Counter state and events
+  // ---------------------------------------------------------------------------
+
+  // The top bench cannot count to the top half, so the counter is loaded by
+  // force between counter clock pulses.
+  logic [31:0] load_value;
+
+  task automatic load_counter(input logic [31:0] value);
+    load_value = value;
+    @(negedge clk);
+    force u_regs.count_low_q[WATCHED]   = load_value[15:0];
+    force u_regs.count_high_q[WATCHED]  = load_value[31:16];
+    force u_regs.count_carry_q[WATCHED] = 1'b0;
+    #10;
+    release u_regs.count_low_q[WATCHED];
+    release u_regs.count_high_q[WATCHED];
+    release u_regs.count_carry_q[WATCHED];
+  endtask
+
+  task automatic pulse_events(input int n, input int count);
+    repeat (count) begin
+      @(posedge clk);
+      events[n] <= 1'b1;
+      @(posedge clk);
+      events[n] <= 1'b0;
+    end
+    repeat (4) @(posedge clk);
+  endtask
+
+  // A read of the watched counter with one event placed the given number of
+  // clk edges after the request crosses, then a second read. Returns both
+  // values, the event's edge relative to the edge at which the first read
+  // took the counter, and whether a carry was pending at that edge.
+  task automatic read_with_event(input int offset, output logic [31:0] value,
+                                 output logic [31:0] rest, output int position,
+                                 output logic pending);
+    logic error;
+    fork
+      apb_access(1'b0, REG_COUNTER + 12'(4 * WATCHED), '0, value, error);
+      begin
+        wait (u_apb.request_p);
+        repeat (offset + 1) @(negedge clk);
+        events[WATCHED] = 1'b1;
+        @(negedge clk);
+        events[WATCHED] = 1'b0;
+      end
+    join
+    position = event_edge - access_edge;
+    pending  = carry_at_access;
+    repeat (4) @(posedge clk);
+    apb_access(1'b0, REG_COUNTER + 12'(4 * WATCHED), '0, rest, error);
+  endtask
+
+  // Sweep of one event across the clear edge of a read with clear-on-read,
+  // from the given start value. An event at the clear edge or after it is
+  // left in the counter, one before it is in the value read, or dropped by a
+  // full counter.
+  task automatic clear_edge_sweep(input logic [31:0] start, input string name);
+    logic [31:0] value;
+    logic [31:0] rest;
+    logic [31:0] want;
+    int          position;
+    logic        pending;
+    bit          met;
+    bit          carried;
+    bit          need_carry;
+
+    met        = 0;
+    carried    = 0;
+    need_carry = start[15:0] == 16'hFFFF && start != 32'hFFFF_FFFF;
+
+    // The request crosses in a varying number of clk edges, so a pass can
+    // step over the clear edge. Up to four passes are made.
+    for (int step = 0; step < 8 || (step < 32 && !(met && (carried || !need_carry))); step++) begin
+      int offset;
+      offset = step % 8;
+      load_counter(start);
+      read_with_event(offset, value, rest, position, pending);
+      if (position < 0) begin
+        want = (start == 32'hFFFF_FFFF) ? start : start + 1;
+        if (value !== want || rest !== 32'd0) begin
+          $error("%s: event %0d edges before the clear edge, read %h then %h, expected %h then 0",
+                 name, -position, value, rest, want);
+          errors++;
+        end
+        if (position == -1 && pending) begin
+          carried = 1;
+        end
+      end else begin
+        if (value !== start || rest !== 32'd1) begin
+          $error("%s: event %0d edges after the clear edge, read %h then %h, expected %h then 1",
+                 name, position, value, rest, start);
+          errors++;
+        end
+        if (position == 0) begin
+          met = 1;
+        end
+      end
+    end
+    if (!met) begin
+      $error("%s: no event met the clear edge", name);
+      errors++;
+    end
+    if (need_carry && !carried) begin
+      $error("%s: no read met a pending carry", name);
+      errors++;
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sequence
   // ---------------------------------------------------------------------------
 
@@ -382,6 +513,37 @@
     check_reg(REG_TTL, 32'h0000_0077);
     check_reg(REG_ID, CTE_ID_VALUE);
 
+    // Clear-on-read
+    check_reg(REG_ID, 32'h4354_4503);
+    write_reg(REG_CTRL, 32'h0000_0006);
+    check_reg(REG_CTRL, 32'h0000_0006);
+    pulse_events(WATCHED, 3);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd3);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd0);
+    clear_edge_sweep(32'd41, "low count");
+    clear_edge_sweep(32'h0000_FFFF, "carry into bit 16");
+
+    // Full counter and a carry at the top, from a forced state
+    write_reg(REG_CTRL, 32'h0000_0002);
+    load_counter(32'hFFFF_FFFF);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
+    pulse_events(WATCHED, 2);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
+    load_counter(32'hFFFF_FFFD);
+    pulse_events(WATCHED, 3);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
+    load_counter(32'hFFFE_FFFF);
+    pulse_events(WATCHED, 1);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_0000);
+    write_reg(REG_CTRL, 32'h0000_0006);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_0000);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd0);
+    load_counter(32'hFFFF_FFFF);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
+    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd0);
+    clear_edge_sweep(32'hFFFF_FFFF, "full counter");
+    clear_edge_sweep(32'hFFFE_FFFF, "carry into the full top half");
+
     if (errors == 0) begin
       $display("PASS cte_control_tb");
     end else begin
@@ -391,7 +553,7 @@
   end
 
   initial begin
-    #5_000_000;
+    #10_000_000;
     $error("time-out");
     $finish;
   end
