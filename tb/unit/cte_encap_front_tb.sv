// =============================================================================
// cte_encap_front_tb.sv : smoke test of the encap front
// =============================================================================

module cte_encap_front_tb;
  import cte_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit gates
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic ingress_wake;
  logic lookup_wake;
  logic tunnel_wake;
  logic ingress_enable_q = 1'b0;
  logic lookup_enable_q  = 1'b0;
  logic tunnel_enable_q  = 1'b0;
  logic ingress_clk;
  logic lookup_clk;
  logic tunnel_clk;

  always_ff @(posedge clk) begin
    ingress_enable_q <= rst | ingress_wake;
    lookup_enable_q  <= rst | lookup_wake;
    tunnel_enable_q  <= rst | tunnel_wake;
  end

  cte_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_enable_q),
    .test_enable (1'b0),
    .gated_clk   (ingress_clk)
  );

  cte_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_enable_q),
    .test_enable (1'b0),
    .gated_clk   (lookup_clk)
  );

  cte_clock_gate u_tunnel_gate (
    .clk         (clk),
    .enable      (tunnel_enable_q),
    .test_enable (1'b0),
    .gated_clk   (tunnel_clk)
  );

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  cfg_t                 cfg;
  logic                 drain;
  logic                 closed;
  logic [127:0]         encap_in_tdata;
  logic [15:0]          encap_in_tkeep;
  logic                 encap_in_tlast;
  logic [15:0]          encap_in_tuser;
  logic                 encap_in_tvalid;
  logic                 encap_in_tready;
  logic                 accept_ok;
  logic                 payload_valid;
  logic                 payload_ready;
  logic [127:0]         payload_data;
  logic [15:0]          payload_keep;
  logic                 payload_last;
  logic                 payload_first;
  logic                 frame_next;
  logic                 frame_valid;
  encap_frame_t         frame;
  logic                 station_next;
  logic                 station_valid;
  logic                 station_hit;
  logic [7:0]           station_tunnel;
  logic [3:0]           station_wlan;
  logic [2:0]           station_priority;
  encap_frame_t         station_frame;
  logic                 token_next;
  logic                 token_valid;
  encap_token_t         token;
  logic                 table_request;
  logic                 table_write;
  logic                 table_tunnel;
  logic [7:0]           table_index;
  logic [1:0]           table_way;
  logic [127:0]         table_wdata;
  logic                 station_done;
  logic [127:0]         station_rdata;
  logic                 tunnel_done;
  logic [127:0]         tunnel_rdata;
  bist_t                bist;
  logic [3:0]           station_fail;
  logic [1:0]           tunnel_fail;
  logic [EVENTS-1:0]    ingress_events;
  logic [EVENTS-1:0]    lookup_events;
  logic [EVENTS-1:0]    tunnel_events;

  cte_encap_ingress u_ingress (
    .clk             (ingress_clk),
    .rst             (rst),
    .active          (ingress_enable_q),
    .wake            (ingress_wake),
    .cfg             (cfg),
    .drain           (drain),
    .closed          (closed),
    .encap_in_tdata  (encap_in_tdata),
    .encap_in_tkeep  (encap_in_tkeep),
    .encap_in_tlast  (encap_in_tlast),
    .encap_in_tuser  (encap_in_tuser),
    .encap_in_tvalid (encap_in_tvalid),
    .encap_in_tready (encap_in_tready),
    .accept_ok       (accept_ok),
    .payload_valid   (payload_valid),
    .payload_ready   (payload_ready),
    .payload_data    (payload_data),
    .payload_keep    (payload_keep),
    .payload_last    (payload_last),
    .payload_first   (payload_first),
    .frame_next      (frame_next),
    .frame_valid     (frame_valid),
    .frame           (frame),
    .events          (ingress_events)
  );

  cte_station_lookup u_lookup (
    .clk              (lookup_clk),
    .rst              (rst),
    .active           (lookup_enable_q),
    .wake             (lookup_wake),
    .frame_next       (frame_next),
    .frame_valid      (frame_valid),
    .frame            (frame),
    .station_next     (station_next),
    .station_valid    (station_valid),
    .station_hit      (station_hit),
    .station_tunnel   (station_tunnel),
    .station_wlan     (station_wlan),
    .station_priority (station_priority),
    .station_frame    (station_frame),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_tunnel     (table_tunnel),
    .table_index      (table_index),
    .table_way        (table_way),
    .table_wdata      (table_wdata[63:0]),
    .table_done       (station_done),
    .table_rdata      (station_rdata),
    .bist             (bist),
    .bist_fail        (station_fail),
    .events           (lookup_events)
  );

  cte_tunnel_read u_tunnel (
    .clk              (tunnel_clk),
    .rst              (rst),
    .active           (tunnel_enable_q),
    .wake             (tunnel_wake),
    .station_next     (station_next),
    .station_valid    (station_valid),
    .station_hit      (station_hit),
    .station_tunnel   (station_tunnel),
    .station_wlan     (station_wlan),
    .station_priority (station_priority),
    .station_frame    (station_frame),
    .token_next       (token_next),
    .token_valid      (token_valid),
    .token            (token),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_tunnel     (table_tunnel),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (tunnel_done),
    .table_rdata      (tunnel_rdata),
    .bist             (bist),
    .bist_fail        (tunnel_fail),
    .events           (tunnel_events)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  int checks = 0;
  int errors = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Table models
  // ---------------------------------------------------------------------------

  logic [63:0]  station_model [256][4];
  logic [127:0] tunnel_model  [256];

  function automatic logic [47:0] mac_in_set(input logic [39:0] upper, input logic [7:0] set);
    logic [7:0] last;
    last = set ^ upper[7:0] ^ upper[15:8] ^ upper[23:16] ^ upper[31:24] ^ upper[39:32];
    return {upper, last};
  endfunction

  function automatic logic [63:0] station_entry(input logic [47:0] mac, input logic [7:0] tunnel,
                                                input logic valid, input logic [3:0] wlan,
                                                input logic [2:0] priority_level);
    station_t entry;
    entry.mac            = mac;
    entry.tunnel         = tunnel;
    entry.valid          = valid;
    entry.wlan           = wlan;
    entry.priority_level = priority_level;
    return entry;
  endfunction

  typedef struct {
    encap_token_t token;
    int           accept_edge;
  } expect_t;

  function automatic encap_token_t expected_token(input encap_frame_t fields);
    encap_token_t expect_token;
    station_t     entry;
    logic [7:0]   set;
    expect_token       = '0;
    expect_token.frame = fields;
    set                = station_hash(fields.da);
    for (int w = 0; w < 4; w++) begin
      entry = station_t'(station_model[set][w]);
      if (!expect_token.hit && entry.valid && entry.mac == fields.da) begin
        expect_token.hit            = 1'b1;
        expect_token.priority_level = entry.priority_level;
        expect_token.wlan           = entry.wlan;
        expect_token.tunnel         = tunnel_t'(tunnel_model[entry.tunnel]);
      end
    end
    return expect_token;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame source
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic [15:0]  user;
    int           gap;
  } beat_t;

  beat_t source_q [$];
  bit    presenting = 0;
  bit    gap_loaded = 0;
  int    gap_left   = 0;
  bit    in_taken   = 0;

  task automatic queue_frame(input logic [47:0] da, input logic [47:0] sa, input int length,
                             input int gap, input int beat_gap);
    logic [7:0] bytes [];
    beat_t      beat;
    int         beats;
    bytes = new[length];
    foreach (bytes[i]) begin
      bytes[i] = 8'($urandom);
    end
    for (int i = 0; i < 6; i++) begin
      bytes[i]     = da[47-8*i -: 8];
      bytes[6 + i] = sa[47-8*i -: 8];
    end
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      beat.data = '0;
      beat.keep = '0;
      for (int n = 0; n < 16; n++) begin
        if (16 * b + n < length) begin
          beat.data[8*n +: 8] = bytes[16*b + n];
          beat.keep[n]        = 1'b1;
        end
      end
      beat.last = (b == beats - 1);
      beat.user = (b == 0) ? 16'(length) : 16'd0;
      beat.gap  = (b == 0) ? gap : beat_gap;
      source_q.push_back(beat);
    end
  endtask

  // Inputs change on the falling edge only.
  always @(negedge clk) begin
    if (in_taken) begin
      void'(source_q.pop_front());
      in_taken   = 0;
      presenting = 0;
      gap_loaded = 0;
    end
    if (!presenting && source_q.size() != 0) begin
      if (!gap_loaded) begin
        gap_left   = source_q[0].gap;
        gap_loaded = 1;
      end
      if (gap_left == 0) begin
        presenting = 1;
      end else begin
        gap_left--;
      end
    end
    encap_in_tvalid = presenting;
    if (presenting) begin
      encap_in_tdata = source_q[0].data;
      encap_in_tkeep = source_q[0].keep;
      encap_in_tlast = source_q[0].last;
      encap_in_tuser = source_q[0].user;
    end else begin
      encap_in_tdata = {4{$urandom}};
      encap_in_tkeep = 16'($urandom);
      encap_in_tlast = 1'($urandom);
      encap_in_tuser = 16'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // Payload sink and accept_ok, as cte_encap_frag drives them
  // ---------------------------------------------------------------------------

  int random_ready    = 0;
  int accept_hold     = 0;
  int accept_low_left = 0;
  bit first_taken     = 0;

  always @(negedge clk) begin
    payload_ready = (random_ready == 0) || ($urandom_range(0, 99) < 60);
    if (first_taken) begin
      accept_low_left = accept_hold;
      first_taken     = 0;
    end
    if (accept_low_left > 0) begin
      accept_ok = 1'b0;
      accept_low_left--;
    end else begin
      accept_ok = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor on the rising edge
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         first;
  } payload_t;

  payload_t     payload_q [$];
  expect_t      expect_q  [$];
  int           edge_count      = 0;
  bit           port_in_frame   = 0;
  int           frames_accepted = 0;
  int           frame_events    = 0;
  int           last_first_edge = 0;
  int           accept_edges [$];
  int           taken_edges  [$];
  int           dones           = 0;
  int           tokens_hit      = 0;
  int           tokens_miss     = 0;
  logic [127:0] done_rdata;

  always @(posedge clk) begin
    edge_count++;
    if (!rst) begin

      // port transfers
      if (encap_in_tvalid && encap_in_tready) begin
        payload_t     beat;
        encap_frame_t fields;
        expect_t      expect_entry;
        beat.data  = encap_in_tdata;
        beat.keep  = encap_in_tkeep;
        beat.last  = encap_in_tlast;
        beat.first = !port_in_frame;
        payload_q.push_back(beat);
        if (!port_in_frame) begin
          check(accept_ok === 1'b1, "first beat taken while accept_ok is 0");
          check(cfg.encap_en && !drain, "first beat taken while closed");
          check(edge_count - last_first_edge >= 4 || frames_accepted == 0,
                "first beats closer than four edges");
          for (int i = 0; i < 6; i++) begin
            fields.da[47-8*i -: 8] = encap_in_tdata[8*i +: 8];
            fields.sa[47-8*i -: 8] = encap_in_tdata[8*(6+i) +: 8];
          end
          fields.ethertype          = {encap_in_tdata[103:96], encap_in_tdata[111:104]};
          fields.length             = encap_in_tuser[11:0];
          expect_entry.token        = expected_token(fields);
          expect_entry.accept_edge  = edge_count;
          expect_q.push_back(expect_entry);
          frames_accepted++;
          last_first_edge = edge_count;
          accept_edges.push_back(edge_count);
        end
        port_in_frame = !encap_in_tlast;
        in_taken      = 1;
      end
      check(!encap_in_tready || ingress_enable_q, "tready while the ingress clock is off");

      // payload stream
      if (payload_valid && payload_ready) begin
        if (payload_q.size() == 0) begin
          check(0, "payload beat without a port beat");
        end else begin
          payload_t beat;
          beat = payload_q.pop_front();
          check(payload_data === beat.data && payload_keep === beat.keep &&
                payload_last === beat.last && payload_first === beat.first,
                "payload beat differs from the port beat");
        end
        if (payload_first) begin
          first_taken = 1;
          taken_edges.push_back(edge_count);
        end
      end

      // tokens, registered at edge 4 and seen here one edge later
      if (token_valid) begin
        if (expect_q.size() == 0) begin
          check(0, "token without a frame");
        end else begin
          expect_t expect_entry;
          expect_entry = expect_q.pop_front();
          check(edge_count - 1 - expect_entry.accept_edge == 4,
                $sformatf("token at edge %0d after the first beat",
                          edge_count - 1 - expect_entry.accept_edge));
          check(token.hit === expect_entry.token.hit, "token hit");
          if (token.hit === 1'b1) begin
            tokens_hit++;
          end else begin
            tokens_miss++;
          end
          check(token.frame === expect_entry.token.frame, "token frame fields");
          if (expect_entry.token.hit) begin
            check(token.priority_level === expect_entry.token.priority_level, "token priority");
            check(token.wlan === expect_entry.token.wlan, "token wlan");
            check(token.tunnel === expect_entry.token.tunnel, "token tunnel record");
          end
        end
      end

      // events
      if (ingress_events[EV_ENCAP_FRAMES_IN]) begin
        frame_events++;
      end
      check((ingress_events & ~(EVENTS'(1) << EV_ENCAP_FRAMES_IN)) == '0 &&
            lookup_events == '0 && tunnel_events == '0, "event bit outside the unit's own");

      // macro enables only on clocked edges
      check(!(|u_lookup.enable) || lookup_enable_q, "station macro enabled without a clock");
      check(!u_tunnel.enable || tunnel_enable_q, "tunnel macro enabled without a clock");
      check(!u_tunnel.enable || (station_valid && station_hit) || table_request,
            "tunnel macro enabled on a miss");

      // table port
      if (station_done) begin
        check(table_request && !table_tunnel, "station done without a station request");
        dones++;
        done_rdata = station_rdata;
      end
      if (tunnel_done) begin
        check(table_request && table_tunnel, "tunnel done without a tunnel request");
        dones++;
        done_rdata = tunnel_rdata;
      end

      check(station_fail == '0 && tunnel_fail == '0, "BIST failure flag set");
    end
  end

  // ---------------------------------------------------------------------------
  // Scenario steps
  // ---------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic table_access(input logic write, input logic tunnel, input logic [7:0] index,
                              input logic [1:0] way, input logic [127:0] wdata,
                              output logic [127:0] rdata);
    int start;
    int waited;
    start         = dones;
    table_write   = write;
    table_tunnel  = tunnel;
    table_index   = index;
    table_way     = way;
    table_wdata   = wdata;
    table_request = 1'b1;
    waited        = 0;
    while (dones == start && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(dones == start + 1, "table access did not complete once");
    table_request = 1'b0;
    rdata         = done_rdata;
    if (write && tunnel) begin
      tunnel_model[index] = wdata;
    end else if (write) begin
      station_model[index][way] = wdata[63:0];
    end
    @(negedge clk);
    check(dones == start + 1, "table done repeated");
  endtask

  task automatic station_write(input logic [7:0] set, input int way, input logic [63:0] entry);
    logic [127:0] unused;
    table_access(1'b1, 1'b0, set, 2'(way), {64'd0, entry}, unused);
  endtask

  task automatic tunnel_write(input logic [7:0] index, input logic [127:0] record);
    logic [127:0] unused;
    table_access(1'b1, 1'b1, index, 2'd0, record, unused);
  endtask

  task automatic wait_quiet(input string what);
    int waited;
    waited = 0;
    while ((source_q.size() != 0 || expect_q.size() != 0 || payload_q.size() != 0 ||
            port_in_frame) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 4000, {"traffic did not finish: ", what});
    cycles(4);
  endtask

  function automatic logic [127:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------

  localparam logic [7:0] SET_A = 8'h3c;
  localparam logic [7:0] SET_B = 8'hc5;
  localparam logic [7:0] SET_C = 8'h71;
  localparam logic [7:0] SET_D = 8'h5a;

  logic [47:0]  mac [11];
  logic [47:0]  source_mac;
  logic [127:0] readback;
  int           frames_before_drain;

  initial begin
    cfg             = '0;
    drain           = 1'b0;
    bist            = '0;
    bist.clear      = 1'b1;
    table_request   = 1'b0;
    table_write     = 1'b0;
    table_tunnel    = 1'b0;
    table_index     = '0;
    table_way       = '0;
    table_wdata     = '0;
    encap_in_tvalid = 1'b0;
    payload_ready   = 1'b1;
    accept_ok       = 1'b1;
    foreach (station_model[s, w]) begin
      station_model[s][w] = '0;
    end
    foreach (tunnel_model[t]) begin
      tunnel_model[t] = '0;
    end

    mac[0] = mac_in_set(40'h00_1a_2b_3c_4d, SET_A);
    mac[1] = mac_in_set(40'h02_55_66_77_88, SET_A);
    mac[2] = mac_in_set(40'h0a_bb_cc_dd_ee, SET_A);
    mac[3] = mac_in_set(40'hf0_01_02_03_04, SET_A);
    mac[4] = mac_in_set(40'h10_20_30_40_50, SET_B);
    mac[5] = mac_in_set(40'h60_70_80_90_a0, SET_B);
    mac[6] = mac_in_set(40'hb0_c0_d0_e0_f0, SET_B);
    mac[7] = mac_in_set(40'h00_1a_2b_3c_4c, SET_A);
    mac[8] = mac_in_set(40'h33_44_55_66_77, SET_C);
    mac[9] = mac_in_set(40'h80_1a_2b_3c_4d, SET_A);
    mac[10] = mac_in_set(40'h12_34_56_78_9a, SET_D);
    source_mac = 48'h02_00_00_00_00_01;

    cycles(6);
    rst        = 1'b0;
    bist.clear = 1'b0;
    cycles(4);

    // closed after reset
    check(closed === 1'b1, "closed after reset with ENCAP_EN 0");
    check(ingress_enable_q === 1'b0 && lookup_enable_q === 1'b0 && tunnel_enable_q === 1'b0,
          "clocks off when idle");

    // table load on an idle engine
    station_write(SET_A, 0, station_entry(mac[0], 8'd10, 1'b1, 4'd1, 3'd2));
    station_write(SET_A, 1, station_entry(mac[1], 8'd11, 1'b1, 4'd2, 3'd3));
    station_write(SET_A, 2, station_entry(mac[2], 8'd12, 1'b1, 4'd3, 3'd5));
    station_write(SET_A, 3, station_entry(mac[3], 8'd13, 1'b1, 4'd4, 3'd7));
    station_write(SET_B, 0, station_entry(mac[4], 8'd20, 1'b0, 4'd5, 3'd1));
    station_write(SET_B, 1, station_entry(mac[5], 8'd20, 1'b1, 4'd6, 3'd4));
    station_write(SET_B, 2, station_entry(mac[5], 8'd21, 1'b1, 4'd7, 3'd6));
    station_write(SET_B, 3, station_entry(mac[6], 8'd22, 1'b1, 4'd8, 3'd0));
    for (int w = 0; w < 4; w++) begin
      station_write(SET_C, w, station_entry(mac[8] ^ 48'(w + 1), 8'd30, 1'b1, 4'd9, 3'd1));
    end
    foreach (mac[i]) begin
      tunnel_write(8'(10 + i), random_record());
      tunnel_write(8'(20 + i), random_record());
    end
    tunnel_write(8'd30, random_record());

    // read back
    table_access(1'b0, 1'b0, SET_A, 2'd2, '0, readback);
    check(readback === {64'd0, station_model[SET_A][2]}, "station read back");
    table_access(1'b0, 1'b0, SET_B, 2'd0, '0, readback);
    check(readback === {64'd0, station_model[SET_B][0]}, "station read back, invalid entry");
    table_access(1'b0, 1'b1, 8'd12, 2'd0, '0, readback);
    check(readback === tunnel_model[12], "tunnel read back");

    // no acceptance while ENCAP_EN is 0
    queue_frame(mac[0], source_mac, 60, 0, 0);
    cycles(20);
    check(frames_accepted == 0, "frame accepted while ENCAP_EN is 0");
    check(closed === 1'b1, "closed while ENCAP_EN is 0");
    cfg.encap_en = 1'b1;
    wait_quiet("first frame");
    check(closed === 1'b0, "open after ENCAP_EN is set");

    // hits in each way, lowest way, invalid entry and misses
    queue_frame(mac[0], source_mac, 64, 0, 0);
    queue_frame(mac[1], source_mac, 60, 0, 0);
    queue_frame(mac[2], source_mac, 100, 0, 0);
    queue_frame(mac[3], source_mac, 1518, 0, 0);
    queue_frame(mac[5], source_mac, 61, 0, 0);
    queue_frame(mac[6], source_mac, 77, 0, 0);
    queue_frame(mac[4], source_mac, 64, 0, 0);
    queue_frame(mac[7], source_mac, 64, 0, 0);
    queue_frame(mac[9], source_mac, 65, 0, 0);
    queue_frame(mac[8], source_mac, 200, 0, 0);
    wait_quiet("way and miss frames");

    // one MAC in every way, lowest valid way wins
    for (int w = 0; w < 4; w++) begin
      tunnel_write(8'(60 + w), random_record());
      station_write(SET_D, w, station_entry(mac[10], 8'(60 + w), 1'b1, 4'(w), 3'(w + 1)));
    end
    for (int w = 0; w < 4; w++) begin
      queue_frame(mac[10], source_mac, 64, 0, 0);
      wait_quiet("lowest way");
      station_write(SET_D, w, station_entry(mac[10], 8'(60 + w), 1'b0, 4'(w), 3'(w + 1)));
    end
    queue_frame(mac[10], source_mac, 64, 0, 0);
    wait_quiet("all ways invalid");

    // payload back-pressure and gaps
    random_ready = 1;
    for (int i = 0; i < 12; i++) begin
      queue_frame(mac[$urandom_range(0, 9)], source_mac, $urandom_range(60, 300),
                  $urandom_range(0, 3), $urandom_range(0, 1));
    end
    wait_quiet("back-pressure frames");
    random_ready = 0;

    // frames shorter than the minimum stay four edges apart
    queue_frame(mac[0], source_mac, 16, 0, 0);
    queue_frame(mac[1], source_mac, 16, 0, 0);
    queue_frame(mac[2], source_mac, 30, 0, 0);
    wait_quiet("short frames");

    // first beat after idle, on a running clock
    cycles(20);
    check(ingress_enable_q === 1'b0 && encap_in_tready === 1'b0, "ingress idle before a frame");
    queue_frame(mac[1], source_mac, 60, 0, 0);
    wait_quiet("frame after idle");

    // station write racing a lookup
    queue_frame(mac[1], source_mac, 64, 0, 0);
    while (frame_valid !== 1'b1) begin
      @(negedge clk);
    end
    table_access(1'b1, 1'b0, SET_C, 2'd3, {64'd0, station_entry(mac[8], 8'd31, 1'b1, 4'd2, 3'd3)},
                 readback);
    wait_quiet("station race");
    queue_frame(mac[0], source_mac, 64, 0, 0);
    queue_frame(mac[1], source_mac, 64, 0, 0);
    queue_frame(mac[2], source_mac, 64, 0, 0);
    queue_frame(mac[3], source_mac, 64, 0, 0);
    wait_quiet("set after station race");
    table_access(1'b0, 1'b0, SET_C, 2'd3, '0, readback);
    check(readback === {64'd0, station_model[SET_C][3]}, "station entry written during a lookup");

    // tunnel write racing a tunnel read
    tunnel_write(8'd31, random_record());
    queue_frame(mac[1], source_mac, 64, 0, 0);
    while (!(station_valid === 1'b1 && station_hit === 1'b1)) begin
      @(negedge clk);
    end
    table_access(1'b1, 1'b1, 8'd40, 2'd0, random_record(), readback);
    wait_quiet("tunnel race");
    queue_frame(mac[1], source_mac, 64, 0, 0);
    queue_frame(mac[8], source_mac, 64, 0, 0);
    wait_quiet("tunnels after tunnel race");
    table_access(1'b0, 1'b1, 8'd40, 2'd0, '0, readback);
    check(readback === tunnel_model[40], "tunnel record written during a lookup");

    // table access in every cycle offset of a frame
    for (int offset = 0; offset < 6; offset++) begin
      queue_frame(mac[2], source_mac, 64, 0, 0);
      while (!(encap_in_tvalid === 1'b1 && encap_in_tready === 1'b1)) begin
        @(negedge clk);
      end
      cycles(offset);
      table_access(1'b1, offset[0], 8'(50 + offset), 2'(offset), random_record(), readback);
      wait_quiet("table offsets");
    end

    // accept_ok held low after a first beat
    accept_hold = 25;
    queue_frame(mac[0], source_mac, 64, 0, 0);
    queue_frame(mac[1], source_mac, 64, 0, 0);
    wait_quiet("accept_ok held low");
    check(accept_edges[$] - taken_edges[$-1] > 25, "first beat taken while accept_ok was low");
    check(accept_edges[$] - taken_edges[$-1] <= 28, "first beat late after accept_ok rose");
    accept_hold = 0;

    // drain in the middle of a frame
    queue_frame(mac[3], source_mac, 160, 0, 2);
    queue_frame(mac[0], source_mac, 64, 0, 0);
    while (!port_in_frame) begin
      @(negedge clk);
    end
    drain = 1'b1;
    frames_before_drain = frames_accepted;
    while (port_in_frame) begin
      check(closed === 1'b0, "closed during a frame");
      @(negedge clk);
    end
    cycles(6);
    check(closed === 1'b1, "closed after drain");
    cycles(30);
    check(frames_accepted == frames_before_drain, "frame accepted while draining");
    check(closed === 1'b1 && encap_in_tready === 1'b0, "input held closed");
    drain = 1'b0;
    wait_quiet("after drain");
    check(frames_accepted == frames_before_drain + 1, "frame held by drain accepted");

    // BIST select wakes the macro owners
    bist.sel = 1'b1;
    cycles(1);
    check(lookup_wake === 1'b1 && tunnel_wake === 1'b1, "bist.sel in wake");
    bist.sel = 1'b0;
    cycles(4);

    // totals
    check(frame_events == frames_accepted, "EV_ENCAP_FRAMES_IN count");
    $display("encap front: %0d frames, %0d hits, %0d misses, %0d table accesses, %0d edges",
             frames_accepted, tokens_hit, tokens_miss, dones, edge_count);
    if (errors != 0) begin
      $fatal(1, "encap front smoke test failed");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "encap front smoke test timed out");
  end

endmodule
