// =============================================================================
// decap_latency_probe.sv : first-beat decap latencies on an idle engine
// =============================================================================

// A probe of the run record *Release 1.5 documents: decap latencies and the
// refusal after resets*, not a test: make and CI do not run it, and it
// passes or fails nothing. It sends packets to decap_in with decap_out ready
// and prints each latency, as block specification 5.5 measures it: a whole
// frame from the edge that takes its first beat, a reassembled frame from the
// edge that takes the completing fragment's last beat, to the edge that
// transfers the first beat out. +mode= selects the sweep (see the initial
// block at the end), +part= and +parts= split it over processes.
module decap_latency_probe;
  timeunit 1ns;
  timeprecision 1ps;
  import cte_pkg::*;
  import cte_tb_pkg::*;
  import cte_tb_model::*;

  real    period_ns = 0.8;
  logic   clk = 1'b0, pclk = 1'b0, rst_n = 1'b0, presetn = 1'b0;
  longint cycle = 0;

  initial begin
    #0.25;
    forever begin clk = 1'b1; #0.4; clk = 1'b0; #0.4; end
  end
  initial begin
    #1.337;
    forever begin pclk = 1'b1; #2.5; pclk = 1'b0; #2.5; end
  end
  always @(posedge clk) cycle <= cycle + 1;

  logic [127:0] decap_in_tdata = '0;
  logic [15:0]  decap_in_tkeep = '0, decap_in_tuser = '0;
  logic         decap_in_tlast = 1'b0, decap_in_tvalid = 1'b0, decap_in_tready;
  logic [127:0] decap_out_tdata, encap_out_tdata;
  logic [15:0]  decap_out_tkeep, decap_out_tuser, encap_out_tkeep, encap_out_tuser;
  logic         decap_out_tlast, decap_out_tvalid, encap_out_tlast, encap_out_tvalid, encap_in_tready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0, apb_prdata;
  logic         apb_pready, apb_pslverr, irq;
  logic [15:0]  scan_out;

  cte dut (
    .clk(clk), .rst_n(rst_n),
    .encap_in_tdata(128'h0), .encap_in_tkeep(16'h0), .encap_in_tlast(1'b0),
    .encap_in_tuser(16'h0), .encap_in_tvalid(1'b0), .encap_in_tready(encap_in_tready),
    .decap_out_tdata(decap_out_tdata), .decap_out_tkeep(decap_out_tkeep),
    .decap_out_tlast(decap_out_tlast), .decap_out_tuser(decap_out_tuser),
    .decap_out_tvalid(decap_out_tvalid), .decap_out_tready(1'b1),
    .decap_in_tdata(decap_in_tdata), .decap_in_tkeep(decap_in_tkeep),
    .decap_in_tlast(decap_in_tlast), .decap_in_tuser(decap_in_tuser),
    .decap_in_tvalid(decap_in_tvalid), .decap_in_tready(decap_in_tready),
    .encap_out_tdata(encap_out_tdata), .encap_out_tkeep(encap_out_tkeep),
    .encap_out_tlast(encap_out_tlast), .encap_out_tuser(encap_out_tuser),
    .encap_out_tvalid(encap_out_tvalid), .encap_out_tready(1'b1),
    .pclk(pclk), .presetn(presetn),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  task automatic apb_write(input logic [11:0] a, input logic [31:0] v);
    @(posedge pclk); #0.1;
    apb_paddr = a; apb_pwdata = v; apb_pwrite = 1; apb_psel = 1; apb_penable = 0;
    @(posedge pclk); #0.1;
    apb_penable = 1;
    do @(posedge pclk); while (!apb_pready);
    if (apb_pslverr) $display("PROBE NOTE apb write %h refused", a);
    #0.1;
    apb_psel = 0; apb_penable = 0; apb_pwrite = 0;
  endtask

  // ---------------------------------------------------------------- source
  cte_model model = new();
  frame_c   pq[$];
  int       gq[$];
  frame_c   cur;
  int       beat = 0, idle_left = -1;
  bit       sending = 0, fire = 0;

  always @(posedge clk) fire = decap_in_tvalid && decap_in_tready && rst_n;

  always @(negedge clk) begin
    if (fire) begin
      beat++;
      if (beat == cur.beats()) sending = 0;
    end
    if (!sending && pq.size() > 0) begin
      if (idle_left < 0) idle_left = gq[0];
      if (idle_left == 0) begin
        cur = pq.pop_front();
        void'(gq.pop_front());
        beat = 0; sending = 1; idle_left = -1;
      end else idle_left--;
    end
    if (sending) begin
      cur.get_beat(beat, decap_in_tdata, decap_in_tkeep, decap_in_tlast, decap_in_tuser);
      decap_in_tvalid = 1'b1;
    end else begin
      decap_in_tdata = '0; decap_in_tkeep = '0; decap_in_tlast = 0; decap_in_tuser = '0;
      decap_in_tvalid = 1'b0;
    end
  end

  // trace
  always @(posedge clk) if ($test$plusargs("trace") && rst_n) begin
    string t;
    t = "";
    if (decap_in_tvalid && decap_in_tready) t = {t, decap_in_tlast ? " IN_LAST" : " in"};
    if (dut.u_decap_ingress.pop) t = {t, $sformatf(" pop%0d%s", dut.u_decap_ingress.head_index_q, dut.u_decap_ingress.send ? "s" : "")};
    if (dut.u_decap_ingress.check2_valid_q) t = {t, " desc"};
    if (dut.u_reasm.accept) t = {t, dut.u_reasm.first_beat ? " R_FIRST" : dut.u_reasm.frag_last ? " R_LAST" : " r"};
    if (dut.u_reasm.decide_apply) t = {t, " DECIDE"};
    if (dut.u_reasm.finish_frame) t = {t, " FINISH"};
    if (dut.u_reasm.u_queue.sorted_valid) t = {t, " SORTED"};
    if (dut.u_reasm.pop) t = {t, " QPOP"};
    if (dut.u_reasm.read_grant) t = {t, $sformatf(" GRANT%0d", dut.u_reasm.read_line)};
    if (dut.u_reasm.line_pop) t = {t, " LPOP"};
    if (dut.u_reasm.reasm_valid && dut.u_reasm.reasm_ready) t = {t, " RBEAT"};
    if (dut.u_decap_convert.emit) t = {t, " CEMIT"};
    if (decap_out_tvalid) t = {t, " OUT"};
    if (t != "") $display("%0d:%s", cycle, t);
  end

  // -------------------------------------------------------------- recorder
  longint taken_first[$], taken_last[$], out_first[$];
  bit     out_reasm[$];
  bit     in_pkt = 0, out_in = 0;

  always @(posedge clk) if (rst_n) begin
    if (decap_in_tvalid && decap_in_tready) begin
      if (!in_pkt) taken_first.push_back(cycle);
      in_pkt = !decap_in_tlast;
      if (decap_in_tlast) taken_last.push_back(cycle);
    end
    if (decap_out_tvalid) begin
      if (!out_in) begin
        out_first.push_back(cycle);
        out_reasm.push_back(decap_out_tuser[USER_REASM_BIT]);
      end
      out_in = !decap_out_tlast;
    end
  end

  task automatic clear();
    taken_first.delete(); taken_last.delete(); out_first.delete(); out_reasm.delete();
  endtask

  task automatic send(input frame_c p, input int gap);
    pq.push_back(p); gq.push_back(gap);
  endtask

  task automatic settle(input int cycles = 150);
    wait (pq.size() == 0 && !sending);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- packets
  int unsigned id_next = 16'h100;

  function automatic capwap_options_t opts(input int ap, input int ihl, input int hlen);
    capwap_options_t o;
    o      = cte_tb_stimulus::ap_options(model, ap);
    o.ihl  = 4'(ihl);
    o.hlen = 5'(hlen);
    return o;
  endfunction

  function automatic frame_c dot11_of(input int size, input bit snap_bad = 0);
    dot11_options_t d;
    frame_c e;
    e = make_ethernet(48'h0200_0000_1111, 48'h0200_0000_2222, 16'h0800, size - 20);
    d = dot11_default();
    d.snap_bad = snap_bad;
    return make_dot11(e, d);
  endfunction

  function automatic frame_c whole_pkt(input int ap, input int size, input int ihl, input int hlen,
                                       input bit snap_bad = 0, input bit bad_sum = 0);
    capwap_options_t o;
    frame_c d;
    o = opts(ap, ihl, hlen);
    o.checksum_bad = bad_sum;
    d = dot11_of(size, snap_bad);
    return make_capwap(o, d, 0, d.size());
  endfunction

  function automatic frame_c piece(input int ap, input frame_c d, input int offset, input int size,
                                   input bit last, input logic [15:0] id, input int ihl, input int hlen);
    capwap_options_t o;
    o             = opts(ap, ihl, hlen);
    o.f           = 1'b1;
    o.l           = last;
    o.offset      = offset;
    o.fragment_id = id;
    return make_capwap(o, d, offset, size);
  endfunction

  // ---------------------------------------------------------- whole sweep
  // prev kinds: 0 whole, 1 convert-bad, 2 malformed, 3 first fragment,
  // 4 middle fragment, 5 completing fragment (single), 6 fragment then
  // malformed, 7 fragment then whole convert-bad
  task automatic whole_case(input int kind, input int ihl, input int hlen, input int plen,
                            input int gap, input int wlen);
    frame_c d, tail;
    logic [15:0] id;
    int n_before;
    int lat;
    id = 16'(id_next++);
    clear();
    // middle fragment: open the context first
    if (kind == 4) begin
      d = dot11_of(plen + 64);
      send(piece(3, d, 0, 32, 0, id, 5, 2), 0);
      settle();
      clear();
    end else if (kind == 3 || kind == 6 || kind == 7) begin
      d = dot11_of(plen + 32);
    end
    case (kind)
      0: send(whole_pkt(1, plen, ihl, hlen), 0);
      1: send(whole_pkt(1, plen, ihl, hlen, 1, 0), 0);
      2: send(whole_pkt(1, plen, ihl, hlen, 0, 1), 0);
      3: send(piece(3, d, 0, (plen / 8) * 8, 0, id, ihl, hlen), 0);
      4: send(piece(3, d, 32, (plen / 8) * 8, 0, id, ihl, hlen), 0);
      5: begin d = dot11_of(plen); send(piece(3, d, 0, d.size(), 1, id, ihl, hlen), 0); end
      6: begin send(piece(3, d, 0, (plen / 8) * 8, 0, id, 5, 2), 0);
               send(whole_pkt(1, 80, ihl, hlen, 0, 1), 0); end
      7: begin send(piece(3, d, 0, (plen / 8) * 8, 0, id, 5, 2), 0);
               send(whole_pkt(1, 80, ihl, hlen, 1, 0), 0); end
    endcase
    send(whole_pkt(2, wlen, 5, 2), gap);
    settle();
    begin
      int wi = -1;
      for (int i = 0; i < out_first.size(); i++) if (!out_reasm[i]) wi = i;
      if (wi < 0) $display("PROBE NOTE whole frame not out kind %0d taken %p out %p", kind, taken_first, out_first);
      else begin
        lat = int'(out_first[wi] - taken_first[taken_first.size() - 1]);
        if ($test$plusargs("verbose")) $display("taken %p last %p out %p reasm %p", taken_first, taken_last, out_first, out_reasm);
        $display("WHOLE kind=%0d ihl=%0d hlen=%0d plen=%0d gap=%0d wlen=%0d lat=%0d others=%0d",
                 kind, ihl, hlen, plen, gap, wlen, lat, out_first.size() - 1);
      end
    end
    // close the context of an open fragment
    if (kind == 3 || kind == 6 || kind == 7) begin
      send(piece(3, d, (plen / 8) * 8, d.size() - (plen / 8) * 8, 1, id, 5, 2), 0);
      settle();
    end else if (kind == 4) begin
      send(piece(3, d, 32 + (plen / 8) * 8, d.size() - 32 - (plen / 8) * 8, 1, id, 5, 2), 0);
      send(piece(3, d, 32 + (plen / 8) * 8, 0, 0, id, 5, 2), 0);
      settle();
    end
  endtask

  // ---------------------------------------------------------- reasm sweep
  // a frame of n fragments, sizes in 8-byte words (last piece any size),
  // sent in order perm with gaps
  task automatic reasm_case(input int n, input int sizes[4], input int perm[4], input int gaps[4],
                            input int tag);
    frame_c d, p[4];
    int offs[4], total;
    logic [15:0] id;
    int lat, lastbeats;
    id = 16'(id_next++);
    total = 0;
    for (int k = 0; k < n; k++) begin offs[k] = total; total += sizes[k]; end
    d = dot11_of(total);
    for (int k = 0; k < n; k++) p[k] = piece(4, d, offs[k], sizes[k], k == n - 1, id, 5, 2);
    clear();
    for (int k = 0; k < n; k++) send(p[perm[k]], gaps[k]);
    settle(200);
    lastbeats = p[perm[n-1]].beats();
    if (out_first.size() != 1 || !out_reasm[0])
      $display("PROBE NOTE reasm outs %0d n=%0d sizes=%0d,%0d,%0d,%0d perm=%0d%0d%0d%0d", out_first.size(), n, sizes[0], sizes[1], sizes[2], sizes[3], perm[0], perm[1], perm[2], perm[3]);
    else begin
      lat = int'(out_first[0] - taken_last[n - 1]);
      $display("REASM tag=%0d n=%0d sizes=%0d,%0d,%0d,%0d perm=%0d%0d%0d%0d gaps=%0d,%0d,%0d,%0d lastbeats=%0d lat=%0d",
               tag, n, sizes[0], sizes[1], sizes[2], sizes[3], perm[0], perm[1], perm[2], perm[3],
               gaps[0], gaps[1], gaps[2], gaps[3], lastbeats, lat);
    end
  endtask


  // ---------------------------------------------------------- chains
  // random chains of whole (W), convert-bad (C), malformed (M) packets and
  // non-completing fragments (F); every W is measured
  task automatic chain_case(input int len, input int tag, input int maxgap);
    frame_c d, pk;
    frame_c open_d[$];
    int open_off[$];
    logic [15:0] open_id[$];
    string desc;
    int wi[$];      // packet index of each valid W
    int kinds[$], ihls[$], gaps[$];
    clear();
    desc = "";
    for (int i = 0; i < len; i++) begin
      int k, ihl, hlen, size, gap;
      k = rnd(0, 3);
      ihl = (rnd(0, 2) == 0) ? 5 : rnd(5, 15);
      hlen = (rnd(0, 2) == 0) ? 2 : rnd(2, 16);
      size = rnd(40, 300);
      gap = (rnd(0, 1) == 0) ? 0 : rnd(0, maxgap);
      if (i == len - 1) begin k = 0; ihl = 5; hlen = 2; end
      case (k)
        0: pk = whole_pkt(1, size, ihl, hlen);
        1: pk = whole_pkt(1, size, ihl, hlen, 1, 0);
        2: pk = whole_pkt(1, size, ihl, hlen, 0, 1);
        3: begin
             logic [15:0] id = 16'(id_next++);
             int s8 = 8 * rnd(2, 37);
             d = dot11_of(s8 + 40);
             pk = piece(3, d, 0, s8, 0, id, ihl, hlen);
             open_d.push_back(d); open_off.push_back(s8); open_id.push_back(id);
           end
      endcase
      if (k == 0) wi.push_back(i);
      kinds.push_back(k); ihls.push_back(ihl); gaps.push_back(gap);
      desc = {desc, $sformatf(" %s%0d/%0d/g%0d", (k == 0) ? "W" : (k == 1) ? "C" : (k == 2) ? "M" : "F",
                              ihl, hlen, gap)};
      send(pk, gap);
    end
    settle(200);
    if (out_first.size() != wi.size()) $display("PROBE NOTE chain %0d outs %0d want %0d", tag, out_first.size(), wi.size());
    else begin
      string lats = "";
      foreach (wi[j]) lats = {lats, $sformatf(" %0d:%0d", wi[j], int'(out_first[j] - taken_first[wi[j]]))};
      $display("CHAIN tag=%0d seq=%s lats=%s", tag, desc, lats);
    end
    foreach (open_d[j]) send(piece(3, open_d[j], open_off[j], open_d[j].size() - open_off[j], 1, open_id[j], 5, 2), 0);
    settle(200);
  endtask


  // alternating chains: pattern string of W/F/M/C/w (w: whole IHL 15), all
  // IHL 5 HLEN 2 unless w, gap 0, sizes from the size plusargs
  task automatic pattern_case(input string pat, input int wsize, input int fsize, input int tag);
    frame_c d, pk;
    frame_c open_d[$];
    int open_off[$];
    logic [15:0] open_id[$];
    int wi[$];
    string lats;
    clear();
    for (int i = 0; i < pat.len(); i++) begin
      case (pat[i])
        "W": begin pk = whole_pkt(1, wsize, 5, 2); wi.push_back(i); end
        "w": begin pk = whole_pkt(1, wsize, 15, 2); end
        "C": pk = whole_pkt(1, wsize, 5, 2, 1, 0);
        "M": pk = whole_pkt(1, wsize, 5, 2, 0, 1);
        "F": begin
               logic [15:0] id = 16'(id_next++);
               d = dot11_of(fsize + 40);
               pk = piece(3, d, 0, fsize, 0, id, 5, 2);
               open_d.push_back(d); open_off.push_back(fsize); open_id.push_back(id);
             end
      endcase
      send(pk, 0);
    end
    settle(300);
    lats = "";
    begin
      int o = 0;
      for (int i = 0; i < pat.len(); i++) begin
        if (pat[i] == "W" || pat[i] == "w") begin
          if (pat[i] == "W") lats = {lats, $sformatf(" %0d:%0d", i, int'(out_first[o] - taken_first[i]))};
          o++;
        end
      end
    end
    $display("PATTERN tag=%0d pat=%s wsize=%0d fsize=%0d lats=%s", tag, pat, wsize, fsize, lats);
    foreach (open_d[j]) send(piece(3, open_d[j], open_off[j], open_d[j].size() - open_off[j], 1, open_id[j], 5, 2), 0);
    settle(300);
  endtask

  int unsigned rs = 1;
  function automatic int rnd(input int lo, input int hi);
    rs = rs * 1103515245 + 12345;
    return lo + int'((rs >> 8) % (hi - lo + 1));
  endfunction

  initial begin
    string mode;
    int part, parts, tick_div, count;
    if (!$value$plusargs("mode=%s", mode)) mode = "whole";
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (!$value$plusargs("parts=%d", parts)) parts = 1;
    if (!$value$plusargs("tick_div=%d", tick_div)) tick_div = -1;
    if (!$value$plusargs("count=%d", count)) count = 1000;
    rs = 7 + part * 7919;
    random_seed(11 + part);
    #50.0; presetn = 1'b1; #3.1; rst_n = 1'b1;
    repeat (100) @(posedge clk);
    if (tick_div >= 0) apb_write(REG_TICK_DIV, tick_div);
    repeat (100) @(posedge clk);
    if (mode == "whole") begin
      int index, kinds[$], hlens[$], plens[$], wlens[$];
      index = 0;
      kinds = '{0, 1, 2, 3, 4, 5, 6, 7};
      hlens = '{2, 3, 6, 16};
      plens = '{16, 40, 120, 300};
      wlens = '{48, 200};
      foreach (kinds[a]) for (int ihl = 5; ihl <= 15; ihl++) foreach (hlens[b]) foreach (plens[c])
        for (int gap = 0; gap <= 16; gap++) foreach (wlens[e]) begin
          if (index % parts == part) begin
            int pl;
            pl = plens[c];
            if ((kinds[a] <= 2 || kinds[a] == 5) && pl < 40) pl = 40;
            whole_case(kinds[a], ihl, hlens[b], pl, gap, wlens[e]);
          end
          index++;
        end
    end else if (mode == "whole_long") begin
      // long gaps after each kind, IHL 5
      for (int kind = 0; kind <= 7; kind++) for (int gap = 12; gap <= 60; gap += 4)
        if ((kind * 100 + gap) % parts == part) whole_case(kind, 5, 2, 120, gap, 100);
    end else if (mode == "reasm") begin
      for (int t = 0; t < count; t++) begin
        int n, sizes[4], perm[4], gaps[4];
        n = rnd(2, 4);
        for (int k = 0; k < 4; k++) begin
          int s;
          s = rnd(0, 5);
          sizes[k] = (s == 0) ? 8 : (s == 1) ? 16 : (s == 2) ? 8 * rnd(3, 8) : 8 * rnd(9, 40);
          perm[k] = k; gaps[k] = rnd(0, 12);
        end
        sizes[n - 1] = sizes[n - 1] - rnd(0, 7);
        if (sizes[n - 1] < 1) sizes[n - 1] = 1;
        gaps[0] = 0;
        for (int k = n - 1; k > 0; k--) begin
          int j, x;
          j = rnd(0, k);
          x = perm[k]; perm[k] = perm[j]; perm[j] = x;
        end
        for (int k = n; k < 4; k++) begin sizes[k] = 0; perm[k] = 0; gaps[k] = 0; end
        reasm_case(n, sizes, perm, gaps, t);
      end
    end else if (mode == "chain") begin
      int maxgap, maxlen;
      if (!$value$plusargs("maxgap=%d", maxgap)) maxgap = 3;
      if (!$value$plusargs("maxlen=%d", maxlen)) maxlen = 6;
      for (int t = 0; t < count; t++) chain_case(rnd(2, maxlen), t, maxgap);
    end else if (mode == "pattern") begin
      string pat;
      int ws, fs;
      void'($value$plusargs("pat=%s", pat));
      if (!$value$plusargs("wsize=%d", ws)) ws = 60;
      if (!$value$plusargs("fsize=%d", fs)) fs = 16;
      pattern_case(pat, ws, fs, 0);
    end else if (mode == "reasm_set") begin
      // exhaustive: sizes from the set for the first n-1 pieces, the last
      // piece sized by plusarg; every order; gaps from the gap set
      int n, lastsize, szs[$], gset[$], t;
      int sizes[4], perm[4], gaps[4];
      if (!$value$plusargs("n=%d", n)) n = 4;
      if (!$value$plusargs("lastsize=%d", lastsize)) lastsize = 40;
      szs = '{8, 16, 24, 32, 40, 48, 56};
      gset = '{0, 1, 2, 3, 5, 7, 12};
      t = 0;
      foreach (szs[a]) foreach (szs[b]) foreach (szs[c]) begin
        if (n < 4 && c > 0) continue;
        if (n < 3 && b > 0) continue;
        sizes = '{0, 0, 0, 0};
        sizes[0] = szs[a];
        if (n >= 3) sizes[1] = szs[b];
        if (n >= 4) sizes[2] = szs[c];
        sizes[n - 1] = lastsize;
        if (n == 2) sizes[0] = szs[a];
        for (int p = 0; p < 24; p++) begin
          int q[$];
          int x;
          int ok;
          q = '{0, 1, 2, 3};
          x = p;
          ok = 1;
          for (int k = 0; k < 4; k++) begin
            int j;
            j = x % (4 - k);
            x = x / (4 - k);
            perm[k] = q[j];
            q.delete(j);
          end
          for (int k = 0; k < n; k++) if (perm[k] >= n) ok = 0;
          if (!ok) continue;
          for (int k = n; k < 4; k++) perm[k] = 0;
          gaps[0] = 0;
          for (int k = 1; k < 4; k++) gaps[k] = (k < n) ? gset[rnd(0, gset.size() - 1)] : 0;
          if ((t % parts) == part) reasm_case(n, sizes, perm, gaps, t);
          t++;
        end
      end
    end else if (mode == "one_frame") begin
      int sizes[4], perm[4], gaps[4], n;
      void'($value$plusargs("n=%d", n));
      void'($value$plusargs("s0=%d", sizes[0])); void'($value$plusargs("s1=%d", sizes[1]));
      void'($value$plusargs("s2=%d", sizes[2])); void'($value$plusargs("s3=%d", sizes[3]));
      void'($value$plusargs("p0=%d", perm[0])); void'($value$plusargs("p1=%d", perm[1]));
      void'($value$plusargs("p2=%d", perm[2])); void'($value$plusargs("p3=%d", perm[3]));
      void'($value$plusargs("g1=%d", gaps[1])); void'($value$plusargs("g2=%d", gaps[2]));
      void'($value$plusargs("g3=%d", gaps[3])); gaps[0] = 0;
      reasm_case(n, sizes, perm, gaps, 0);
    end else if (mode == "four_pieces") begin
      // a 40-byte frame in pieces at offsets 0, 24 (last), 8 and 16, sent in
      // that order 7, 12 and 2 idle cycles apart
      int sizes[4], perm[4], gaps[4];
      sizes = '{8, 8, 8, 16};
      perm  = '{0, 3, 1, 2};
      gaps  = '{0, 7, 12, 2};
      reasm_case(4, sizes, perm, gaps, 0);
    end
    $display("PROBE DONE");
    $finish;
  end
endmodule
