// =============================================================================
// sram_enable_bench.sv : top testbench with a monitor on the macros
// =============================================================================

module sram_enable_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import cte_pkg::*;

  localparam int MACROS  = 10;
  localparam int BANKS   = 4;
  localparam int TUNNEL0 = 8;

  cte_tb bench ();

  // ===========================================================================
  // Macro pins
  // ===========================================================================

  string macro_names [MACROS] = '{
    "u_bank0", "u_bank1", "u_bank2", "u_bank3",
    "u_station0", "u_station1", "u_station2", "u_station3",
    "u_tunnel0", "u_tunnel1"};

  logic [MACROS-1:0]      macro_clk;
  logic [MACROS-1:0]      macro_ce;
  logic [MACROS-1:0]      macro_we;
  logic [MACROS-1:0][7:0] macro_addr;
  logic [BANKS-1:0]       bank_rdata_known;
  logic [MACROS-1:0]      table_wdata_match;

  assign macro_clk = {bench.dut.u_tunnel_read.u_tunnel1.u_macro.clk,
                      bench.dut.u_tunnel_read.u_tunnel0.u_macro.clk,
                      bench.dut.u_station_lookup.u_station3.u_macro.clk,
                      bench.dut.u_station_lookup.u_station2.u_macro.clk,
                      bench.dut.u_station_lookup.u_station1.u_macro.clk,
                      bench.dut.u_station_lookup.u_station0.u_macro.clk,
                      bench.dut.u_reasm.u_buffer.u_bank3.u_macro.clk,
                      bench.dut.u_reasm.u_buffer.u_bank2.u_macro.clk,
                      bench.dut.u_reasm.u_buffer.u_bank1.u_macro.clk,
                      bench.dut.u_reasm.u_buffer.u_bank0.u_macro.clk};

  assign macro_ce  = {bench.dut.u_tunnel_read.u_tunnel1.u_macro.ce_in,
                      bench.dut.u_tunnel_read.u_tunnel0.u_macro.ce_in,
                      bench.dut.u_station_lookup.u_station3.u_macro.ce_in,
                      bench.dut.u_station_lookup.u_station2.u_macro.ce_in,
                      bench.dut.u_station_lookup.u_station1.u_macro.ce_in,
                      bench.dut.u_station_lookup.u_station0.u_macro.ce_in,
                      bench.dut.u_reasm.u_buffer.u_bank3.u_macro.ce_in,
                      bench.dut.u_reasm.u_buffer.u_bank2.u_macro.ce_in,
                      bench.dut.u_reasm.u_buffer.u_bank1.u_macro.ce_in,
                      bench.dut.u_reasm.u_buffer.u_bank0.u_macro.ce_in};

  assign macro_we  = {bench.dut.u_tunnel_read.u_tunnel1.u_macro.we_in,
                      bench.dut.u_tunnel_read.u_tunnel0.u_macro.we_in,
                      bench.dut.u_station_lookup.u_station3.u_macro.we_in,
                      bench.dut.u_station_lookup.u_station2.u_macro.we_in,
                      bench.dut.u_station_lookup.u_station1.u_macro.we_in,
                      bench.dut.u_station_lookup.u_station0.u_macro.we_in,
                      bench.dut.u_reasm.u_buffer.u_bank3.u_macro.we_in,
                      bench.dut.u_reasm.u_buffer.u_bank2.u_macro.we_in,
                      bench.dut.u_reasm.u_buffer.u_bank1.u_macro.we_in,
                      bench.dut.u_reasm.u_buffer.u_bank0.u_macro.we_in};

  assign macro_addr = {bench.dut.u_tunnel_read.u_tunnel1.u_macro.addr_in,
                       bench.dut.u_tunnel_read.u_tunnel0.u_macro.addr_in,
                       bench.dut.u_station_lookup.u_station3.u_macro.addr_in,
                       bench.dut.u_station_lookup.u_station2.u_macro.addr_in,
                       bench.dut.u_station_lookup.u_station1.u_macro.addr_in,
                       bench.dut.u_station_lookup.u_station0.u_macro.addr_in,
                       bench.dut.u_reasm.u_buffer.u_bank3.u_macro.addr_in,
                       bench.dut.u_reasm.u_buffer.u_bank2.u_macro.addr_in,
                       bench.dut.u_reasm.u_buffer.u_bank1.u_macro.addr_in,
                       bench.dut.u_reasm.u_buffer.u_bank0.u_macro.addr_in};

  assign bank_rdata_known = {!$isunknown(bench.dut.u_reasm.u_buffer.u_bank3.u_macro.rd_out),
                             !$isunknown(bench.dut.u_reasm.u_buffer.u_bank2.u_macro.rd_out),
                             !$isunknown(bench.dut.u_reasm.u_buffer.u_bank1.u_macro.rd_out),
                             !$isunknown(bench.dut.u_reasm.u_buffer.u_bank0.u_macro.rd_out)};

  // A table write must carry the entry that the command copied
  assign table_wdata_match[BANKS-1:0] = '0;
  assign table_wdata_match[4] = bench.dut.u_station_lookup.u_station0.u_macro.wd_in
                                === bench.dut.u_station_lookup.table_wdata;
  assign table_wdata_match[5] = bench.dut.u_station_lookup.u_station1.u_macro.wd_in
                                === bench.dut.u_station_lookup.table_wdata;
  assign table_wdata_match[6] = bench.dut.u_station_lookup.u_station2.u_macro.wd_in
                                === bench.dut.u_station_lookup.table_wdata;
  assign table_wdata_match[7] = bench.dut.u_station_lookup.u_station3.u_macro.wd_in
                                === bench.dut.u_station_lookup.table_wdata;
  assign table_wdata_match[8] = bench.dut.u_tunnel_read.u_tunnel0.u_macro.wd_in
                                === bench.dut.u_tunnel_read.table_wdata[63:0];
  assign table_wdata_match[9] = bench.dut.u_tunnel_read.u_tunnel1.u_macro.wd_in
                                === bench.dut.u_tunnel_read.table_wdata[127:64];

  // ===========================================================================
  // Faulty input of the check's failing run
  // ===========================================================================

  // One station way is enabled for one cycle in every 1,000, so the idle
  // window and the full-load window both see an enable without an access.
  initial begin : forced_enable
    if ($test$plusargs("force_ce")) begin
      forever begin
        repeat (1000) @(posedge bench.clk);
        @(negedge bench.clk);
        force bench.dut.u_station_lookup.u_station2.u_macro.ce_in = 1'b1;
        @(negedge bench.clk);
        release bench.dut.u_station_lookup.u_station2.u_macro.ce_in;
      end
    end
  end

  // ===========================================================================
  // Samples at each core clock edge
  // ===========================================================================

  typedef struct {
    longint                 time_ps;
    bit                     armed;
    bit                     reset;
    logic [MACROS-1:0]      ce;
    logic [MACROS-1:0]      we;
    logic [MACROS-1:0][7:0] addr;
    bit   [MACROS-1:0]      clocked;
    bit   [BANKS-1:0]       rdata_known;
    bit   [MACROS-1:0]      wdata_match;
    bit                     bist_sel;
    bit                     frame_valid;
    logic [7:0]             frame_set;
    bit                     lookup_capture;
    bit                     tunnel_lookup;
    logic [7:0]             tunnel_index;
    bit                     tunnel_capture;
    bit                     table_request;
    bit                     table_write;
    bit                     table_tunnel;
    logic [1:0]             table_way;
    logic [7:0]             table_index;
    bit                     station_table_capture;
    logic [1:0]             station_table_way;
    bit                     tunnel_table_capture;
    bit                     line_end;
    logic [9:0]             line_end_address;
    bit                     line_request;
    logic [9:0]             line_request_address;
    bit                     line_capture;
    logic [1:0]             line_capture_bank;
  } sample_t;

  function automatic sample_t take_sample();
    sample_t s;
    s.time_ps               = longint'($realtime * 1000.0);
    s.reset                 = $sampled(bench.dut.rst) !== 1'b0;
    s.ce                    = $sampled(macro_ce);
    s.we                    = $sampled(macro_we);
    s.addr                  = $sampled(macro_addr);
    s.clocked               = '0;
    s.rdata_known           = $sampled(bank_rdata_known);
    s.wdata_match           = $sampled(table_wdata_match);
    s.bist_sel              = $sampled(bench.dut.bist.sel);
    s.frame_valid           = $sampled(bench.dut.u_station_lookup.frame_valid);
    s.frame_set             = station_hash($sampled(bench.dut.u_station_lookup.frame.da));
    s.lookup_capture        = $sampled(bench.dut.u_station_lookup.read_valid_q);
    s.tunnel_lookup         = $sampled(bench.dut.u_tunnel_read.station_valid)
                            & $sampled(bench.dut.u_tunnel_read.station_hit);
    s.tunnel_index          = $sampled(bench.dut.u_tunnel_read.station_tunnel);
    s.tunnel_capture        = $sampled(bench.dut.u_tunnel_read.read_hit_q);
    s.table_request         = $sampled(bench.dut.table_request);
    s.table_write           = $sampled(bench.dut.table_write);
    s.table_tunnel          = $sampled(bench.dut.table_tunnel);
    s.table_way             = $sampled(bench.dut.table_way);
    s.table_index           = $sampled(bench.dut.table_index);
    s.station_table_capture = $sampled(bench.dut.u_station_lookup.table_capture_q)
                            & ~$sampled(bench.dut.table_write);
    s.station_table_way     = $sampled(bench.dut.u_station_lookup.table_way_q);
    s.tunnel_table_capture  = $sampled(bench.dut.u_tunnel_read.table_capture_q)
                            & ~$sampled(bench.dut.table_write);
    s.line_end              = $sampled(bench.dut.u_reasm.u_buffer.write_valid)
                            & $sampled(bench.dut.u_reasm.u_buffer.write_end);
    s.line_end_address      = $sampled(bench.dut.u_reasm.u_buffer.write_line);
    s.line_request          = $sampled(bench.dut.u_reasm.u_buffer.read_valid);
    s.line_request_address  = $sampled(bench.dut.u_reasm.u_buffer.read_line);
    s.line_capture          = $sampled(bench.dut.u_reasm.u_buffer.read_pending);
    s.line_capture_bank     = $sampled(bench.dut.u_reasm.u_buffer.read_bank);
    return s;
  endfunction

  // ===========================================================================
  // Access rules
  // ===========================================================================

  typedef enum int {LOOKUP, TABLE_READ, TABLE_WRITE, LINE_READ, LINE_WRITE, BIST, KINDS} kind_e;

  string kind_names [KINDS] = '{"lookup", "table_read", "table_write", "line_read", "line_write", "bist"};

  bit  [MACROS-1:0] table_served;
  int               totals [MACROS][KINDS];
  int               unneeded;
  int               unclocked;
  int               unknown;
  int               missed;

  // Returns the kind of a needed access, or KINDS with the reason set. Edge
  // `now` is judged with the edge before it (line assembly) and the edge
  // after it (the register that takes the read data).
  function automatic kind_e classify(input int m, input sample_t prior, input sample_t now,
                                     input sample_t next, output string reason);
    bit write;
    int way;
    write  = now.we[m];
    reason = "";

    if (now.bist_sel)
      return BIST;

    // fragment banks
    if (m < BANKS) begin
      if (write) begin
        if (prior.line_end && prior.line_end_address[1:0] == 2'(m)
            && now.addr[m] == prior.line_end_address[9:2])
          return LINE_WRITE;
        reason = "write without a completed line";
        return KINDS;
      end
      if (!(now.line_request && now.line_request_address[1:0] == 2'(m)
            && now.addr[m] == now.line_request_address[9:2])) begin
        reason = "read without a readout request";
        return KINDS;
      end
      if (!(next.line_capture && next.line_capture_bank == 2'(m))) begin
        reason = "read data not registered in the next cycle";
        return KINDS;
      end
      if (!next.rdata_known[m]) begin
        reason = "read of a line never written";
        return KINDS;
      end
      return LINE_READ;
    end

    // station ways
    if (m < TUNNEL0) begin
      way = m - BANKS;
      if (!write && now.frame_valid && now.addr[m] == now.frame_set) begin
        if (next.lookup_capture)
          return LOOKUP;
        reason = "lookup data not registered in the next cycle";
        return KINDS;
      end
      if (now.table_request && !now.table_tunnel && now.table_way == 2'(way)
          && now.addr[m] == now.table_index && !table_served[m]) begin
        if (write && now.table_write && now.wdata_match[m])
          return TABLE_WRITE;
        if (!write && !now.table_write && next.station_table_capture
            && next.station_table_way == 2'(way))
          return TABLE_READ;
      end
      reason = write ? "write without a table command" : "read without a lookup or table read";
      return KINDS;
    end

    // tunnel macros
    if (!write && now.tunnel_lookup && now.addr[m] == now.tunnel_index) begin
      if (next.tunnel_capture)
        return LOOKUP;
      reason = "record not registered in the next cycle";
      return KINDS;
    end
    if (now.table_request && now.table_tunnel && now.addr[m] == now.table_index && !table_served[m]) begin
      if (write && now.table_write && now.wdata_match[m])
        return TABLE_WRITE;
      if (!write && !now.table_write && next.tunnel_table_capture)
        return TABLE_READ;
    end
    reason = write ? "write without a table command" : "read without a lookup of a hit or table read";
    return KINDS;
  endfunction

  function automatic bit table_target(input int m, input bit tunnel, input logic [1:0] way);
    if (m < BANKS)
      return 1'b0;
    if (m < TUNNEL0)
      return !tunnel && way == 2'(m - BANKS);
    return tunnel;
  endfunction

  task automatic judge(input sample_t prior, input sample_t now, input sample_t next);
    kind_e kind;
    string reason;
    bit [MACROS-1:0] taken;
    taken = '0;

    for (int m = 0; m < MACROS; m++) begin
      if ($isunknown(now.ce[m]) || (now.ce[m] === 1'b1 && $isunknown(now.we[m]))) begin
        unknown++;
        $display("SRAM_UNKNOWN %0d %s ce %b we %b", now.time_ps, macro_names[m], now.ce[m], now.we[m]);
      end else if (now.ce[m] === 1'b1 && !now.clocked[m]) begin
        unclocked++;
        $display("SRAM_UNCLOCKED %0d %s", now.time_ps, macro_names[m]);
      end else if (now.ce[m] === 1'b1) begin
        kind = classify(m, prior, now, next, reason);
        if (now.reset) begin
          kind   = KINDS;
          reason = "enabled in reset";
        end
        if (kind == KINDS) begin
          unneeded++;
          $display("SRAM_UNNEEDED %0d %s we %b %s", now.time_ps, macro_names[m], now.we[m], reason);
        end else begin
          totals[m][kind]++;
          taken[m] = 1'b1;
          if (kind == TABLE_READ || kind == TABLE_WRITE)
            table_served[m] = 1'b1;
          $display("SRAM_ACCESS %0d %s %s", now.time_ps, macro_names[m], kind_names[kind]);
        end
      end
    end

    // requests that found no access
    for (int m = 0; m < MACROS; m++) begin
      string lost;
      lost = "";
      if (m < BANKS && prior.line_end && prior.line_end_address[1:0] == 2'(m) && !taken[m])
        lost = "line_write";
      if (m >= BANKS && m < TUNNEL0 && now.frame_valid && !taken[m])
        lost = "lookup";
      if (m >= TUNNEL0 && now.tunnel_lookup && !taken[m])
        lost = "lookup";
      if (now.table_request && !next.table_request && !table_served[m]
          && table_target(m, now.table_tunnel, now.table_way))
        lost = now.table_write ? "table_write" : "table_read";
      if (lost != "") begin
        missed++;
        $display("SRAM_MISSED %0d %s %s", now.time_ps, macro_names[m], lost);
      end
    end
    if (!now.table_request)
      table_served = '0;
  endtask

  // ===========================================================================
  // Edge sampling
  // ===========================================================================

  longint  clock_ps [MACROS];
  sample_t history [3];
  int      history_count = 0;
  bit      armed = 1'b0;
  longint  first_edge_ps;
  longint  last_edge_ps;
  longint  period_ps;
  longint  edges = 0;
  int      irregular = 0;

  for (genvar m = 0; m < MACROS; m++) begin : g_clock
    always @(posedge macro_clk[m])
      clock_ps[m] = longint'($realtime * 1000.0);
  end

  // The monitor starts at the first edge after the core reset is released
  always @(posedge bench.clk) begin
    sample_t s;
    s = take_sample();
    if (!armed && !s.reset)
      armed = 1'b1;
    s.armed = armed;
    if (armed) begin
      if (edges == 0)
        first_edge_ps = s.time_ps;
      else if (edges == 1)
        period_ps = s.time_ps - last_edge_ps;
      else if (s.time_ps - last_edge_ps != period_ps)
        irregular++;
      last_edge_ps = s.time_ps;
      edges++;
    end
    history[2] = history[1];
    history[1] = history[0];
    history[0] = s;
    history_count++;
  end

  // The macro clocks rise a few deltas after the core clock, so each edge is
  // judged half a period later, once the edge after it has been sampled.
  always @(negedge bench.clk) begin
    if (history_count > 0) begin
      for (int m = 0; m < MACROS; m++)
        history[0].clocked[m] = clock_ps[m] == history[0].time_ps;
      if (history_count >= 3 && history[1].armed)
        judge(history[2], history[1], history[0]);
    end
  end

  // ===========================================================================
  // Whole-run counts
  // ===========================================================================

  int  encap_frames = 0;
  bit  encap_in_frame = 1'b0;
  int  table_commands [MACROS];

  always @(posedge bench.clk) begin
    if (armed) begin
      if ($sampled(bench.dut.encap_in_tvalid) === 1'b1 && $sampled(bench.dut.encap_in_tready) === 1'b1) begin
        if (!encap_in_frame)
          encap_frames++;
        encap_in_frame = $sampled(bench.dut.encap_in_tlast) !== 1'b1;
      end
    end
  end

  // Stream beats for the load in a window: encap_in, encap_out, decap_in, decap_out
  always @(posedge bench.clk) begin
    logic [3:0] beats;
    beats = {$sampled(bench.dut.decap_out_tvalid) & $sampled(bench.dut.decap_out_tready),
             $sampled(bench.dut.decap_in_tvalid) & $sampled(bench.dut.decap_in_tready),
             $sampled(bench.dut.encap_out_tvalid) & $sampled(bench.dut.encap_out_tready),
             $sampled(bench.dut.encap_in_tvalid) & $sampled(bench.dut.encap_in_tready)};
    if (armed && beats !== 4'b0000)
      $display("SRAM_BEATS %0d %b", longint'($realtime * 1000.0), beats);
  end

  // one command is one rising edge of the request
  bit table_request_last = 1'b0;

  always @(posedge bench.clk) begin
    if (armed) begin
      if ($sampled(bench.dut.table_request) === 1'b1 && !table_request_last) begin
        for (int m = BANKS; m < MACROS; m++)
          if (table_target(m, $sampled(bench.dut.table_tunnel), $sampled(bench.dut.table_way)))
            table_commands[m]++;
      end
      table_request_last = $sampled(bench.dut.table_request) === 1'b1;
    end
  end

  final begin
    string pending;
    pending = "";
    if (armed && (history[0].ce !== '0 || history[1].ce !== '0))
      pending = " unjudged_enable";
    $display("SRAM_EDGES first_ps %0d period_ps %0d count %0d irregular %0d%s",
             first_edge_ps, period_ps, edges, irregular, pending);
    for (int m = 0; m < MACROS; m++) begin
      $write("SRAM_TOTAL %s lookup %0d table_read %0d table_write %0d ", macro_names[m],
             totals[m][LOOKUP], totals[m][TABLE_READ], totals[m][TABLE_WRITE]);
      $display("line_read %0d line_write %0d bist %0d commands %0d",
               totals[m][LINE_READ], totals[m][LINE_WRITE], totals[m][BIST], table_commands[m]);
    end
    $display("SRAM_FRAMES encap_in %0d", encap_frames);
    $display("SRAM_MONITOR_END unneeded %0d unclocked %0d unknown %0d missed %0d",
             unneeded, unclocked, unknown, missed);
  end

endmodule
