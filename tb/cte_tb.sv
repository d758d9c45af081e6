// =============================================================================
// cte_tb.sv : self-checking top-level testbench of the tunnel engine
// =============================================================================

module cte_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cte_pkg::*;
  import cte_tb_pkg::*;
  import cte_tb_model::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real    period_ns = 0.909;
  logic   clk       = 1'b0;
  logic   pclk      = 1'b0;
  logic   rst_n     = 1'b0;
  logic   presetn   = 1'b0;
  longint cycle     = 0;

  initial begin : clock_generator
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = $floor(period_ns * 500.0) / 1000.0;
    low  = period_ns - high;
    #0.25;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  // pclk starts at an odd phase, so its edges wander across clk
  initial begin : apb_clock_generator
    #1.337;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always @(negedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [127:0] encap_in_tdata;
  logic [15:0]  encap_in_tkeep;
  logic         encap_in_tlast;
  logic [15:0]  encap_in_tuser;
  logic         encap_in_tvalid;
  logic         encap_in_tready;
  logic [127:0] decap_out_tdata;
  logic [15:0]  decap_out_tkeep;
  logic         decap_out_tlast;
  logic [15:0]  decap_out_tuser;
  logic         decap_out_tvalid;
  logic         decap_out_tready;
  logic [127:0] decap_in_tdata;
  logic [15:0]  decap_in_tkeep;
  logic         decap_in_tlast;
  logic [15:0]  decap_in_tuser;
  logic         decap_in_tvalid;
  logic         decap_in_tready;
  logic [127:0] encap_out_tdata;
  logic [15:0]  encap_out_tkeep;
  logic         encap_out_tlast;
  logic [15:0]  encap_out_tuser;
  logic         encap_out_tvalid;
  logic         encap_out_tready;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_select  = 1'b0;
  logic         apb_psel;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  // the APB master is reset with presetn
  assign apb_psel = apb_select && presetn;

  cte dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .encap_in_tdata   (encap_in_tdata),
    .encap_in_tkeep   (encap_in_tkeep),
    .encap_in_tlast   (encap_in_tlast),
    .encap_in_tuser   (encap_in_tuser),
    .encap_in_tvalid  (encap_in_tvalid),
    .encap_in_tready  (encap_in_tready),
    .decap_out_tdata  (decap_out_tdata),
    .decap_out_tkeep  (decap_out_tkeep),
    .decap_out_tlast  (decap_out_tlast),
    .decap_out_tuser  (decap_out_tuser),
    .decap_out_tvalid (decap_out_tvalid),
    .decap_out_tready (decap_out_tready),
    .decap_in_tdata   (decap_in_tdata),
    .decap_in_tkeep   (decap_in_tkeep),
    .decap_in_tlast   (decap_in_tlast),
    .decap_in_tuser   (decap_in_tuser),
    .decap_in_tvalid  (decap_in_tvalid),
    .decap_in_tready  (decap_in_tready),
    .encap_out_tdata  (encap_out_tdata),
    .encap_out_tkeep  (encap_out_tkeep),
    .encap_out_tlast  (encap_out_tlast),
    .encap_out_tuser  (encap_out_tuser),
    .encap_out_tvalid (encap_out_tvalid),
    .encap_out_tready (encap_out_tready),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Stream sources and sinks
  // ===========================================================================

  cte_tb_source u_encap_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (encap_in_tdata),
    .tkeep  (encap_in_tkeep),
    .tlast  (encap_in_tlast),
    .tuser  (encap_in_tuser),
    .tvalid (encap_in_tvalid),
    .tready (encap_in_tready)
  );

  cte_tb_source u_decap_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (decap_in_tdata),
    .tkeep  (decap_in_tkeep),
    .tlast  (decap_in_tlast),
    .tuser  (decap_in_tuser),
    .tvalid (decap_in_tvalid),
    .tready (decap_in_tready)
  );

  cte_tb_sink u_encap_sink (
    .clk    (clk),
    .tready (encap_out_tready)
  );

  cte_tb_sink u_decap_sink (
    .clk    (clk),
    .tready (decap_out_tready)
  );

  // DSCP map run, its bus monitor and the joined runs
  cte_tb_dscp u_dscp ();

  // ===========================================================================
  // Failures
  // ===========================================================================

  string test_name;

  function automatic void fail(input string text);
    cte_tb_report::fail(text, cycle);
  endfunction

  function automatic void note(input string text);
    cte_tb_report::note(text, cycle);
  endfunction

  string counter_names[EVENTS] = '{
    "ENCAP_FRAMES_IN", "ENCAP_FRAMES_OUT", "ENCAP_FRAGS_OUT", "ENCAP_MISS",
    "DECAP_FRAMES_IN", "DECAP_FRAMES_OUT", "DECAP_MALFORMED", "REASM_DONE",
    "REASM_TIMEOUT", "REASM_ERROR", "REASM_NO_CONTEXT", "REASM_NO_BLOCK",
    "REASM_FLUSH", "DECAP_CONVERT_BAD"
  };

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  cte_model      model;
  bit            started       = 0;
  bit            x_check       = 0;
  bit            encap_enabled = 0;
  bit            decap_enabled = 0;
  bit            idle_window   = 0;
  int            model_errors_seen = 0;

  frame_c        encap_in_frame;
  encap_lookup_c encap_in_lookup;
  frame_c        decap_in_frame;
  frame_c        encap_out_frame;
  frame_c        decap_out_frame;
  frame_c        encap_out_done[$];
  frame_c        decap_pass_done[$];
  frame_c        decap_reasm_done[$];

  // race of a table write with lookups: once a frame shows the new entry,
  // no later frame may show the old one
  bit            race_new_seen = 0;

  // reassembly race trials bypass the model
  bit            decap_bypass = 0;
  frame_c        bypass_in[$];
  frame_c        bypass_out[$];

  // throughput and latency
  longint        encap_in_beats  = 0;
  longint        encap_out_beats = 0;
  longint        decap_in_beats  = 0;
  longint        decap_out_beats = 0;
  longint        latency_start[$];
  int            latency_worst   = 0;
  int            latency_samples = 0;
  int            decap_stall_run   = 0;
  int            decap_stall_worst = 0;

  // decap frames matched against the model, whole and reassembled
  longint        decap_pass_matched  = 0;
  longint        decap_reasm_matched = 0;

  // frame times on the decap ports
  longint        decap_in_started      = 0;
  longint        decap_in_first_cycle  = 0;
  longint        decap_in_last_cycle   = 0;
  longint        decap_out_first_cycle = 0;
  longint        decap_out_reasm_end   = 0;

  // Idle cycles on decap_out before a frame that was already complete at
  // decap_in, while the gap window is open. A frame counts once its last input
  // beat is 32 cycles older than the end of the frame before it, which covers
  // the input pipeline and conversion, so the rest is the output's own gap.
  bit            gap_window   = 0;
  longint        gap_last_end = -1;
  longint        gap_worst    = 0;
  longint        gap_cycles   = 0;

  // kinds of the frames that leave decap_out while recording (R or W)
  bit            kinds_record = 0;
  string         kinds_seen   = "";

  // packet edges on decap_in and whole-frame first beats on decap_out
  bit            pairs_record = 0;
  longint        pairs_in_first[$];
  longint        pairs_in_last[$];
  longint        pairs_out_first[$];

  function automatic void check_model();
    if (model.bench_errors != model_errors_seen) begin
      model_errors_seen = model.bench_errors;
      fail({"stimulus fault: ", model.bench_message});
    end
  endfunction

  function automatic void collect(input frame_c f, input logic [127:0] tdata,
                                  input logic [15:0] tkeep);
    for (int lane = 0; lane < 16; lane++)
      if (tkeep[lane])
        f.data.push_back(tdata[8*lane +: 8]);
  endfunction

  // ---------------------------------------------------------------------------
  // Encap comparison, exact order
  // ---------------------------------------------------------------------------

  function automatic void encap_compare();
    encap_item_c item;
    frame_c      got;
    frame_c      want;
    while (encap_out_done.size() > 0 && model.encap_expected.size() > 0) begin
      item = model.encap_expected[0];
      got  = encap_out_done.pop_front();
      want = item.packets[item.matched];
      if (item.has_alternative && item.choice == 0) begin
        if (frames_equal(got, want)) begin
          item.choice = 1;
        end else if (frames_equal(got, item.alternative[item.matched])) begin
          item.choice = 2;
          if (race_new_seen && !item.unordered)
            fail("encap frame used the old table entry after a frame had used the new one");
        end else begin
          fail({"encap packet matches neither table entry: ", frame_difference(got, want)});
          item.choice = 1;
        end
        if (item.choice == 1 && !item.unordered)
          race_new_seen = 1;
      end else begin
        if (item.choice == 2)
          want = item.alternative[item.matched];
        if (!frames_equal(got, want))
          fail($sformatf("encap packet %0d of frame: %s", item.matched,
                         frame_difference(got, want)));
      end
      item.matched++;
      if (item.matched == item.packets.size())
        void'(model.encap_expected.pop_front());
    end
    if (encap_out_done.size() > 16) begin
      fail($sformatf("%0d encap packets without a frame to match", encap_out_done.size()));
      encap_out_done.delete();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Decap comparison, in order within each stream
  // ---------------------------------------------------------------------------

  function automatic void decap_compare();
    frame_c got;
    frame_c want;
    while (decap_pass_done.size() > 0 && model.pass_expected.size() > 0) begin
      int ahead;
      got  = decap_pass_done.pop_front();
      want = model.pass_expected.pop_front();
      decap_pass_matched++;
      if (!frames_equal(got, want)) begin
        ahead = -1;
        foreach (model.pass_expected[i])
          if (ahead < 0 && frames_equal(got, model.pass_expected[i]))
            ahead = i + 1;
        if (ahead > 0)
          fail($sformatf("unfragmented frame delivered %0d frames ahead of its turn", ahead));
        else
          fail({"decap unfragmented frame: ", frame_difference(got, want)});
      end
    end
    while (decap_reasm_done.size() > 0 && model.reasm_expected.size() > 0) begin
      got  = decap_reasm_done.pop_front();
      want = model.reasm_expected.pop_front();
      decap_reasm_matched++;
      if (!frames_equal(got, want))
        fail({"decap reassembled frame: ", frame_difference(got, want)});
    end
    if (decap_pass_done.size() > 16 || decap_reasm_done.size() > 16) begin
      fail($sformatf("decap frames without a packet to match: %0d whole, %0d reassembled",
                     decap_pass_done.size(), decap_reasm_done.size()));
      decap_pass_done.delete();
      decap_reasm_done.delete();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset of the scoreboard
  // ---------------------------------------------------------------------------

  always @(negedge rst_n) begin
    if (started) begin
      model.reset_core();
      encap_in_frame  = null;
      decap_in_frame  = null;
      encap_out_frame = null;
      decap_out_frame = null;
      encap_out_done.delete();
      decap_pass_done.delete();
      decap_reasm_done.delete();
      latency_start.delete();
      encap_enabled = 0;
      decap_enabled = 1;
    end
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // encap_in: lookup on the first beat, packets on the last
  always @(posedge clk) begin
    if (started && rst_n && encap_in_tvalid && encap_in_tready) begin
      encap_in_beats++;
      if (encap_in_frame == null) begin
        encap_in_frame         = new();
        encap_in_frame.user    = encap_in_tuser;
        encap_in_frame.t_first = cycle;
        if (!encap_enabled)
          fail("encap_in accepted a frame while CTRL.ENCAP_EN is 0");
        collect(encap_in_frame, encap_in_tdata, encap_in_tkeep);
        encap_in_lookup = model.encap_first(encap_in_frame.get48(0), cycle);
        check_model();
        if (model.encap_whole(encap_in_lookup, int'(encap_in_tuser[11:0])))
          latency_start.push_back(cycle);
      end else begin
        collect(encap_in_frame, encap_in_tdata, encap_in_tkeep);
      end
      if (encap_in_tlast) begin
        model.encap_last(encap_in_frame, encap_in_lookup);
        check_model();
        encap_in_frame = null;
        encap_compare();
      end
    end
  end

  // decap_in: the model takes each packet when its last beat is accepted
  always @(posedge clk) begin
    if (started && rst_n && decap_in_tvalid && decap_in_tready) begin
      decap_in_beats++;
      if (decap_in_frame == null) begin
        decap_in_frame         = new();
        decap_in_frame.user    = decap_in_tuser;
        decap_in_frame.t_first = cycle;
        decap_in_started++;
        decap_in_first_cycle = cycle;
        if (pairs_record)
          pairs_in_first.push_back(cycle);
        if (!decap_enabled)
          fail("decap_in accepted a packet while CTRL.DECAP_EN is 0");
      end
      collect(decap_in_frame, decap_in_tdata, decap_in_tkeep);
      if (decap_in_tlast) begin
        decap_in_last_cycle = cycle;
        if (pairs_record)
          pairs_in_last.push_back(cycle);
        if (decap_bypass) begin
          bypass_in.push_back(decap_in_frame);
        end else begin
          int pass_waiting;
          int reasm_waiting;
          pass_waiting  = model.pass_expected.size();
          reasm_waiting = model.reasm_expected.size();
          model.decap_packet(decap_in_frame, decap_in_frame.t_first);
          check_model();
          if (model.pass_expected.size() > pass_waiting)
            model.pass_expected[pass_waiting].t_first = cycle;
          if (model.reasm_expected.size() > reasm_waiting)
            model.reasm_expected[reasm_waiting].t_first = cycle;
        end
        decap_in_frame = null;
        decap_compare();
      end
    end
    if (decap_in_tvalid && !decap_in_tready && rst_n) begin
      decap_stall_run++;
      if (decap_stall_run > decap_stall_worst)
        decap_stall_worst = decap_stall_run;
    end else begin
      decap_stall_run = 0;
    end
  end

  // encap_out
  always @(posedge clk) begin
    if (started && rst_n && encap_out_tvalid && encap_out_tready) begin
      encap_out_beats++;
      if (encap_out_frame == null) begin
        encap_out_frame         = new();
        encap_out_frame.user    = encap_out_tuser;
        encap_out_frame.t_first = cycle;
        if (!encap_out_tuser[USER_FRAG_BIT] && latency_start.size() > 0) begin
          int latency;
          latency = int'(cycle - latency_start.pop_front());
          latency_samples++;
          if (latency > latency_worst)
            latency_worst = latency;
        end
      end
      collect(encap_out_frame, encap_out_tdata, encap_out_tkeep);
      if (encap_out_tlast) begin
        if (encap_out_frame.size() != int'(encap_out_frame.user[11:0]))
          fail($sformatf("encap_out frame of %0d bytes has tuser length %0d",
                         encap_out_frame.size(), encap_out_frame.user[11:0]));
        encap_out_done.push_back(encap_out_frame);
        encap_out_frame = null;
        encap_compare();
      end
    end
  end

  function automatic void frame_gap(input bit reassembled);
    frame_c next;
    longint idle;
    next = null;
    if (reassembled && model.reasm_expected.size() > 0)
      next = model.reasm_expected[0];
    if (!reassembled && model.pass_expected.size() > 0)
      next = model.pass_expected[0];
    idle = cycle - gap_last_end - 1;
    if (next != null && next.t_first + 32 <= gap_last_end) begin
      gap_cycles += idle;
      if (idle > gap_worst)
        gap_worst = idle;
    end
  endfunction

  // decap_out
  always @(posedge clk) begin
    if (started && rst_n && decap_out_tvalid && decap_out_tready) begin
      decap_out_beats++;
      if (decap_out_frame == null) begin
        decap_out_frame         = new();
        decap_out_frame.user    = decap_out_tuser;
        decap_out_frame.t_first = cycle;
        decap_out_first_cycle   = cycle;
        if (kinds_record)
          kinds_seen = {kinds_seen, decap_out_tuser[USER_REASM_BIT] ? "R" : "W"};
        if (pairs_record && !decap_out_tuser[USER_REASM_BIT])
          pairs_out_first.push_back(cycle);
        if (gap_window && gap_last_end >= 0)
          frame_gap(decap_out_tuser[USER_REASM_BIT]);
      end
      collect(decap_out_frame, decap_out_tdata, decap_out_tkeep);
      if (decap_out_tlast) begin
        gap_last_end = gap_window ? cycle : -1;
        if (decap_out_frame.user[USER_REASM_BIT])
          decap_out_reasm_end = cycle;
        if (decap_out_frame.size() != int'(decap_out_frame.user[11:0]))
          fail($sformatf("decap_out frame of %0d bytes has tuser length %0d",
                         decap_out_frame.size(), decap_out_frame.user[11:0]));
        if (decap_bypass)
          bypass_out.push_back(decap_out_frame);
        else if (decap_out_frame.user[USER_REASM_BIT])
          decap_reasm_done.push_back(decap_out_frame);
        else
          decap_pass_done.push_back(decap_out_frame);
        decap_out_frame = null;
        decap_compare();
      end
    end
  end

  // ===========================================================================
  // Port assertions
  // ===========================================================================

  logic         held_valid[4];
  logic         held_ready[4];
  logic [160:0] held_beat[4];
  logic         held_reset;
  logic         in_frame[4];

  function automatic void stream_rules(input int port, input string name, input bit is_output,
                                       input logic tvalid, input logic tready,
                                       input logic [127:0] tdata, input logic [15:0] tkeep,
                                       input logic tlast, input logic [15:0] tuser);
    logic [160:0] beat;
    beat = {tdata, tkeep, tlast, tuser};

    // no transfer and no offer while the core is in reset
    if (!rst_n) begin
      if (tvalid && tready)
        fail({name, ": transfer while rst_n is low"});
      if (is_output && tvalid)
        fail({name, ": tvalid offered while rst_n is low"});
      if (!is_output && tready)
        fail({name, ": tready high while rst_n is low"});
      in_frame[port] = 0;
    end

    // unknown control after reset
    if (x_check && rst_n) begin
      if (is_output && $isunknown(tvalid))
        fail({name, ": tvalid unknown"});
      if (!is_output && $isunknown(tready))
        fail({name, ": tready unknown"});
      if (is_output && tvalid === 1'b1 && $isunknown({tkeep, tlast, tuser}))
        fail({name, ": tkeep, tlast or tuser unknown with tvalid"});
    end

    // tvalid held with its data until the transfer
    if (rst_n && held_reset && held_valid[port] && !held_ready[port]) begin
      if (tvalid !== 1'b1)
        fail({name, ": tvalid dropped before the transfer"});
      else if (beat !== held_beat[port])
        fail({name, ": data changed while tvalid was waiting"});
    end

    // beat format on every transfer
    if (rst_n && tvalid === 1'b1 && tready === 1'b1) begin
      if (in_frame[port] && tuser !== 16'h0000)
        fail($sformatf("%s: tuser %h after the first beat", name, tuser));
      if (!tlast && tkeep !== 16'hffff)
        fail($sformatf("%s: tkeep %h on a beat before the last", name, tkeep));
      if (tlast && (tkeep === 16'h0000 || ((tkeep + 16'h0001) & tkeep) !== 16'h0000))
        fail($sformatf("%s: last tkeep %h not contiguous from bit 0", name, tkeep));
      in_frame[port] = !tlast;
    end

    held_valid[port] = (tvalid === 1'b1);
    held_ready[port] = (tready === 1'b1);
    held_beat[port]  = beat;
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) begin
      held_valid[i] = 0;
      held_ready[i] = 0;
      held_beat[i]  = '0;
      in_frame[i]   = 0;
    end
    held_reset = 0;
  end

  always @(posedge clk) begin
    if (started) begin
      stream_rules(0, "encap_in", 0, encap_in_tvalid, encap_in_tready, encap_in_tdata,
                   encap_in_tkeep, encap_in_tlast, encap_in_tuser);
      stream_rules(1, "decap_out", 1, decap_out_tvalid, decap_out_tready, decap_out_tdata,
                   decap_out_tkeep, decap_out_tlast, decap_out_tuser);
      stream_rules(2, "decap_in", 0, decap_in_tvalid, decap_in_tready, decap_in_tdata,
                   decap_in_tkeep, decap_in_tlast, decap_in_tuser);
      stream_rules(3, "encap_out", 1, encap_out_tvalid, encap_out_tready, encap_out_tdata,
                   encap_out_tkeep, encap_out_tlast, encap_out_tuser);
      held_reset = rst_n;
    end
  end

  always @(posedge pclk) begin
    if (x_check && presetn) begin
      if (apb_psel && apb_penable && $isunknown(apb_pready))
        fail("apb_pready unknown during an access");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))
        fail("apb_pslverr unknown at the end of an access");
      if ($isunknown(irq))
        fail("irq unknown");
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // One process drives every access, and callers only post a request and
  // wait, so the access code exists once in the compiled bench.
  int          apb_last_cycles = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  int          apb_requests  = 0;
  int          apb_responses = 0;
  logic [31:0] apb_response_data;
  bit          apb_response_error;
  bit          apb_response_aborted;

  // second access of a back-to-back pair, set up while psel stays 1
  bit          apb_request_pair = 0;
  logic [11:0] apb_pair_address;
  logic [31:0] apb_pair_data;
  bit          apb_first_error;

  // Requests are driven and responses sampled on the falling pclk edge, half
  // a cycle away from the edges the engine uses, so every simulator sees the
  // same values.
  initial begin : apb_master
    int waited;
    int accesses;
    forever begin
      @(negedge pclk);
      if (apb_requests != apb_responses && presetn) begin
        accesses        = apb_request_pair ? 2 : 1;
        apb_first_error = 0;
        for (int access = 0; access < accesses; access++) begin
          waited               = 0;
          apb_response_data    = '0;
          apb_response_error   = 0;
          apb_response_aborted = 0;
          apb_paddr   = access ? apb_pair_address : apb_request_address;
          apb_pwrite  = apb_request_write;
          apb_pwdata  = access ? apb_pair_data : apb_request_data;
          apb_select  = 1'b1;
          apb_penable = 1'b0;
          @(negedge pclk);
          if (!presetn) begin
            apb_response_aborted = 1;
          end else begin
            apb_penable = 1'b1;
            forever begin
              @(negedge pclk);
              waited++;
              if (!presetn) begin
                apb_response_aborted = 1;
                break;
              end
              if (apb_pready === 1'b1) begin
                apb_response_data  = apb_prdata;
                apb_response_error = apb_pslverr;
                if (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata))
                  fail($sformatf("apb_prdata unknown reading %h", apb_paddr));
                @(negedge pclk);
                break;
              end
              if (waited > 400) begin
                fail($sformatf("APB access to %h never completes", apb_paddr));
                apb_response_aborted = 1;
                break;
              end
            end
          end
          if (apb_response_aborted)
            break;
          if (access == 0)
            apb_first_error = apb_response_error;
        end
        apb_last_cycles = waited + 1;
        apb_select  = 1'b0;
        apb_penable = 1'b0;
        apb_responses++;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error, output bit aborted);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = wdata;
    apb_requests++;
    while (apb_responses != apb_requests)
      @(negedge pclk);
    rdata   = apb_response_data;
    error   = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_transfer(1, address, value, unused, error, aborted);
    if (error)
      fail($sformatf("APB write to %h completes with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    apb_transfer(0, address, '0, value, error, aborted);
    if (error)
      fail($sformatf("APB read of %h completes with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want,
                            input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== want)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, value, want));
  endtask

  // ===========================================================================
  // Registers and tables
  // ===========================================================================

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    if (address == REG_CTRL) begin
      if (value[0])
        encap_enabled = 1;
      if (value[1])
        decap_enabled = 1;
    end
    apb_write(address, value);
    if (address == REG_CTRL) begin
      encap_enabled = value[0];
      decap_enabled = value[1];
    end
    model.register_write(address, value);
  endtask

  task automatic table_wait(output bit done);
    logic [31:0] value;
    done = 0;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_TABLE_CMD, value);
      if (!value[0]) begin
        done = 1;
        return;
      end
    end
    fail("TABLE_CMD stays busy");
  endtask

  task automatic table_address(input bit tunnel, input int index, input int way);
    logic [31:0] value;
    value        = '0;
    value[7:0]   = 8'(index);
    value[9:8]   = 2'(way);
    value[16]    = tunnel;
    apb_write(REG_TABLE_ADDR, value);
  endtask

  // Race writes keep the old entry in the model until the bench has seen the
  // command finish, so frames in the lookup pipeline may show either entry.
  task automatic station_write(input int set, input int way, input logic [63:0] entry,
                               input bit race);
    bit done;
    apb_write(REG_TABLE_DATA, entry[31:0]);
    apb_write(REG_TABLE_DATA + 4, entry[63:32]);
    table_address(0, set, way);
    if (race) begin
      model.station_old[set][way]       = model.station[set][way];
      model.station_old_valid[set][way] = 1;
    end
    model.station[set][way]       = entry;
    model.station_known[set][way] = 1;
    apb_write(REG_TABLE_CMD, 32'd1);
    table_wait(done);
    model.station_old_valid[set][way] = 0;
  endtask

  task automatic tunnel_write(input int index, input logic [127:0] record, input bit race);
    bit done;
    for (int i = 0; i < 4; i++)
      apb_write(REG_TABLE_DATA + 12'(4 * i), record[32*i +: 32]);
    table_address(1, index, 0);
    if (race) begin
      model.tunnel_old[index]       = model.tunnel[index];
      model.tunnel_old_valid[index] = 1;
    end
    model.tunnel[index]       = record;
    model.tunnel_known[index] = 1;
    apb_write(REG_TABLE_CMD, 32'd1);
    table_wait(done);
    model.tunnel_old_valid[index] = 0;
  endtask

  task automatic table_read(input bit tunnel, input int index, input int way,
                            output logic [127:0] data);
    bit          done;
    logic [31:0] value;
    table_address(tunnel, index, way);
    apb_write(REG_TABLE_CMD, 32'd2);
    table_wait(done);
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_TABLE_DATA + 12'(4 * i), value);
      data[32*i +: 32] = value;
    end
  endtask

  function automatic logic [63:0] station_entry(input logic [47:0] mac, input int tunnel,
                                                input bit valid, input int wlan,
                                                input int prio);
    return cte_tb_stimulus::station_entry(mac, tunnel, valid, wlan, prio);
  endfunction

  function automatic logic [127:0] tunnel_record(input logic [31:0] ap_ip,
                                                 input logic [15:0] ap_port, input int mtu,
                                                 input logic [47:0] bssid, input int nexthop,
                                                 input int radio);
    return cte_tb_stimulus::tunnel_record(ap_ip, ap_port, mtu, bssid, nexthop, radio);
  endfunction

  // a MAC whose six bytes fold to the given set
  function automatic logic [47:0] mac_in_set(input logic [7:0] set);
    return cte_tb_stimulus::mac_in_set(set);
  endfunction

  // ===========================================================================
  // Standard configuration
  // ===========================================================================

  localparam logic [7:0] SET_FULL   = 8'h5a;
  localparam logic [7:0] SET_MIXED  = 8'hc3;

  logic [47:0] station_mac[4];
  logic [47:0] duplicate_mac;
  logic [47:0] invalid_mac;
  logic [47:0] miss_mac[2];
  logic [47:0] whole_da;
  logic [47:0] fragment_da;
  int          tunnel_mtu[4] = '{1500, 576, 9000, 1000};

  task automatic setup_registers();
    reg_write(REG_SRC_MAC_LO, 32'h3c4d_5e6f);
    reg_write(REG_SRC_MAC_HI, 32'h0000_021a);
    reg_write(REG_SRC_IP, 32'h0a00_0001);
    reg_write(REG_TTL, 32'h0000_003f);
    for (int i = 0; i < 4; i++) begin
      logic [47:0] mac;
      mac = {16'h0200, 8'h77, 8'(i), 16'h1000 + 16'(i)};
      reg_write(REG_NEXTHOP + 12'(8 * i), mac[31:0]);
      reg_write(REG_NEXTHOP + 12'(8 * i + 4), {16'h0, mac[47:32]});
    end
  endtask

  task automatic setup_tables_body();
    for (int t = 0; t < 4; t++)
      tunnel_write(t, tunnel_record(32'h0a01_0001 + 32'(t << 8), 16'd5247 + 16'(t),
                                    tunnel_mtu[t], 48'h0200_5eaa_0000 + 48'(t << 4), t,
                                    7 * t + 1), 0);
    for (int w = 0; w < 4; w++)
      station_write(SET_FULL, w, station_entry(station_mac[w], w, 1, 3 * w + 1, w + 2), 0);
    station_write(SET_MIXED, 0, station_entry(duplicate_mac, 1, 1, 9, 5), 0);
    station_write(SET_MIXED, 1, station_entry(duplicate_mac, 2, 1, 2, 1), 0);
    station_write(SET_MIXED, 2, station_entry(invalid_mac, 0, 0, 0, 0), 0);
    station_write(SET_MIXED, 3, 64'h0, 0);
  endtask

  task automatic setup_standard_body();
    setup_registers();
    setup_tables_body();
    reg_write(REG_CTRL, 32'h3);
  endtask

  function automatic void choose_stations();
    for (int w = 0; w < 4; w++)
      station_mac[w] = mac_in_set(SET_FULL);
    duplicate_mac = mac_in_set(SET_MIXED);
    invalid_mac   = mac_in_set(SET_MIXED);
    miss_mac[0]   = mac_in_set(SET_FULL);
    miss_mac[1]   = mac_in_set(SET_MIXED);
    whole_da      = station_mac[2];
    fragment_da   = station_mac[1];
  endfunction

  // ===========================================================================
  // Stimulus builders
  // ===========================================================================

  function automatic frame_c encap_frame(input logic [47:0] da, input int length);
    return cte_tb_stimulus::encap_frame(da, length);
  endfunction

  function automatic logic [47:0] random_encap_da(input int miss_percent);
    logic [47:0] choices[6];
    if (random_percent(miss_percent)) begin
      case (random_range(0, 2))
        0:       return miss_mac[0];
        1:       return miss_mac[1];
        default: return invalid_mac;
      endcase
    end
    choices = '{station_mac[0], station_mac[1], station_mac[2], station_mac[3],
                duplicate_mac, station_mac[1]};
    return choices[random_range(0, 5)];
  endfunction

  function automatic capwap_options_t ap_options(input int ap);
    return cte_tb_stimulus::ap_options(model, ap);
  endfunction

  function automatic frame_c random_ethernet(input int length);
    logic [47:0] da;
    logic [47:0] sa;
    da = random_mac();
    sa = random_mac();
    return make_ethernet(da, sa, 16'h0800, length);
  endfunction

  function automatic frame_c station_frame(input int length, input bit qos);
    return cte_tb_stimulus::station_frame(length, qos);
  endfunction

  function automatic frame_c decap_piece(input int ap, input frame_c dot11, input int offset,
                                         input int size, input bit last, input logic [15:0] id);
    return cte_tb_stimulus::decap_piece(model, ap, dot11, offset, size, last, id);
  endfunction

  // whole packet, or pieces cut by the path MTU rule
  function automatic void decap_packets(input int ap, input frame_c dot11, input int mtu,
                                        input logic [15:0] id, output frame_c packets[$]);
    cte_tb_stimulus::decap_packets(model, ap, dot11, mtu, id, packets);
  endfunction

  task automatic send_encap(input frame_c f);
    u_encap_source.pending.push_back(f);
  endtask

  task automatic send_random_encap(input int miss_percent, input int shortest,
                                  input int longest);
    logic [47:0] da;
    int          length;
    da     = random_encap_da(miss_percent);
    length = random_range(shortest, longest);
    send_encap(encap_frame(da, length));
  endtask

  task automatic send_decap(input frame_c f);
    u_decap_source.pending.push_back(f);
  endtask

  // an unfragmented packet of the given 802.11 frame from a tunnel that sends
  // no fragments
  function automatic frame_c whole_packet(input int source, input frame_c dot11);
    frame_c packets[$];
    decap_packets(32 + source, dot11, 9000, 16'h0, packets);
    return packets[0];
  endfunction

  // 83 bytes: a 33-byte 802.11 frame with one payload byte
  function automatic frame_c short_whole(input int source);
    frame_c packet;
    packet = whole_packet(source, station_frame(15, 0));
    if (packet.size() != 83)
      fail($sformatf("stimulus fault: short whole packet of %0d bytes", packet.size()));
    return packet;
  endfunction

  task automatic send_decap_frame(input int ap, input int length, input int mtu,
                                  input logic [15:0] id);
    frame_c packets[$];
    decap_packets(ap, station_frame(length, random_percent(30)), mtu, id, packets);
    foreach (packets[i])
      send_decap(packets[i]);
  endtask

  // ===========================================================================
  // Waiting, draining and end-of-run checks
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_pending();
    return u_encap_source.busy() || u_decap_source.busy() ||
           model.encap_expected.size() > 0 || model.pass_expected.size() > 0 ||
           model.reasm_expected.size() > 0 || encap_in_frame != null ||
           decap_in_frame != null || encap_out_frame != null || decap_out_frame != null ||
           encap_out_done.size() > 0 || decap_pass_done.size() > 0 ||
           decap_reasm_done.size() > 0;
  endfunction

  task automatic drain_body(input int limit);
    int quiet  = 0;
    int waited = 0;
    while (quiet < 64) begin
      @(posedge clk);
      waited++;
      if (traffic_pending() || encap_out_tvalid === 1'b1 || decap_out_tvalid === 1'b1)
        quiet = 0;
      else
        quiet++;
      if (waited > limit) begin
        fail($sformatf({"traffic does not drain: sources %0d/%0d frames waiting, ",
                        "expected %0d encap frames, %0d whole and %0d reassembled decap ",
                        "frames, unmatched outputs %0d/%0d/%0d"},
                       u_encap_source.pending.size(), u_decap_source.pending.size(),
                       model.encap_expected.size(), model.pass_expected.size(),
                       model.reasm_expected.size(), encap_out_done.size(),
                       decap_pass_done.size(), decap_reasm_done.size()));
        model.encap_expected.delete();
        model.pass_expected.delete();
        model.reasm_expected.delete();
        encap_out_done.delete();
        decap_pass_done.delete();
        decap_reasm_done.delete();
        return;
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] want;
    for (int n = 0; n < EVENTS; n++) begin
      apb_read(REG_COUNTER + 12'(4 * n), value);
      want = (model.count[n] > 64'hffff_ffff) ? 32'hffff_ffff : 32'(model.count[n]);
      if (value !== want)
        fail($sformatf("counter %s reads %0d, model %0d", counter_names[n], value, want));
      if (model.clear_on_read)
        model.count[n] = 0;
    end
  endtask

  task automatic check_interrupts();
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, value);
    if (value[6:0] !== model.irq_status)
      fail($sformatf("IRQ_STATUS reads %h, model %h", value[6:0], model.irq_status));
    reg_write(REG_IRQ_ENABLE, 32'h7f);
    repeat (8) @(posedge pclk);
    if (irq !== (model.irq_status != 0))
      fail($sformatf("irq is %b with IRQ_STATUS %h enabled", irq, model.irq_status));
    reg_write(REG_IRQ_STATUS, 32'h7f);
    repeat (8) @(posedge pclk);
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    if (irq !== 1'b0)
      fail("irq stays high after IRQ_STATUS is cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // wait until every live context is surely past its timeout, then count it
  task automatic settle_timeouts();
    longint deadline;
    if (model.contexts.size() == 0)
      return;
    deadline = model.youngest() + longint'(model.timeout_max()) + 16;
    while (cycle < deadline)
      @(posedge clk);
    model.expire(cycle);
    check_model();
    wait_cycles(64);
  endtask

  task automatic final_checks_body();
    drain_body(40000);
    check_model();
    check_counters();
    check_interrupts();
  endtask

  task automatic wait_ready_body();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_transfer(0, REG_ID, '0, value, error, aborted);
      if (!error && !aborted) begin
        if (value !== CTE_ID_VALUE)
          fail($sformatf("ID reads %h", value));
        return;
      end
    end
    fail("the clk domain does not leave reset");
  endtask

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #50.0;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    started = 1;
    decap_enabled = 1;
    encap_enabled = 0;
    wait_ready();
    x_check = 1;
  endtask

  task automatic figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  task automatic figure_time(input string name);
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  // beats moved on one port over a window, per 1,000 cycles
  longint window_start_beats;
  longint window_start_cycle;

  // ===========================================================================
  // Shared sequences
  // ===========================================================================

  // The long sequences run in one process and callers post a request, so each
  // is compiled once rather than at every call.
  typedef enum int {
    SERVICE_DRAIN,
    SERVICE_SETUP_STANDARD,
    SERVICE_SETUP_TABLES,
    SERVICE_FINAL_CHECKS,
    SERVICE_WAIT_READY,
    SERVICE_MBIST
  } service_e;

  service_e service_name;
  int       service_argument;
  int       service_requests = 0;
  int       service_responses = 0;

  initial begin : services
    forever begin
      @(posedge clk);
      if (service_requests != service_responses) begin
        case (service_name)
          SERVICE_DRAIN:          drain_body(service_argument);
          SERVICE_SETUP_STANDARD: setup_standard_body();
          SERVICE_SETUP_TABLES:   setup_tables_body();
          SERVICE_FINAL_CHECKS:   final_checks_body();
          SERVICE_WAIT_READY:     wait_ready_body();
          SERVICE_MBIST:          mbist_run_body(service_argument != 0);
          default:                fail("unknown service");
        endcase
        service_responses++;
      end
    end
  end

  task automatic service(input service_e name, input int argument);
    service_name     = name;
    service_argument = argument;
    service_requests++;
    while (service_responses != service_requests)
      @(negedge clk);
  endtask

  task automatic drain(input int limit);
    service(SERVICE_DRAIN, limit);
  endtask

  task automatic setup_standard();
    service(SERVICE_SETUP_STANDARD, 0);
  endtask

  task automatic setup_tables();
    service(SERVICE_SETUP_TABLES, 0);
  endtask

  task automatic final_checks();
    service(SERVICE_FINAL_CHECKS, 0);
  endtask

  task automatic wait_ready();
    service(SERVICE_WAIT_READY, 0);
  endtask

  task automatic mbist_run(input bit table_command);
    service(SERVICE_MBIST, table_command);
  endtask

  // ===========================================================================
  // Run 1: workload
  // ===========================================================================

  task automatic interleaved_round(input int round, input int contexts, input bit qos);
    frame_c pieces[$];
    frame_c packets[$];
    for (int ap = 0; ap < contexts; ap++) begin
      decap_packets(ap, station_frame(1518, qos), 576, 16'(round), packets);
      for (int p = 0; p < 3; p++)
        pieces.push_back(packets[p]);
    end
    for (int p = 0; p < 3; p++)
      for (int ap = 0; ap < contexts; ap++)
        send_decap(pieces[3 * ap + p]);
  endtask

  task automatic test_workload();
    longint beats;
    longint done_before;
    int     rounds;
    int     frames_sent;
    longint encap_load_start;
    longint decap_load_start;
    longint encap_load;
    longint decap_load;

    setup_standard();

    // encap throughput, every frame fragmented
    for (int i = 0; i < 60; i++)
      send_encap(encap_frame(fragment_da, random_range(1200, 1600)));
    while (encap_out_beats == 0)
      @(posedge clk);
    wait_cycles(300);
    window_start_beats = encap_out_beats;
    wait_cycles(4000);
    beats = encap_out_beats - window_start_beats;
    figure("encap_beats_per_kcycle", beats / 4);
    drain(20000);

    // decap throughput, REASM_CONTEXTS tunnels interleaved
    done_before = model.count[EV_REASM_DONE];
    rounds      = (7000 + REASM_CONTEXTS * 111 - 1) / (REASM_CONTEXTS * 111);
    for (int r = 0; r < rounds; r++)
      interleaved_round(r, REASM_CONTEXTS, 0);
    frames_sent = rounds * REASM_CONTEXTS;
    while (u_decap_source.accepted_beats == 0)
      @(posedge clk);
    wait_cycles(500);
    window_start_beats = decap_in_beats;
    wait_cycles(5000);
    beats = decap_in_beats - window_start_beats;
    figure("decap_beats_per_kcycle", beats / 5);
    drain(20000);
    if (model.count[EV_REASM_DONE] - done_before != frames_sent)
      fail($sformatf("%0d of %0d interleaved frames reassembled",
                     model.count[EV_REASM_DONE] - done_before, frames_sent));
    for (int n = EV_DECAP_MALFORMED; n <= EV_DECAP_CONVERT_BAD; n++)
      if (n != EV_REASM_DONE && model.count[n] != 0)
        fail($sformatf("drop counter %s moved in the throughput phase", counter_names[n]));

    // full load, both directions near 71% of beats
    u_encap_source.rate = 0.636;
    u_decap_source.rate = 0.71;
    for (int i = 0; i < 40; i++)
      send_encap(encap_frame(fragment_da, 1518));
    for (int r = 0; r < (6000 + REASM_CONTEXTS * 111) / (REASM_CONTEXTS * 111); r++)
      interleaved_round(100 + r, REASM_CONTEXTS, 1);
    wait_cycles(300);
    figure_time("power_from_ns");
    encap_load_start = encap_out_beats;
    decap_load_start = decap_in_beats;
    wait_cycles(4000);
    figure_time("power_to_ns");
    encap_load = (encap_out_beats - encap_load_start) / 4;
    decap_load = (decap_in_beats - decap_load_start) / 4;
    figure("power_encap_out_beats_per_kcycle", encap_load);
    figure("power_decap_in_beats_per_kcycle", decap_load);
    if (encap_load < 660 || encap_load > 760 || decap_load < 660 || decap_load > 760)
      fail($sformatf("full-load window at %0d and %0d beats per 1,000 cycles, planned 710",
                     encap_load, decap_load));
    u_encap_source.rate = 1.0;
    u_decap_source.rate = 1.0;
    final_checks();
  endtask

  // ===========================================================================
  // Run 2: latency
  // ===========================================================================

  task automatic test_latency();
    int lengths[10] = '{64, 64, 64, 64, 1518, 64, 1518, 1518, 64, 64};
    setup_standard();
    for (int batch = 0; batch < 3; batch++) begin
      for (int i = 0; i < 10; i++)
        send_encap(encap_frame(whole_da, lengths[(i + 3 * batch) % 10]));
      drain(10000);
      wait_cycles(50 * batch);
    end
    if (latency_samples != 30)
      fail($sformatf("%0d latency samples, expected 30", latency_samples));
    figure("encap_latency_cycles", latency_worst);
    if (latency_worst > 11)
      fail($sformatf("encap latency %0d cycles, limit 11", latency_worst));
    latency_short_mixed();
    final_checks();
  endtask

  // Back-to-back sequences of 60- to 68-byte frames mixed with other
  // lengths, whole and fragmented. The count of a frame of 6 or 7 input beats
  // is still its estimate when its last beat enters, and where the frame
  // leaves in n + 5 beats (93 to 96 and 109 to 112 bytes) only the full
  // estimate keeps the frame behind it within the bound.
  task automatic latency_short_mixed();
    localparam int SEQUENCES = 40;
    int whole_frames = 0;
    int length;

    latency_worst   = 0;
    latency_samples = 0;

    // a short frame, one of 69 to 128 bytes and a short frame, each group
    // behind a fragmented frame, a long whole one or none
    for (int middle = 69; middle <= 128; middle++) begin
      case (middle % 3)
        0: send_encap(encap_frame(fragment_da, random_range(560, 1600)));
        1: begin
          send_encap(encap_frame(whole_da, random_range(523, 1600)));
          whole_frames++;
        end
        default: ;
      endcase
      send_encap(encap_frame(whole_da, 60 + middle % 9));
      send_encap(encap_frame(whole_da, middle));
      send_encap(encap_frame(whole_da, 60 + (middle + 4) % 9));
      whole_frames += 3;
      drain(10000);
    end

    // random sequences of eight
    for (int s = 0; s < SEQUENCES; s++) begin
      for (int i = 0; i < 8; i++) begin
        case (random_range(0, 9))
          0, 1, 2, 3, 4: length = random_range(60, 68);
          5, 6:          length = random_range(69, 522);
          7, 8:          length = 0;
          default:       length = random_range(523, 1600);
        endcase
        if (length == 0) begin
          send_encap(encap_frame(fragment_da, random_range(560, 1600)));
        end else begin
          send_encap(encap_frame(whole_da, length));
          whole_frames++;
        end
      end
      drain(10000);
    end

    if (latency_samples != whole_frames)
      fail($sformatf("short frames mixed: %0d latency samples, expected %0d",
                     latency_samples, whole_frames));
    note($sformatf("short frames mixed: %0d whole frames, first beat at most %0d cycles",
                   whole_frames, latency_worst));
    if (latency_worst > 11)
      fail($sformatf("short frames mixed: encap latency %0d cycles, limit 11", latency_worst));
  endtask

  // ===========================================================================
  // Run 3: idle
  // ===========================================================================

  task automatic test_idle();
    int     gaps[10] = '{1, 2, 3, 4, 7, 16, 40, 100, 300, 1000};
    frame_c packets[$];
    setup_standard();
    wait_cycles(200);
    figure_time("idle_from_ns");
    idle_window = 1;
    wait_cycles(3000);
    idle_window = 0;
    figure_time("idle_to_ns");
    foreach (gaps[i]) begin
      send_encap(encap_frame(i % 2 ? fragment_da : whole_da, random_range(60, 1000)));
      send_decap_frame(i % 4, random_range(60, 1000), i % 2 ? 576 : 9000, 16'(i));
      drain(5000);
      wait_cycles(gaps[i]);
    end

    // single frames on one direction while the other stays idle
    send_encap(encap_frame(whole_da, 64));
    drain(5000);
    wait_cycles(500);
    send_decap_frame(1, 64, 9000, 16'h77);
    drain(5000);
    final_checks();
  endtask

  // ===========================================================================
  // Run 4: partial load
  // ===========================================================================

  // Decap at a quarter of line rate. An uplink delivers each frame at line
  // rate (0.71 of beats), so a quarter of line rate is frames at that rate
  // with idle gaps of 4.2 times their length between them.
  task automatic test_partial();
    longint load_start;
    longint load;
    u_decap_source.rate         = 0.71;
    u_decap_source.gap_per_beat = 4.21;
    for (int i = 0; i < 80; i++)
      send_decap_frame(i % 6, random_range(200, 1518), (i % 3 == 0) ? 9000 : 576, 16'(i));
    while (u_decap_source.accepted_beats == 0)
      @(posedge clk);
    wait_cycles(300);
    figure_time("partial_from_ns");
    load_start = decap_in_beats;
    wait_cycles(20000);
    figure_time("partial_to_ns");
    load = (decap_in_beats - load_start) / 20;
    figure("partial_decap_in_beats_per_kcycle", load);
    if (load < 160 || load > 196)
      fail($sformatf("partial-load window at %0d beats per 1,000 cycles, planned 178", load));
    u_decap_source.rate         = 1.0;
    u_decap_source.gap_per_beat = 0.0;
    final_checks();
  endtask

  // ===========================================================================
  // Run 5: reassembly limits
  // ===========================================================================

  task automatic test_reasm();
    frame_c dot11;
    frame_c frames[$];
    frame_c packets[$];
    int     first_ap;
    int     stall_before;

    // block exhaustion with no completed frame waiting: eight contexts hold
    // all 128 blocks, so a new key is dropped and the next piece of a live
    // context frees it
    for (int ap = 0; ap < 8; ap++)
      frames.push_back(station_frame(4066, 0));
    for (int ap = 0; ap < 8; ap++) begin
      send_decap(decap_piece(ap, frames[ap], 0, 1992, 0, 16'h100));
      send_decap(decap_piece(ap, frames[ap], 1992, 1992, 0, 16'h100));
    end
    dot11 = station_frame(300, 0);
    send_decap(decap_piece(9, dot11, 0, 64, 0, 16'h100));
    for (int ap = 0; ap < 8; ap++)
      send_decap(decap_piece(ap, frames[ap], 3984, frames[ap].size() - 3984, 1, 16'h100));
    drain(20000);
    if (model.count[EV_REASM_NO_BLOCK] != 2)
      fail("block exhaustion case did not reach the no-block rule in the model");
    expect_no_block("after block exhaustion");

    reasm_short_in_piece();

    // block exhaustion with completed frames waiting: decap_in must stall
    u_decap_sink.stop = 1;
    decap_stall_worst = 0;
    for (int i = 0; i < 24; i++) begin
      decap_packets(8 + (i % 4), station_frame(1518, 0), 576, 16'(i), packets);
      foreach (packets[p])
        send_decap(packets[p]);
    end
    wait_cycles(6000);
    stall_before = decap_stall_worst;
    if (stall_before < 500)
      fail($sformatf("decap_in never stalled with decap_out held (longest wait %0d cycles)",
                     stall_before));
    u_decap_sink.stop = 0;
    drain(20000);

    reasm_readout_stall();

    // large whole frame against the free blocks: too few, then a burst that
    // leaves too few or just enough
    reasm_whole_room(10, 0);
    reasm_whole_room(11, 4);
    reasm_whole_room(12, 5);
    reasm_whole_room(14, 4);
    reasm_whole_room(15, 4);

    // short timeout for the rest
    reg_write(REG_TICK_DIV, 32'd64);
    reg_write(REG_TIMEOUT, 32'd40);

    reasm_timeout_in_piece();
    reasm_block_return();

    // more tunnels than contexts
    frames.delete();
    for (int ap = 0; ap < REASM_CONTEXTS + 3; ap++) begin
      frames.push_back(station_frame(200, 0));
      send_decap(decap_piece(ap, frames[ap], 0, 64, 0, 16'h200));
    end
    for (int ap = 0; ap < REASM_CONTEXTS + 3; ap++) begin
      send_decap(decap_piece(ap, frames[ap], 64, 64, 0, 16'h200));
      send_decap(decap_piece(ap, frames[ap], 128, frames[ap].size() - 128, 1, 16'h200));
    end
    drain(5000);
    settle_timeouts();

    // timeout between the pieces of one frame
    dot11 = station_frame(200, 0);
    send_decap(decap_piece(1, dot11, 0, 64, 0, 16'h300));
    drain(2000);
    wait_cycles(model.timeout_max() + 200);
    send_decap(decap_piece(1, dot11, 64, 64, 0, 16'h300));
    send_decap(decap_piece(1, dot11, 128, dot11.size() - 128, 1, 16'h300));
    drain(2000);
    settle_timeouts();

    // overlap, duplicate, fifth piece, second last, past the length, too long
    dot11 = station_frame(300, 1);
    send_decap(decap_piece(2, dot11, 0, 64, 0, 16'h400));
    send_decap(decap_piece(2, dot11, 56, 64, 0, 16'h400));
    send_decap(decap_piece(3, dot11, 0, 64, 0, 16'h401));
    send_decap(decap_piece(3, dot11, 0, 64, 0, 16'h401));
    for (int i = 0; i < 5; i++)
      send_decap(decap_piece(4, dot11, 16 * i, 16, i == 4, 16'h402));
    send_decap(decap_piece(5, dot11, 64, 64, 1, 16'h403));
    send_decap(decap_piece(5, dot11, 0, 64, 1, 16'h403));
    send_decap(decap_piece(6, dot11, 64, 64, 1, 16'h404));
    send_decap(decap_piece(6, dot11, 128, 64, 0, 16'h404));

    // a last piece ending at 4,088 bytes, then pieces past 4,095 bytes with
    // and without a live context
    dot11 = station_frame(4100, 0);
    send_decap(decap_piece(7, dot11, 4088 - 64, 64, 1, 16'h405));
    send_decap(decap_piece(7, dot11, 4040, 64, 1, 16'h406));
    send_decap(decap_piece(7, dot11, 4096, 16, 1, 16'h407));
    send_decap(decap_piece(7, dot11, 0, 64, 0, 16'h408));
    send_decap(decap_piece(7, dot11, 4040, 64, 0, 16'h408));
    send_decap(decap_piece(7, dot11, 64, 64, 0, 16'h408));
    drain(5000);

    // out of order: tail first, then head, then middle
    for (int i = 0; i < 4; i++) begin
      dot11 = station_frame(random_range(150, 600), i % 2);
      send_decap(decap_piece(8 + i, dot11, 128, dot11.size() - 128, 1, 16'h500));
      send_decap(decap_piece(8 + i, dot11, 0, 64, 0, 16'h500));
      send_decap(decap_piece(8 + i, dot11, 64, 64, 0, 16'h500));
    end

    // last pieces joined at a lane offset of 8 bytes, read out against
    // back-pressure
    drain(5000);
    settle_timeouts();
    u_decap_sink.ready_percent = 20;
    for (int i = 0; i < 24; i++) begin
      dot11 = station_frame(random_range(150, 900), i % 2);
      send_decap(decap_piece(9, dot11, 0, 72, 0, 16'(16'h520 + i)));
      send_decap(decap_piece(9, dot11, 72, 64, 0, 16'(16'h520 + i)));
      send_decap(decap_piece(9, dot11, 136, dot11.size() - 136, 1, 16'(16'h520 + i)));
    end
    drain(20000);
    u_decap_sink.ready_percent = 100;

    // same fragment ID from two ports of one address are two keys
    dot11 = station_frame(120, 0);
    frames.delete();
    frames.push_back(station_frame(120, 0));
    begin
      capwap_options_t o;
      o             = ap_options(12);
      o.f           = 1;
      o.fragment_id = 16'h600;
      send_decap(make_capwap(o, dot11, 0, 64));
      o.src_port    = o.src_port + 1;
      send_decap(make_capwap(o, frames[0], 0, 64));
      o.l           = 1;
      o.offset      = 64;
      send_decap(make_capwap(o, frames[0], 64, frames[0].size() - 64));
      o.src_port    = o.src_port - 1;
      send_decap(make_capwap(o, dot11, 64, dot11.size() - 64));
    end
    drain(5000);
    settle_timeouts();

    reasm_race();
    reasm_pending_sweep(40, 21);

    reg_write(REG_TIMEOUT, 32'h3e8);
    reg_write(REG_TICK_DIV, 32'h44c);
    final_checks();
  endtask

  task automatic expect_no_block(input string when);
    logic [31:0] value;
    apb_read(REG_COUNTER + 12'(4 * EV_REASM_NO_BLOCK), value);
    if (value !== 32'(model.count[EV_REASM_NO_BLOCK]))
      fail($sformatf("REASM_NO_BLOCK reads %0d %s, model %0d", value, when,
                     model.count[EV_REASM_NO_BLOCK]));
  endtask

  // Seven contexts hold 112 blocks and one completed frame the other 16. Its
  // readout is stopped a few beats in, so a piece that needs more blocks than
  // the readout can have emptied must wait on decap_in rather than be dropped.
  // The stalled piece takes 8 blocks because the readout runs ahead of
  // decap_out and may already have returned the first block of the frame.
  task automatic reasm_readout_stall();
    frame_c  frames[$];
    frame_c  held;
    frame_c  late;
    int      held_blocks;
    longint  beats_before;
    longint  done_before;
    longint  no_block_before;
    int      waited;

    frames.delete();
    for (int ap = 0; ap < 7; ap++) begin
      frames.push_back(station_frame(4066, 0));
      send_decap(decap_piece(ap, frames[ap], 0, 1992, 0, 16'h180));
      send_decap(decap_piece(ap, frames[ap], 1992, 1992, 0, 16'h180));
    end
    held        = station_frame(3800, 0);
    held_blocks = 8 + (held.size() - 1992 + 255) / 256;
    if (held_blocks != 16)
      fail($sformatf("stimulus fault: held frame takes %0d blocks, not 16", held_blocks));
    done_before     = model.count[EV_REASM_DONE];
    no_block_before = model.count[EV_REASM_NO_BLOCK];
    beats_before    = decap_out_beats;
    send_decap(decap_piece(7, held, 0, 1992, 0, 16'h180));
    send_decap(decap_piece(7, held, 1992, held.size() - 1992, 1, 16'h180));

    // stop decap_out inside the held frame
    waited = 0;
    while (decap_out_beats < beats_before + 3 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    u_decap_sink.stop = 1;
    wait_cycles(8);
    if (decap_out_frame == null || decap_out_beats - beats_before > 12)
      fail($sformatf("readout not held inside the completed frame (%0d beats out)",
                     decap_out_beats - beats_before));
    if (model.blocks_live != 112 || u_decap_source.busy())
      fail($sformatf("stimulus fault: %0d blocks live before the stall piece",
                     model.blocks_live));

    // a new context whose first piece needs 8 blocks
    decap_stall_worst = 0;
    late = station_frame(2100, 0);
    send_decap(decap_piece(8, late, 0, 1992, 0, 16'h180));
    wait_cycles(3000);
    if (decap_stall_worst < 2500)
      fail($sformatf("decap_in not held while the only completed frame is read out (longest wait %0d cycles)",
                     decap_stall_worst));
    if (model.count[EV_REASM_NO_BLOCK] != no_block_before)
      fail("stimulus fault: model counted a no-block drop during the readout stall");
    expect_no_block("during the readout stall");

    // release and finish every frame
    u_decap_sink.stop = 0;
    send_decap(decap_piece(8, late, 1992, late.size() - 1992, 1, 16'h180));
    for (int ap = 0; ap < 7; ap++)
      send_decap(decap_piece(ap, frames[ap], 3984, frames[ap].size() - 3984, 1, 16'h180));
    drain(20000);
    if (model.count[EV_REASM_DONE] - done_before != 9)
      fail($sformatf("%0d of 9 frames reassembled around the readout stall",
                     model.count[EV_REASM_DONE] - done_before));
    if (model.count[EV_REASM_NO_BLOCK] != no_block_before)
      fail("REASM_NO_BLOCK moved around the readout stall");
    expect_no_block("after the readout stall");
  endtask

  // Review cases M5 and M2: a 1,997-byte whole frame, the largest that 4.1
  // allows, meets few free blocks while a short whole frame holds a stopped
  // decap_out. Seven contexts hold 112 blocks and an eighth all but the given
  // number. Before the large frame, a burst of 51-byte first fragments with
  // new keys takes one block each. Nothing may be lost and no context freed
  // for want of a block.
  task automatic reasm_whole_room(input int free, input int burst);
    frame_c frames[$];
    frame_c packets[$];
    frame_c runt;
    frame_c longest;
    int     first_piece;
    longint no_block_before;
    longint done_before;
    longint pass_before;

    no_block_before = model.count[EV_REASM_NO_BLOCK];
    done_before     = model.count[EV_REASM_DONE];
    pass_before     = decap_pass_matched;

    // fill all but the free blocks
    for (int ap = 0; ap < 7; ap++) begin
      frames.push_back(station_frame(4066, 0));
      send_decap(decap_piece(ap, frames[ap], 0, 1992, 0, 16'h1c0));
      send_decap(decap_piece(ap, frames[ap], 1992, 1992, 0, 16'h1c0));
    end
    first_piece = 256 * (16 - free) - 8;
    frames.push_back(station_frame(first_piece + 982, 0));
    send_decap(decap_piece(7, frames[7], 0, first_piece, 0, 16'h1c0));
    drain(20000);
    if (model.blocks_live != BUFFER_BLOCKS - free || model.contexts.size() != 8)
      fail($sformatf("stimulus fault: %0d blocks live before the large whole frame",
                     model.blocks_live));

    // decap_out busy with a frame of two output beats, which the conversion
    // unit takes in whole, then the burst and the large frame back to back
    u_decap_sink.stop = 1;
    send_decap(whole_packet(0, station_frame(32, 0)));
    wait_cycles(100);
    runt = station_frame(200, 0);
    for (int i = 0; i < burst; i++)
      send_decap(decap_piece(40 + i, runt, 0, 1, 0, 16'h1c1));
    longest = station_frame(1979, 0);
    decap_packets(50, longest, 9000, 16'h0, packets);
    if (packets.size() != 1 || packets[0].size() != 2047)
      fail("stimulus fault: the large whole frame is not one 2,047-byte packet");
    send_decap(packets[0]);
    decap_stall_worst = 0;
    wait_cycles(1500);
    if (burst == 0 && decap_stall_worst < 500)
      fail($sformatf("a 1,997-byte whole frame with %0d blocks free and decap_out busy waits only %0d cycles at decap_in",
                     free, decap_stall_worst));
    u_decap_sink.stop = 0;
    drain(20000);

    // free the burst's contexts by overlap, then complete the rest
    for (int i = 0; i < burst; i++)
      send_decap(decap_piece(40 + i, runt, 0, 1, 0, 16'h1c1));
    for (int ap = 0; ap < 7; ap++)
      send_decap(decap_piece(ap, frames[ap], 3984, frames[ap].size() - 3984, 1, 16'h1c0));
    send_decap(decap_piece(7, frames[7], first_piece, frames[7].size() - first_piece, 1,
                           16'h1c0));
    drain(20000);
    if (model.count[EV_REASM_NO_BLOCK] != no_block_before ||
        model.count[EV_REASM_DONE] - done_before != 8)
      fail("stimulus fault: the whole-frame room case did not end as planned in the model");
    if (decap_pass_matched - pass_before != 2)
      fail($sformatf("%0d of 2 whole frames delivered around %0d free blocks",
                     decap_pass_matched - pass_before, free));
    expect_no_block($sformatf("after a large whole frame met %0d free blocks", free));
  endtask

  task automatic expect_counter(input int index, input string when);
    logic [31:0] value;
    apb_read(REG_COUNTER + 12'(4 * index), value);
    if (value !== 32'(model.count[index]))
      fail($sformatf("%s reads %0d %s, model %0d", counter_names[index], value, when,
                     model.count[index]));
  endtask

  // Eight contexts hold 124 blocks without a completed frame. A new piece of
  // 8 blocks gets the last 4 and runs short inside the piece, so its context
  // is freed and the rest dropped. The other frames then complete, and the
  // later pieces wait for the blocks that readout returns.
  task automatic reasm_short_in_piece();
    frame_c frames[$];
    frame_c late;
    longint done_before;
    longint no_block_before;

    done_before     = model.count[EV_REASM_DONE];
    no_block_before = model.count[EV_REASM_NO_BLOCK];
    for (int ap = 0; ap < 7; ap++) begin
      frames.push_back(station_frame(4066, 0));
      send_decap(decap_piece(ap, frames[ap], 0, 1992, 0, 16'h110));
      send_decap(decap_piece(ap, frames[ap], 1992, 1992, 0, 16'h110));
    end
    frames.push_back(station_frame(3100, 0));
    send_decap(decap_piece(7, frames[7], 0, 1992, 0, 16'h110));
    send_decap(decap_piece(7, frames[7], 1992, 1000, 0, 16'h110));
    drain(20000);
    if (model.blocks_live != 124 || model.contexts.size() != 8)
      fail($sformatf("stimulus fault: %0d blocks live before the short piece",
                     model.blocks_live));

    late = station_frame(2100, 0);
    send_decap(decap_piece(9, late, 0, 1992, 0, 16'h110));
    drain(20000);
    if (model.count[EV_REASM_NO_BLOCK] - no_block_before != 1 || model.blocks_live != 124)
      fail("stimulus fault: the short piece did not reach the no-block rule in the model");
    expect_no_block("after a piece ran short of blocks");

    for (int ap = 0; ap < 7; ap++)
      send_decap(decap_piece(ap, frames[ap], 3984, frames[ap].size() - 3984, 1, 16'h110));
    send_decap(decap_piece(7, frames[7], 2992, frames[7].size() - 2992, 1, 16'h110));
    drain(20000);
    if (model.count[EV_REASM_DONE] - done_before != 8)
      fail($sformatf("%0d of 8 frames reassembled after the short piece",
                     model.count[EV_REASM_DONE] - done_before));
    expect_no_block("after the frames around the short piece");
  endtask

  // A long first piece allocates its context, which times out while the
  // piece is still arriving, so the rest of the piece is dropped. The last
  // piece then finds no context and times out in a new one, and no frame
  // leaves. The blocks must return, which the full load of
  // reasm_block_return then shows. A new TICK_DIV takes effect at the next
  // tick, so the first wait outlasts the reset divider of 1,100 cycles.
  task automatic reasm_timeout_in_piece();
    localparam int DIVIDER = 4;
    localparam int TICKS   = 8;
    frame_c dot11;

    drain(5000);
    reg_write(REG_TICK_DIV, DIVIDER);
    reg_write(REG_TIMEOUT, TICKS);
    wait_cycles(1200);
    decap_bypass = 1;
    bypass_in.delete();
    bypass_out.delete();

    dot11 = station_frame(1600, 0);
    send_decap(decap_piece(14, dot11, 0, 1504, 0, 16'h780));
    while (bypass_in.size() < 1)
      @(posedge clk);
    wait_cycles(200);
    send_decap(decap_piece(14, dot11, 1504, dot11.size() - 1504, 1, 16'h780));
    while (bypass_in.size() < 2)
      @(posedge clk);
    wait_cycles(200);
    decap_bypass = 0;

    if (bypass_in[0].beats() < 2 * TICKS * DIVIDER)
      fail($sformatf("stimulus fault: first piece lasts %0d beats", bypass_in[0].beats()));
    if (bypass_out.size() != 0)
      fail($sformatf("%0d frames delivered after the context timed out inside its first piece",
                     bypass_out.size()));
    for (int i = 0; i < 2; i++) begin
      model.event_count(EV_DECAP_FRAMES_IN, -1);
      model.event_count(EV_REASM_TIMEOUT, 2);
    end
    expect_counter(EV_REASM_TIMEOUT, "after a timeout inside a piece");
    expect_counter(EV_REASM_DONE, "after a timeout inside a piece");

    reg_write(REG_TIMEOUT, 32'd40);
    reg_write(REG_TICK_DIV, 32'd64);
  endtask

  // One context times out and the next but one is freed by an overlap while
  // its neighbours live. The freed blocks are taken again at once, so a
  // block returned from a live context corrupts its frame, and the final
  // load fills all 128 blocks, so a leaked or doubled block moves the
  // no-block count away from exactly one.
  task automatic reasm_block_return();
    frame_c  frames[$];
    longint  victim_born;
    longint  deadline;
    longint  done_before;
    longint  error_before;
    longint  timeout_before;
    longint  no_block_before;

    reg_write(REG_TIMEOUT, 32'd80);
    done_before     = model.count[EV_REASM_DONE];
    error_before    = model.count[EV_REASM_ERROR];
    timeout_before  = model.count[EV_REASM_TIMEOUT];
    no_block_before = model.count[EV_REASM_NO_BLOCK];
    frames.delete();
    for (int ap = 0; ap < 6; ap++)
      frames.push_back(station_frame(4066, 0));

    // timeout victim first, then three neighbours
    send_decap(decap_piece(20, frames[0], 0, 1992, 0, 16'h800));
    drain(5000);
    if (model.contexts.size() != 1 || model.blocks_live != 8)
      fail("stimulus fault: pool not empty before the block return case");
    victim_born = model.contexts[0].born;
    wait_cycles(int'(model.timeout_min() / 2));
    for (int ap = 1; ap < 4; ap++) begin
      send_decap(decap_piece(20 + ap, frames[ap], 0, 1992, 0, 16'h800));
      send_decap(decap_piece(20 + ap, frames[ap], 1992, 1992, 0, 16'h800));
    end
    send_decap(decap_piece(22, frames[2], 1000, 64, 0, 16'h800));
    drain(5000);

    deadline = victim_born + model.timeout_max() + 16;
    while (cycle < deadline)
      @(posedge clk);
    model.expire(cycle);
    check_model();
    if (model.contexts.size() != 2 || model.blocks_live != 32)
      fail($sformatf("stimulus fault: %0d contexts and %0d blocks after the frees",
                     model.contexts.size(), model.blocks_live));

    // reuse the freed blocks while two neighbours live
    for (int ap = 4; ap < 6; ap++) begin
      send_decap(decap_piece(20 + ap, frames[ap], 0, 1992, 0, 16'h800));
      send_decap(decap_piece(20 + ap, frames[ap], 1992, 1992, 0, 16'h800));
    end
    foreach (frames[ap])
      if (ap == 1 || ap >= 3)
        send_decap(decap_piece(20 + ap, frames[ap], 3984, frames[ap].size() - 3984, 1,
                               16'h800));
    drain(10000);
    if (model.count[EV_REASM_DONE] - done_before != 4 ||
        model.count[EV_REASM_ERROR] - error_before != 1 ||
        model.count[EV_REASM_TIMEOUT] - timeout_before != 1)
      fail("stimulus fault: block return case did not end as planned in the model");

    // final load of exactly 128 blocks, then one piece too many
    frames.delete();
    for (int ap = 0; ap < 8; ap++) begin
      frames.push_back(station_frame(4066, 0));
      send_decap(decap_piece(30 + ap, frames[ap], 0, 1992, 0, 16'h810));
      send_decap(decap_piece(30 + ap, frames[ap], 1992, 1992, 0, 16'h810));
    end
    drain(10000);
    expect_no_block("with all 128 blocks taken");
    for (int ap = 0; ap < 8; ap++)
      send_decap(decap_piece(30 + ap, frames[ap], 3984, frames[ap].size() - 3984, 1,
                             16'h810));
    drain(10000);
    if (model.count[EV_REASM_NO_BLOCK] - no_block_before != 1 ||
        model.count[EV_REASM_DONE] - done_before != 11)
      fail("stimulus fault: final load did not end as planned in the model");
    expect_no_block("after the final load");
    reg_write(REG_TIMEOUT, 32'd40);
  endtask

  // A second piece is sent at a swept distance after the first. The outcome
  // must switch once, from reassembled to timed out, and a piece that meets
  // its context in the timeout cycle must start a new context. Both pieces
  // have the same length, so the distance between their first beats equals
  // the distance between allocation and match inside the engine.
  task automatic reasm_race();
    localparam int DIVIDER = 4;
    localparam int TICKS   = 4;
    frame_c dot11;
    frame_c first_piece;
    frame_c second_piece;
    frame_c expected;
    longint distance[$];
    bit     delivered[$];
    longint first_time;
    longint target;
    int     first_lost;

    drain(5000);
    reg_write(REG_TICK_DIV, DIVIDER);
    reg_write(REG_TIMEOUT, TICKS);
    decap_bypass = 1;

    for (int trial = 0; trial < 40; trial++) begin
      dot11        = station_frame(110, 0);
      first_piece  = decap_piece(13, dot11, 0, 64, 0, 16'(16'h700 + trial));
      second_piece = decap_piece(13, dot11, 64, dot11.size() - 64, 1, 16'(16'h700 + trial));
      expected     = model.convert(dot11);
      expected.user[USER_REASM_BIT] = 1'b1;
      bypass_in.delete();
      bypass_out.delete();

      while (cycle % DIVIDER != 0)
        @(posedge clk);
      send_decap(first_piece);
      while (bypass_in.size() < 1)
        @(posedge clk);
      first_time = bypass_in[0].t_first;
      target     = first_time + 2 + trial;
      while (cycle < target)
        @(posedge clk);
      send_decap(second_piece);
      while (bypass_in.size() < 2)
        @(posedge clk);
      distance.push_back(bypass_in[1].t_first - first_time);
      wait_cycles(120);

      model.event_count(EV_DECAP_FRAMES_IN, -1);
      model.event_count(EV_DECAP_FRAMES_IN, -1);
      if (bypass_out.size() == 1) begin
        delivered.push_back(1);
        if (!frames_equal(bypass_out[0], expected))
          fail({"race trial frame: ", frame_difference(bypass_out[0], expected)});
        model.event_count(EV_REASM_DONE, -1);
        model.event_count(EV_DECAP_FRAMES_OUT, -1);
      end else if (bypass_out.size() == 0) begin
        delivered.push_back(0);
        model.event_count(EV_REASM_TIMEOUT, 2);
        model.event_count(EV_REASM_TIMEOUT, 2);
      end else begin
        delivered.push_back(0);
        fail($sformatf("race trial %0d gives %0d frames", trial, bypass_out.size()));
      end
    end
    decap_bypass = 0;

    first_lost = -1;
    foreach (delivered[i]) begin
      if (!delivered[i] && first_lost < 0)
        first_lost = i;
      if (delivered[i] && first_lost >= 0)
        fail($sformatf("race: reassembled at distance %0d after a timeout at distance %0d",
                       distance[i], distance[first_lost]));
    end
    if (first_lost < 0)
      fail("race: no trial reached the timeout");
    else if (first_lost == 0)
      fail("race: even the shortest distance timed out");
    else if (distance[first_lost] <= (TICKS - 1) * DIVIDER ||
             distance[first_lost] > TICKS * DIVIDER)
      fail($sformatf("race: timeout from distance %0d cycles, outside %0d ticks of %0d",
                     distance[first_lost], TICKS, DIVIDER));
    else
      note($sformatf("race: timeout from distance %0d cycles (%0d ticks of %0d)",
                     distance[first_lost], TICKS, DIVIDER));
    reg_write(REG_TIMEOUT, 32'd40);
    reg_write(REG_TICK_DIV, 32'd64);
  endtask

  // A one-beat whole frame waits in the ingress output register for a block
  // while decap_out is held, with the next whole frame queued behind it. A
  // context that times out returns the block, and decap_out is released at a
  // swept cycle, so that in one trial the way opens on the edge at which the
  // one-beat frame is routed to the buffer. The one-beat frame fails
  // conversion, so a frame that passes it shows at decap_out only through
  // the ingress assertion on straight offers. With the release 1.0 RTL the
  // release 50 cycles after the trial start meets that edge.
  task automatic reasm_pending_sweep(input int first_release, input int trials);
    localparam int DIVIDER = 32;
    frame_c frames[$];
    frame_c dot11;
    frame_c runt;
    frame_c blocker;
    frame_c follower;
    frame_c want_blocker;
    frame_c want_follower;
    frame_c want;
    longint start;

    drain(5000);
    reg_write(REG_TICK_DIV, DIVIDER);
    reg_write(REG_TIMEOUT, 32'd60000);
    wait_cycles(200);
    decap_bypass = 1;
    bypass_in.delete();
    bypass_out.delete();

    // Eight contexts hold 124 blocks. The ninth context of each trial takes
    // one more and leaves 3, one short of a one-beat frame and its margin.
    for (int ap = 0; ap < 8; ap++) begin
      frames.push_back(station_frame(ap < 7 ? 4066 : 3100, 0));
      send_decap(decap_piece(ap, frames[ap], 0, 1992, 0, 16'h7c0));
      send_decap(decap_piece(ap, frames[ap], 1992, ap < 7 ? 1992 : 1016, 0, 16'h7c0));
    end
    while (u_decap_source.busy())
      @(posedge clk);
    wait_cycles(200);
    reg_write(REG_TIMEOUT, 32'd1);

    runt          = make_capwap(ap_options(33), station_frame(200, 0), 0, 1);
    dot11         = station_frame(32, 0);
    blocker       = whole_packet(0, dot11);
    want_blocker  = model.convert(dot11);
    dot11         = station_frame(15, 0);
    follower      = whole_packet(2, dot11);
    want_follower = model.convert(dot11);
    for (int trial = 0; trial < trials; trial++) begin
      while (cycle % DIVIDER != 0)
        @(posedge clk);
      start = cycle;
      bypass_out.delete();
      u_decap_sink.stop = 1;
      send_decap(blocker);
      send_decap(decap_piece(8, station_frame(100, 0), 0, 8, 0, 16'(16'h7d0 + trial)));
      send_decap(runt);
      send_decap(follower);
      while (cycle < start + first_release + trial)
        @(posedge clk);
      u_decap_sink.stop = 0;
      wait_cycles(200);
      if (bypass_out.size() != 2 || !frames_equal(bypass_out[0], want_blocker) ||
          !frames_equal(bypass_out[1], want_follower))
        fail($sformatf("pending sweep, release at %0d cycles: %0d whole frames, or not in order",
                       first_release + trial, bypass_out.size()));
      repeat (4)
        model.event_count(EV_DECAP_FRAMES_IN, -1);
      repeat (2)
        model.event_count(EV_DECAP_FRAMES_OUT, -1);
      model.event_count(EV_DECAP_CONVERT_BAD, 1);
      model.event_count(EV_REASM_TIMEOUT, 2);
    end

    // complete the eight frames
    reg_write(REG_TIMEOUT, 32'd60000);
    bypass_out.delete();
    for (int ap = 0; ap < 8; ap++) begin
      send_decap(decap_piece(ap, frames[ap], ap < 7 ? 3984 : 3008,
                             frames[ap].size() - (ap < 7 ? 3984 : 3008), 1, 16'h7c0));
      repeat (3)
        model.event_count(EV_DECAP_FRAMES_IN, -1);
      model.event_count(EV_REASM_DONE, -1);
      model.event_count(EV_DECAP_FRAMES_OUT, -1);
    end
    while (u_decap_source.busy())
      @(posedge clk);
    wait_cycles(2000);
    decap_bypass = 0;
    if (bypass_out.size() != 8)
      fail($sformatf("pending sweep: %0d of 8 filling frames delivered", bypass_out.size()));
    for (int i = 0; i < bypass_out.size() && i < 8; i++) begin
      want = model.convert(frames[i]);
      want.user[USER_REASM_BIT] = 1'b1;
      if (!frames_equal(bypass_out[i], want))
        fail({"pending sweep, filling frame: ", frame_difference(bypass_out[i], want)});
    end
    reg_write(REG_TIMEOUT, 32'd40);
    reg_write(REG_TICK_DIV, 32'd64);
  endtask

  // ===========================================================================
  // Run 6: errors
  // ===========================================================================

  task automatic send_malformed(input capwap_options_t o, input frame_c dot11);
    send_decap(make_capwap(o, dot11, 0, dot11.size()));
  endtask

  task automatic test_errors();
    capwap_options_t o;
    dot11_options_t  d;
    frame_c          ethernet;
    frame_c          dot11;
    frame_c          packets[$];
    longint          accepted;

    setup_standard();
    reg_write(REG_UDP_PORT, 32'h0000_2a5d);

    // checks of the outer headers, then good packets at their edges
    dot11 = station_frame(100, 0);
    o = ap_options(0); o.ethertype    = 16'h86dd; send_malformed(o, dot11);
    o = ap_options(0); o.version      = 4'd6;     send_malformed(o, dot11);
    o = ap_options(0); o.ihl          = 4'd4;     send_malformed(o, dot11);
    o = ap_options(0); o.checksum_bad = 1;        send_malformed(o, dot11);
    o = ap_options(0); o.protocol     = 8'd6;     send_malformed(o, dot11);
    o = ap_options(0); o.ip_flags     = 16'h2000; send_malformed(o, dot11);
    o = ap_options(0); o.ip_flags     = 16'h0001; send_malformed(o, dot11);
    o = ap_options(0); o.total_adjust = 1;        send_malformed(o, dot11);
    o = ap_options(0); o.dst_port     = 16'd5247; send_malformed(o, dot11);
    o = ap_options(0); o.preamble     = 8'h10;    send_malformed(o, dot11);
    o = ap_options(0); o.hlen         = 5'd1;     send_malformed(o, dot11);
    o = ap_options(0); o.hlen         = 5'd0;     send_malformed(o, dot11);
    o = ap_options(0); o.wbid         = 5'd2;     send_malformed(o, dot11);
    o = ap_options(0); o.t            = 1'b0;     send_malformed(o, dot11);
    o = ap_options(0); send_decap(make_capwap(o, dot11, 0, 0));
    o = ap_options(0); o.hlen = 5'd31; o.total_adjust = -4 * 31 + 8;
    send_decap(make_capwap(o, dot11, 0, 40));
    o = ap_options(0); o.f = 1; o.checksum_bad = 1;
    send_decap(make_capwap(o, dot11, 0, 64));
    ethernet = make_ethernet(48'h0200_0000_0001, 48'h0200_0000_0002, 16'h0800, 40);
    send_decap(ethernet);
    o = ap_options(1); o.ihl     = 4'd6;  send_malformed(o, dot11);
    o = ap_options(1); o.ihl     = 4'd15; send_malformed(o, dot11);
    o = ap_options(1); o.hlen    = 5'd3;  send_malformed(o, dot11);
    o = ap_options(1); o.hlen    = 5'd31; send_malformed(o, dot11);
    o = ap_options(1); o.padding = 20;    send_malformed(o, dot11);
    o = ap_options(1); o.ip_flags = 16'h0000; send_malformed(o, dot11);
    drain(10000);

    // checks of the 802.11 frame
    ethernet = random_ethernet(80);
    begin
      logic [7:0] control0[6] = '{8'h04, 8'h48, 8'h08, 8'h08, 8'h08, 8'h88};
      logic [7:0] control1[6] = '{8'h01, 8'h01, 8'h02, 8'h03, 8'h00, 8'h11};
      for (int i = 0; i < 6; i++) begin
        d = dot11_default();
        d.control0 = control0[i];
        d.control1 = control1[i];
        send_malformed(ap_options(2), make_dot11(ethernet, d));
      end
    end
    for (int b = 0; b < 6; b++) begin
      d = dot11_default();
      d.snap_bad      = 1;
      d.snap_bad_byte = b;
      send_malformed(ap_options(2), make_dot11(ethernet, d));
    end
    ethernet = random_ethernet(14);
    send_malformed(ap_options(2), make_dot11(ethernet, dot11_default()));
    ethernet = random_ethernet(15);
    send_malformed(ap_options(2), make_dot11(ethernet, dot11_default()));
    dot11 = station_frame(20, 0);
    dot11.data = dot11.data[0:19];
    send_malformed(ap_options(2), dot11);

    // a reassembled frame that fails conversion
    ethernet = random_ethernet(200);
    d = dot11_default();
    d.control1 = 8'h02;
    dot11 = make_dot11(ethernet, d);
    send_decap(decap_piece(3, dot11, 0, 64, 0, 16'h12));
    send_decap(decap_piece(3, dot11, 64, dot11.size() - 64, 1, 16'h12));
    drain(10000);

    // station misses, an invalid way, two ways with one MAC
    send_encap(encap_frame(miss_mac[0], 100));
    send_encap(encap_frame(miss_mac[1], 64));
    send_encap(encap_frame(invalid_mac, 700));
    send_encap(encap_frame(duplicate_mac, 300));
    send_encap(encap_frame(station_mac[3], 1600));
    send_encap(encap_frame(miss_mac[0], 1600));
    send_encap(encap_frame(station_mac[0], 60));
    drain(10000);

    // encap disabled, then enabled
    reg_write(REG_CTRL, 32'h2);
    accepted = u_encap_source.accepted_beats;
    send_encap(encap_frame(whole_da, 200));
    wait_cycles(300);
    if (u_encap_source.accepted_beats != accepted)
      fail("encap_in accepts beats with CTRL.ENCAP_EN at 0");
    reg_write(REG_CTRL, 32'h3);
    drain(5000);

    // clearing ENCAP_EN lets the frame in progress finish
    u_encap_source.rate = 0.2;
    send_encap(encap_frame(whole_da, 1000));
    send_encap(encap_frame(whole_da, 100));
    while (u_encap_source.accepted_beats <= accepted + 16)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(600);
    if (u_encap_source.pending.size() != 0 || u_encap_source.accepted_frames == 0)
      note("second frame already taken before the clear");
    u_encap_source.rate = 1.0;
    reg_write(REG_CTRL, 32'h3);
    drain(5000);

    // decap disabled, then enabled, and cleared mid-packet
    reg_write(REG_CTRL, 32'h1);
    accepted = u_decap_source.accepted_beats;
    send_decap_frame(4, 300, 9000, 16'h20);
    wait_cycles(300);
    if (u_decap_source.accepted_beats != accepted)
      fail("decap_in accepts beats with CTRL.DECAP_EN at 0");
    reg_write(REG_CTRL, 32'h3);
    drain(5000);
    u_decap_source.rate = 0.2;
    send_decap_frame(4, 1200, 9000, 16'h21);
    send_decap_frame(4, 100, 9000, 16'h22);
    accepted = u_decap_source.accepted_beats;
    while (u_decap_source.accepted_beats <= accepted + 10)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(600);
    u_decap_source.rate = 1.0;
    reg_write(REG_CTRL, 32'h3);

    // one-beat runts carry both decap input counters into their upper half
    ethernet = make_ethernet(48'h0200_0000_0003, 48'h0200_0000_0004, 16'h0800, 16);
    for (int i = 0; i < 65536; i++)
      send_decap(ethernet);
    drain(150000);
    final_checks();
  endtask

  // ===========================================================================
  // Run 7: back-pressure
  // ===========================================================================

  task automatic random_decap_frame(input int ap, input logic [15:0] id, input bit shuffle);
    frame_c packets[$];
    frame_c swap;
    int     mtu;
    int     length;
    bit     qos;
    mtu    = random_percent(50) ? 9000 : random_range(576, 1500);
    length = random_range(40, 1600);
    qos    = random_percent(30);
    decap_packets(ap, station_frame(length, qos), mtu, id, packets);
    if (shuffle && packets.size() > 1) begin
      for (int i = packets.size() - 1; i > 0; i--) begin
        int j = random_range(0, i);
        swap       = packets[i];
        packets[i] = packets[j];
        packets[j] = swap;
      end
    end
    foreach (packets[i])
      send_decap(packets[i]);
  endtask

  // Review case S3: 83-byte whole packets alone, back to back, with a single
  // cycle of decap_out_tready at 0. Each try holds a different cycle of the
  // six-cycle packet period, counted from a cycle that offers a beat, and the
  // rate on decap_in must then reach 990 beats in one of the next ten
  // 1,000-cycle windows.
  task automatic whole_stream_recovery();
    longint start;
    longint beats;
    longint best;
    longint sent;
    longint pass_before;
    int     back[6];

    pass_before = decap_pass_matched;
    sent        = 0;
    for (int i = 0; i < 400; i++, sent++)
      send_decap(short_whole(i % 8));
    while (!u_decap_source.sending)
      @(posedge clk);
    wait_cycles(500);
    start = decap_in_beats;
    wait_cycles(1000);
    beats = decap_in_beats - start;
    if (beats < 990)
      fail($sformatf("whole packets alone reach %0d decap_in beats per 1,000 cycles before any held cycle",
                     beats));

    for (int phase = 0; phase < 6; phase++) begin
      // a cycle that offers a beat is read a little after the edge that sets it
      do begin
        @(posedge clk);
        #(period_ns / 8);
      end while (decap_out_tvalid !== 1'b1);
      repeat (phase)
        @(posedge clk);
      u_decap_sink.stop = 1;
      @(posedge clk);
      u_decap_sink.stop = 0;
      if (phase == 0 && (decap_out_tvalid !== 1'b1 || decap_out_tready !== 1'b0))
        fail("stimulus fault: the held decap_out cycle holds no beat");

      back[phase] = 0;
      best        = 0;
      for (int window = 1; window <= 10 && back[phase] == 0; window++) begin
        for (int i = u_decap_source.pending.size(); i < 400; i++, sent++)
          send_decap(short_whole(i % 8));
        start = decap_in_beats;
        wait_cycles(1000);
        beats = decap_in_beats - start;
        if (beats > best)
          best = beats;
        if (beats >= 990)
          back[phase] = window;
      end
      if (back[phase] == 0)
        fail($sformatf("decap_in stays below 990 beats per 1,000 cycles for 10,000 cycles after one held decap_out cycle at phase %0d, best %0d",
                       phase, best));
    end
    note($sformatf("whole packets after one held decap_out cycle: first window at 990 or more for phases 0 to 5: %0d %0d %0d %0d %0d %0d",
                   back[0], back[1], back[2], back[3], back[4], back[5]));
    drain(20000);
    if (decap_pass_matched - pass_before != sent)
      fail($sformatf("%0d of %0d whole packets delivered around the held cycles",
                     decap_pass_matched - pass_before, sent));
  endtask

  task automatic test_backpressure();
    setup_standard();
    u_encap_sink.ready_percent   = 60;
    u_decap_sink.ready_percent   = 55;
    u_encap_source.gap_percent   = 30;
    u_decap_source.gap_percent   = 30;
    for (int i = 0; i < 50; i++) begin
      send_random_encap(10, 60, 1600);
      random_decap_frame(i % 7, 16'(i), random_percent(30));
      if (i % 10 == 9) begin
        u_encap_source.frame_gap = random_range(0, 20);
        u_decap_source.frame_gap = random_range(0, 20);
        u_encap_sink.ready_percent = random_range(20, 90);
        u_decap_sink.ready_percent = random_range(20, 90);
      end
    end
    drain(60000);
    u_encap_sink.ready_percent = 100;
    u_decap_sink.ready_percent = 100;

    u_decap_source.gap_percent = 0;
    u_decap_source.frame_gap   = 0;
    whole_stream_recovery();
    short_behind_held_fragments();
    final_checks();
  endtask

  // Fragmented frames held on encap_out with short frames queued behind
  // them, one in four a station miss. A missed frame counts only its input
  // beats, so while the output is held the count alone would let a third
  // frame reach the two-entry frame queue. Every packet must leave intact
  // and in order once encap_out_tready returns.
  task automatic short_behind_held_fragments();
    logic [47:0] short_da[4];
    int          hold;
    short_da = '{whole_da, miss_mac[0], whole_da, fragment_da};
    u_encap_source.gap_percent = 0;
    u_encap_source.frame_gap   = 0;
    for (int trial = 0; trial < 24; trial++) begin
      hold = 20 + 15 * (trial % 8);
      u_encap_sink.stop = 1;
      send_encap(encap_frame(fragment_da, random_range(560, 1600)));
      if (trial % 3 == 1)
        send_encap(encap_frame(fragment_da, random_range(560, 1600)));
      for (int i = 0; i < 6; i++)
        send_encap(encap_frame(short_da[(trial + i) % 4], random_range(60, 68)));
      wait_cycles(hold);
      u_encap_sink.ready_percent = (trial % 2) ? 100 : random_range(20, 90);
      u_encap_sink.stop = 0;
      drain(20000);
    end
    u_encap_sink.ready_percent = 100;
  endtask

  // ===========================================================================
  // Run 8: resets
  // ===========================================================================

  // rst_n falls the given time before a rising clk edge and stays low 40 ns
  task automatic core_reset(input real before_edge, input bit with_apb_reset);
    if (!(before_edge > 0.0 && before_edge < period_ns)) begin
      fail($sformatf("core_reset: offset %0.3f ns does not lie inside the clk period of %0.3f ns", before_edge, period_ns));
      $display("BENCH FAIL [%s] reset offset", test_name);
      $finish;
    end
    @(posedge clk);
    #(period_ns - before_edge);
    rst_n = 1'b0;
    if (with_apb_reset)
      presetn = 1'b0;
    #40.0;
    rst_n = 1'b1;
    if (with_apb_reset)
      presetn = 1'b1;
  endtask

  // an access that starts within four pclk periods after rst_n rises sees the
  // core in reset; the delay puts its setup edge that many edges later
  task automatic access_after_core_reset(input int delay);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    repeat (delay) @(posedge pclk);
    apb_transfer(0, REG_ID, '0, value, error, aborted);
    if (aborted)
      fail("access after the core reset aborted");
    else if (!error)
      fail($sformatf("access set up %0d pclk edges after rst_n rises completes without pslverr",
                     delay + 1));
    else if (value !== 32'h0)
      fail($sformatf("access during core reset returns %h with pslverr", value));
    wait_ready();
  endtask

  // presetn rises 1.1 ns after a pclk edge while an access waits, so the
  // access is set up on the first edge after the release. The pclk side
  // leaves reset through its two-stage synchronizer, so it answers on the
  // third edge at the earliest and the access phase spans two edges or more.
  // With the core held in reset, the answer is the pclk side's own refusal.
  task automatic access_after_apb_reset(input bit core_held);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          access_edges;

    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    if (core_held)
      rst_n = 1'b0;
    fork
      apb_transfer(0, REG_ID, '0, value, error, aborted);
      begin
        repeat (4) @(posedge pclk);
        #1.1;
        presetn = 1'b1;
      end
      if (core_held) begin
        #40.0;
        rst_n = 1'b1;
      end
    join
    access_edges = apb_last_cycles - 1;

    if (aborted)
      fail("access waiting for presetn to rise aborted");
    else if (access_edges < 2)
      fail($sformatf("access set up on the first pclk edge after presetn rises answered after %0d edge, before the pclk side leaves reset",
                     access_edges));
    else if (core_held && (!error || value !== 32'h0))
      fail($sformatf("access after presetn with the core in reset returns %h, pslverr %b",
                     value, error));
    else if (!core_held && (error || value !== CTE_ID_VALUE))
      fail($sformatf("first access after presetn returns %h, pslverr %b", value, error));
  endtask

  task automatic keep_traffic(input int frames, input bit encap);
    for (int i = 0; i < frames; i++) begin
      if (encap)
        send_random_encap(10, 60, 1200);
      random_decap_frame(i % 5, 16'(random_next()), 0);
    end
  endtask

  task automatic test_resets();
    real         offsets[5] = '{0.055, 0.22, 0.495, 0.77, 0.935};
    logic [31:0] value;
    bit          error;
    bit          aborted;
    real         step;
    int          access_ns;

    setup_standard();
    keep_traffic(12, 1);
    wait_cycles(600);

    // rst_n alone in mid-traffic, both directions moving
    core_reset(0.3, 0);
    access_after_core_reset(0);
    setup_standard();
    drain(20000);
    keep_traffic(6, 1);
    drain(20000);

    // rst_n at several offsets before an edge during decap transfers, with an
    // encap frame held at the closed input
    send_encap(encap_frame(whole_da, 100));
    foreach (offsets[i]) begin
      keep_traffic(8, 0);
      while (decap_in_beats == 0 || !u_decap_source.sending)
        @(posedge clk);
      wait_cycles(40 + 13 * i);
      core_reset(offsets[i] * period_ns, 0);
      access_after_core_reset(i == 2 ? 2 : 0);
      wait_cycles(200);
    end
    drain(20000);
    setup_standard();
    drain(20000);

    // presetn alone in mid-traffic: streams and registers carry on
    keep_traffic(10, 1);
    wait_cycles(200);
    fork
      apb_transfer(0, REG_COUNTER, '0, value, error, aborted);
      begin
        repeat (2) @(posedge pclk);
        #1.1;
        presetn = 1'b0;
        #20.0;
        presetn = 1'b1;
      end
    join
    apb_transfer(0, REG_ID, '0, value, error, aborted);
    if (error || aborted || value !== CTE_ID_VALUE)
      fail($sformatf("first access new_ttl presetn: %h error %b", value, error));
    apb_expect(REG_TTL, {24'h0, model.ttl}, "TTL new_ttl presetn");
    drain(20000);

    // measure one access, then sweep presetn over a TTL write
    apb_write(REG_TTL, {24'h0, model.ttl});
    access_ns = apb_last_cycles * 5 + 10;
    step      = 1.7;
    for (int trial = 0; 0.3 + trial * step < access_ns; trial++) begin
      real        at;
      logic [7:0] old_ttl;
      logic [7:0] new_ttl;
      old_ttl = model.ttl;
      new_ttl = old_ttl ^ 8'h5a;
      at      = 0.3 + trial * step;
      fork
        apb_transfer(1, REG_TTL, {24'h0, new_ttl}, value, error, aborted);
        begin
          @(posedge pclk);
          #(at);
          presetn = 1'b0;
          #20.0;
          presetn = 1'b1;
        end
      join
      apb_read(REG_TTL, value);
      if (value[7:0] === new_ttl)
        model.ttl = new_ttl;
      else if (value[7:0] !== old_ttl)
        fail($sformatf("TTL reads %h after presetn in a write of %h over %h", value[7:0],
                       new_ttl, old_ttl));
      else if (!aborted && !error)
        fail("a completed TTL write was lost to presetn");
    end

    // sweep rst_n over a TTL write: the access ends, the register is reset
    for (int trial = 0; 0.3 + trial * step < access_ns; trial++) begin
      real at;
      at = 0.3 + trial * step;
      fork
        apb_transfer(1, REG_TTL, 32'h11, value, error, aborted);
        begin
          @(posedge pclk);
          #(at);
          rst_n = 1'b0;
          #40.0;
          rst_n = 1'b1;
        end
      join
      if (aborted)
        fail("APB write aborted by rst_n");
      wait_ready();
      apb_expect(REG_TTL, 32'h40, "TTL after rst_n");
    end

    // an access already waiting when presetn rises, with the core running
    // and with the core held in reset
    access_after_apb_reset(0);
    access_after_apb_reset(1);
    wait_ready();

    // both resets together in mid-traffic
    setup_standard();
    keep_traffic(10, 1);
    wait_cycles(400);
    core_reset(0.6, 1);
    access_after_core_reset(0);
    setup_standard();
    keep_traffic(8, 1);
    final_checks();
  endtask

  // ===========================================================================
  // Run 9: tables and registers
  // ===========================================================================

  task automatic test_tables();
    logic [127:0] data;
    logic [127:0] record;
    logic [31:0]  value;
    logic [11:0]  unlisted[6] = '{12'h01c, 12'h03c, 12'h07c, 12'h118, 12'h2fc, 12'hffc};
    bit           error;
    bit           aborted;
    int           busy_seen;

    // register map after reset
    apb_expect(REG_ID, CTE_ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h2, "CTRL");
    apb_expect(REG_STATUS, 32'h0, "STATUS");
    apb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    apb_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    apb_expect(REG_TIMEOUT, 32'h3e8, "TIMEOUT");
    apb_expect(REG_TICK_DIV, 32'h44c, "TICK_DIV");
    apb_expect(REG_SRC_MAC_LO, 32'h0, "SRC_MAC_LO");
    apb_expect(REG_SRC_MAC_HI, 32'h0, "SRC_MAC_HI");
    apb_expect(REG_SRC_IP, 32'h0, "SRC_IP");
    apb_expect(REG_UDP_PORT, 32'h147f, "UDP_PORT");
    apb_expect(REG_TTL, 32'h40, "TTL");
    for (int i = 0; i < 32; i++)
      apb_expect(REG_NEXTHOP + 12'(4 * i), 32'h0, "NEXTHOP");
    apb_expect(REG_TABLE_ADDR, 32'h0, "TABLE_ADDR");
    for (int i = 0; i < 4; i++)
      apb_expect(REG_TABLE_DATA + 12'(4 * i), 32'h0, "TABLE_DATA");
    apb_expect(REG_TABLE_CMD, 32'h0, "TABLE_CMD");
    for (int n = 0; n < EVENTS; n++)
      apb_expect(REG_COUNTER + 12'(4 * n), 32'h0, counter_names[n]);
    apb_expect(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS");
    foreach (unlisted[i])
      apb_expect(unlisted[i], 32'h0, "unlisted address");
    apb_write(12'h01c, 32'hffff_ffff);
    apb_expect(12'h01c, 32'h0, "unlisted address after a write");

    // writable fields read back
    reg_write(REG_IRQ_ENABLE, 32'h55);
    apb_expect(REG_IRQ_ENABLE, 32'h55, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_TIMEOUT, 32'h1234);
    apb_expect(REG_TIMEOUT, 32'h1234, "TIMEOUT");
    reg_write(REG_TICK_DIV, 32'h0);
    apb_expect(REG_TICK_DIV, 32'h0, "TICK_DIV");
    reg_write(REG_TIMEOUT, 32'h3e8);
    reg_write(REG_TICK_DIV, 32'h44c);
    reg_write(REG_UDP_PORT, 32'h1234);
    apb_expect(REG_UDP_PORT, 32'h1234, "UDP_PORT");
    reg_write(REG_UDP_PORT, 32'h147f);
    reg_write(REG_TABLE_ADDR, 32'h1_03a5);
    apb_expect(REG_TABLE_ADDR, 32'h1_03a5, "TABLE_ADDR");
    setup_standard();
    apb_expect(REG_SRC_MAC_LO, 32'h3c4d_5e6f, "SRC_MAC_LO");
    apb_expect(REG_SRC_MAC_HI, 32'h0000_021a, "SRC_MAC_HI");
    apb_expect(REG_SRC_IP, 32'h0a00_0001, "SRC_IP");
    apb_expect(REG_TTL, 32'h3f, "TTL");
    apb_expect(REG_NEXTHOP + 12'h1c, {16'h0, model.nexthop[3][47:32]}, "NEXTHOP 3 high");
    apb_expect(REG_CTRL, 32'h3, "CTRL");

    // reads back
    for (int t = 0; t < 4; t++) begin
      table_read(1, t, 0, data);
      if (data !== model.tunnel[t])
        fail($sformatf("tunnel %0d reads %h", t, data));
      table_read(0, SET_FULL, t, data);
      if (data !== {64'h0, model.station[SET_FULL][t]})
        fail($sformatf("station %h way %0d reads %h", SET_FULL, t, data));
    end

    // command values other than 1 and 2 do nothing
    apb_write(REG_TABLE_DATA, 32'hdead_beef);
    apb_write(REG_TABLE_DATA + 4, 32'h01ff_ffff);
    table_address(0, SET_FULL, 1);
    apb_write(REG_TABLE_CMD, 32'd3);
    apb_expect(REG_TABLE_CMD, 32'h0, "TABLE_CMD after command 3");
    apb_write(REG_TABLE_CMD, 32'd0);
    table_read(0, SET_FULL, 1, data);
    if (data[63:0] !== model.station[SET_FULL][1])
      fail($sformatf("command 3 changed station %h way 1 to %h", SET_FULL, data[63:0]));

    // write then lookup on an idle engine
    wait_cycles(300);
    station_write(SET_FULL, 3, station_entry(station_mac[3], 2, 1, 15, 7), 0);
    send_encap(encap_frame(station_mac[3], 300));
    drain(5000);
    wait_cycles(300);
    record = tunnel_record(32'hc0a8_0101, 16'd6000, 1400, 48'h0200_5ebb_0001, 2, 17);
    tunnel_write(3, record, 0);
    station_write(SET_FULL, 3, station_entry(station_mac[3], 3, 1, 4, 3), 0);
    send_encap(encap_frame(station_mac[3], 1500));
    drain(5000);

    // a station write racing lookups of the same entry, then a tunnel write
    for (int i = 0; i < 40; i++)
      send_encap(encap_frame(station_mac[0], random_range(60, 200)));
    while (encap_in_beats == 0 || u_encap_source.pending.size() >= 36)
      @(posedge clk);
    race_new_seen = 0;
    station_write(SET_FULL, 0, station_entry(station_mac[0], 3, 1, 6, 1), 1);
    drain(10000);
    for (int i = 0; i < 40; i++)
      send_encap(encap_frame(station_mac[0], random_range(60, 200)));
    while (u_encap_source.pending.size() >= 36)
      @(posedge clk);
    race_new_seen = 0;
    record = tunnel_record(32'hac10_0909, 16'd7000, 1400, 48'h0200_5ecc_0002, 1, 30);
    tunnel_write(3, record, 1);
    drain(10000);

    // a command while the previous one is busy
    busy_seen = 0;
    for (int i = 0; i < 40; i++)
      send_encap(encap_frame(station_mac[i % 4], 64));
    for (int attempt = 0; attempt < 12 && busy_seen == 0; attempt++) begin
      bit done;
      table_address(0, SET_FULL, 2);
      apb_write(REG_TABLE_CMD, 32'd2);
      apb_transfer(0, REG_TABLE_CMD, '0, value, error, aborted);
      if (value[0]) begin
        apb_transfer(1, REG_TABLE_CMD, 32'd2, value, error, aborted);
        busy_seen++;
        if (!error)
          fail("TABLE_CMD written while busy completes without pslverr");
      end
      table_wait(done);
    end
    if (busy_seen == 0)
      note("TABLE_CMD not seen busy under traffic, the refused command is checked by MBIST");
    drain(10000);

    // counters clear on a write
    reg_write(REG_COUNTER, 32'h1234);
    apb_expect(REG_COUNTER, 32'h0, "ENCAP_FRAMES_IN after a write");
    final_checks();
  endtask

  // ===========================================================================
  // Run 10: MBIST
  // ===========================================================================

  // Packets whose first beat was accepted before the start write ended are
  // stored before the flush, every later one after it.
  // With a table command, a station write is issued while the test runs. It
  // must wait for the end of the test and then land on the cleared table.
  logic [63:0] mbist_entry = 64'h1bad_0000_c0de_2468;
  logic [9:0]  mbist_failing = 10'h000;

  task automatic mbist_run_body(input bit table_command);
    logic [31:0] value;
    bit          running_seen = 0;
    int          polls = 0;
    bit          done;
    bit          error;
    bit          aborted;
    reg_write(REG_MBIST_CTRL, 32'h1);
    encap_enabled       = 0;
    model.flush_pending = 1;
    model.flush_time    = cycle;
    if (table_command) begin
      apb_write(REG_TABLE_DATA, mbist_entry[31:0]);
      apb_write(REG_TABLE_DATA + 4, mbist_entry[63:32]);
      table_address(0, SET_MIXED, 3);
      apb_write(REG_TABLE_CMD, 32'd1);
      apb_read(REG_TABLE_CMD, value);
      if (!value[0])
        fail("a table command during MBIST does not wait for the test");

      // a second command while busy is refused, and the first keeps its copy
      apb_write(REG_TABLE_DATA, 32'h5555_aaaa);
      table_address(0, SET_MIXED, 2);
      apb_transfer(1, REG_TABLE_CMD, 32'd1, value, error, aborted);
      if (!error)
        fail("TABLE_CMD written while busy completes without pslverr");
    end
    forever begin
      apb_read(REG_MBIST_STATUS, value);
      if (value[0])
        running_seen = 1;
      if (value[1] && !value[0])
        break;
      if (++polls > 600) begin
        fail("MBIST never completes");
        return;
      end
      if (polls == 2 && value[0]) begin
        apb_read(REG_STATUS, value);
        if (!value[3])
          fail("STATUS does not show MBIST running");
        reg_write(REG_MBIST_CTRL, 32'h1);
      end
    end
    if (!running_seen)
      fail("MBIST_STATUS never shows running after the start");
    if (value[2] !== (mbist_failing == 0) || value[13:4] !== mbist_failing)
      fail($sformatf("MBIST reports %h, expected failing macros %h", value, mbist_failing));
    if (model.flush_pending)
      model.flush();
    model.irq_status[6] = 1'b1;
    model.tables_zero();
    if (table_command) begin
      table_wait(done);
      model.station[SET_MIXED][3] = mbist_entry;
    end
    apb_expect(REG_CTRL, 32'h2, "CTRL after MBIST");
  endtask

  task automatic test_mbist();
    int           fault_from_ns;
    logic [127:0] data;
    longint       accepted;
    int           beats[3] = '{1, 30, 70};
    frame_c       frames[$];

    setup_standard();
    send_encap(encap_frame(whole_da, 200));
    send_decap_frame(0, 200, 576, 16'h1);
    drain(5000);

    // from idle: pass, tables zero, encap closed, decap open
    mbist_run(1);
    table_read(0, SET_FULL, 1, data);
    if (data[63:0] !== 64'h0)
      fail($sformatf("station entry after MBIST reads %h", data[63:0]));
    table_read(0, SET_MIXED, 3, data);
    if (data[63:0] !== mbist_entry)
      fail($sformatf("station write held over MBIST reads back %h", data[63:0]));
    table_read(0, SET_MIXED, 2, data);
    if (data[63:0] !== 64'h0)
      fail($sformatf("refused table command wrote %h", data[63:0]));
    table_read(1, 2, 0, data);
    if (data !== 128'h0)
      fail($sformatf("tunnel record after MBIST reads %h", data));
    accepted = u_encap_source.accepted_beats;
    send_encap(encap_frame(whole_da, 120));
    send_decap_frame(1, 300, 9000, 16'h2);
    wait_cycles(400);
    if (u_encap_source.accepted_beats != accepted)
      fail("encap_in open after MBIST before CTRL.ENCAP_EN is set");
    if (u_decap_source.busy())
      fail("decap_in still closed after MBIST");
    setup_tables();
    reg_write(REG_CTRL, 32'h3);
    drain(5000);

    // during traffic, at several beats of a frame on each input, with live contexts
    foreach (beats[i]) begin
      frames.delete();
      for (int ap = 0; ap < 3; ap++) begin
        frames.push_back(station_frame(300, 0));
        send_decap(decap_piece(ap, frames[ap], 0, 128, 0, 16'(16'h40 + i)));
      end
      while (u_decap_source.busy())
        @(posedge clk);
      u_encap_source.rate = 0.25;
      u_decap_source.rate = 0.25;
      send_encap(encap_frame(fragment_da, 1518));
      send_decap_frame(5, 1400, (i == 1) ? 576 : 9000, 16'(16'h50 + i));
      send_encap(encap_frame(whole_da, 100));
      send_decap_frame(6, 100, 9000, 16'(16'h60 + i));
      accepted = encap_in_beats;
      while (encap_in_beats < accepted + beats[i])
        @(posedge clk);
      mbist_run(0);
      u_encap_source.rate = 1.0;
      u_decap_source.rate = 1.0;
      setup_tables();
      reg_write(REG_CTRL, 32'h3);
      drain(10000);
    end

    // with a stuck read bit planted in every 256x64 model at the given time
    if ($value$plusargs("fault_256x64_from_ns=%d", fault_from_ns)) begin
      if ($realtime >= fault_from_ns * 1ns)
        fail("the macro fault was planted before the fault-free part ended");
      while ($realtime < fault_from_ns * 1ns + 100ns)
        @(posedge clk);
      mbist_failing = 10'h3f0;
      mbist_run(0);
      mbist_failing = 10'h000;
    end
    final_checks();
  endtask

  // ===========================================================================
  // Run 11: mixed decap
  // ===========================================================================

  int mixed_whole_sent;
  int mixed_reasm_sent;

  // whole frames come from tunnels that send no fragments
  task automatic mixed_whole(input int source, input int shortest, input int longest);
    frame_c packets[$];
    decap_packets(32 + source, station_frame(random_range(shortest, longest), source % 2), 9000,
                  16'h0, packets);
    send_decap(packets[0]);
    mixed_whole_sent++;
  endtask

  // Every tunnel cuts a 1,518-byte frame at a 576-byte MTU. The three fragments
  // of all tunnels interleave, each followed by a whole frame of any length.
  task automatic mixed_round_interleaved(input int round);
    frame_c pieces[$];
    frame_c packets[$];
    for (int ap = 0; ap < REASM_CONTEXTS; ap++) begin
      decap_packets(ap, station_frame(1518, ap % 2), 576, 16'(round), packets);
      for (int p = 0; p < 3; p++)
        pieces.push_back(packets[p]);
    end
    mixed_reasm_sent += REASM_CONTEXTS;
    for (int p = 0; p < 3; p++) begin
      for (int ap = 0; ap < REASM_CONTEXTS; ap++) begin
        send_decap(pieces[3 * ap + p]);
        mixed_whole(ap, 60, 1518);
      end
    end
  endtask

  // Review case C4: every tunnel sends a 95-beat first fragment (1,500-byte
  // MTU), then every tunnel its tail, each fragment followed by a short whole
  // frame. Each tail completes a frame of about 95 beats.
  task automatic mixed_round_long_first(input int round);
    frame_c pieces[$];
    frame_c packets[$];
    for (int ap = 0; ap < REASM_CONTEXTS; ap++) begin
      decap_packets(ap, station_frame(random_range(1480, 1600), ap % 2), 1500, 16'(round),
                    packets);
      if (packets.size() != 2 || packets[0].beats() != 95)
        fail($sformatf("stimulus fault: %0d pieces, first of %0d beats", packets.size(),
                       packets[0].beats()));
      pieces.push_back(packets[0]);
      pieces.push_back(packets[1]);
    end
    mixed_reasm_sent += REASM_CONTEXTS;
    for (int p = 0; p < 2; p++) begin
      for (int ap = 0; ap < REASM_CONTEXTS; ap++) begin
        send_decap(pieces[2 * ap + p]);
        mixed_whole(ap, 60, 128);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Whole frames that meet the buffer readout
  // ---------------------------------------------------------------------------

  task automatic send_whole(input frame_c packet);
    send_decap(packet);
    mixed_whole_sent++;
  endtask

  // a 4,095-byte 802.11 frame in three fragments
  task automatic send_longest_reasm(input int ap, input logic [15:0] id);
    frame_c dot11;
    dot11 = station_frame(4077, 0);
    if (dot11.size() != 4095)
      fail($sformatf("stimulus fault: longest frame of %0d bytes", dot11.size()));
    send_decap(decap_piece(ap, dot11, 0, 1992, 0, id));
    send_decap(decap_piece(ap, dot11, 1992, 1992, 0, id));
    send_decap(decap_piece(ap, dot11, 3984, dot11.size() - 3984, 1, id));
    mixed_reasm_sent++;
  endtask

  // Review case S1: two back-to-back 83-byte whole packets meet the end of the
  // readout of a 1,518-byte 802.11 frame. The try at offset k sends them so that a lone
  // packet would leave k cycles before the frame's last beat, for k from 0 to
  // 9, using latencies measured on a lone packet and a lone frame.
  task automatic whole_order_sweep();
    frame_c packets[$];
    longint straight;
    longint readout;
    longint target;
    longint started;
    longint accepted;
    longint whole_in;
    string  offsets;

    drain(5000);
    send_whole(short_whole(0));
    drain(5000);
    straight = decap_out_first_cycle - decap_in_first_cycle;
    decap_packets(0, station_frame(1500, 0), 576, 16'h900, packets);
    foreach (packets[i])
      send_decap(packets[i]);
    mixed_reasm_sent++;
    drain(5000);
    readout = decap_out_reasm_end - decap_in_last_cycle;

    offsets = "";
    for (int k = 0; k < 10; k++) begin
      decap_packets(1 + k % 4, station_frame(1500, 0), 576, 16'(16'h910 + k), packets);
      accepted = u_decap_source.accepted_frames;
      foreach (packets[i])
        send_decap(packets[i]);
      mixed_reasm_sent++;
      while (u_decap_source.accepted_frames < accepted + packets.size())
        @(posedge clk);
      // posted two cycles ahead, the time the source takes to offer a new frame
      target = decap_in_last_cycle + readout - straight - k;
      while (cycle < target - 2)
        @(posedge clk);
      started = decap_in_started;
      send_whole(short_whole(1));
      send_whole(short_whole(2));
      while (decap_in_started == started)
        @(posedge clk);
      whole_in = decap_in_first_cycle;
      drain(5000);
      offsets = {offsets, $sformatf(" %0d", decap_out_reasm_end - (whole_in + straight))};
    end
    note($sformatf("whole pair against readout end: straight %0d cycles, readout %0d cycles, offsets%s",
                   straight, readout, offsets));
  endtask

  // Review case S1: 24 back-to-back 83-byte whole packets during the readout
  // of a 4,095-byte frame, all delivered in order, with decap_in_tready
  // falling on the way.
  task automatic whole_during_long_readout();
    longint accepted;
    accepted = u_decap_source.accepted_frames;
    send_longest_reasm(5, 16'h940);
    for (int i = 0; i < 24; i++)
      send_whole(short_whole(i % 8));
    while (u_decap_source.accepted_frames < accepted + 3)
      @(posedge clk);
    decap_stall_worst = 0;
    while (u_decap_source.busy())
      @(posedge clk);
    if (decap_stall_worst == 0)
      fail("decap_in_tready never fell while 24 whole packets met a 4,095-byte readout");
    drain(10000);
  endtask

  // Review case M1: 51-byte whole packets, one CAPWAP payload byte each,
  // during a 4,095-byte readout. Every one fails conversion and is counted,
  // and the good whole frames after them keep their order.
  task automatic whole_runts_during_readout();
    capwap_options_t o;
    frame_c          dot11;
    longint          bad_before;
    longint          pass_before;

    bad_before  = model.count[EV_DECAP_CONVERT_BAD];
    pass_before = decap_pass_matched;
    send_longest_reasm(6, 16'h950);
    dot11 = station_frame(200, 0);
    for (int i = 0; i < 24; i++) begin
      o = ap_options(32 + i % 8);
      send_decap(make_capwap(o, dot11, 0, 1));
    end
    for (int i = 0; i < 6; i++)
      mixed_whole(i, 60, 300);
    drain(10000);
    if (model.count[EV_DECAP_CONVERT_BAD] - bad_before != 24)
      fail($sformatf("stimulus fault: %0d of 24 runts fail conversion in the model",
                     model.count[EV_DECAP_CONVERT_BAD] - bad_before));
    if (decap_pass_matched - pass_before != 6)
      fail($sformatf("%0d of 6 whole frames after the runts delivered",
                     decap_pass_matched - pass_before));
    expect_counter(EV_DECAP_CONVERT_BAD, "after whole runts during a readout");
  endtask

  // Review case M3: whole frames that fail conversion, stored behind a
  // readout among good ones
  task automatic whole_bad_during_readout();
    dot11_options_t d;
    frame_c         packets[$];
    longint         bad_before;
    longint         pass_before;
    bit             bad[10] = '{1, 0, 0, 0, 1, 1, 0, 0, 0, 1};

    bad_before  = model.count[EV_DECAP_CONVERT_BAD];
    pass_before = decap_pass_matched;
    decap_packets(7, station_frame(1500, 0), 576, 16'h960, packets);
    foreach (packets[i])
      send_decap(packets[i]);
    mixed_reasm_sent++;
    foreach (bad[i]) begin
      if (bad[i]) begin
        d          = dot11_default();
        d.control1 = 8'h02;
        send_malformed(ap_options(40 + i), make_dot11(random_ethernet(random_range(60, 200)), d));
      end else begin
        mixed_whole(i, 60, 200);
      end
    end
    drain(10000);
    if (model.count[EV_DECAP_CONVERT_BAD] - bad_before != 4)
      fail("stimulus fault: the bad whole frames pass conversion in the model");
    if (decap_pass_matched - pass_before != 6)
      fail($sformatf("%0d of 6 good whole frames around bad ones delivered",
                     decap_pass_matched - pass_before));
    expect_counter(EV_DECAP_CONVERT_BAD, "after bad whole frames during a readout");
  endtask

  // ---------------------------------------------------------------------------
  // Goal workloads, each order on its own
  // ---------------------------------------------------------------------------

  // pieces cut at the MTU, or two pieces split after the given byte
  function automatic void goal_pieces(input int ap, input frame_c dot11, input int mtu,
                                      input int split, input logic [15:0] id,
                                      output frame_c packets[$]);
    if (split == 0) begin
      decap_packets(ap, dot11, mtu, id, packets);
    end else begin
      packets.delete();
      packets.push_back(decap_piece(ap, dot11, 0, split, 0, id));
      packets.push_back(decap_piece(ap, dot11, split, dot11.size() - split, 1, id));
    end
  endfunction

  // Every access point sends rounds of one frame in pieces, each piece
  // followed by a whole packet of its own tunnel. In order a every first
  // piece of a round goes, then every middle piece and then every tail. In
  // order b each tail is followed by the same access point's first piece of
  // the next round, so a context is taken again as soon as it completes.
  task automatic mixed_goal_case(input string name, input int dot11_bytes, input int mtu,
                                 input int split, input int piece_count, input int first_beats,
                                 input int whole_bytes, input bit tail_then_head,
                                 input logic [15:0] id, output longint rate);
    frame_c pieces[$];
    frame_c packets[$];
    frame_c whole;
    int     round_beats;
    int     round_packets;
    int     rounds;
    int     ap_count;
    longint started;
    longint span_start;
    longint span;
    longint limit;
    longint pass_before;
    longint reasm_before;

    ap_count     = REASM_CONTEXTS;
    whole        = whole_packet(0, station_frame(whole_bytes - 68, 0));
    goal_pieces(0, station_frame(dot11_bytes - 18, 0), mtu, split, id, packets);
    if (whole.size() != whole_bytes || packets.size() != piece_count ||
        packets[0].beats() != first_beats)
      fail($sformatf("stimulus fault, %s: %0d-byte whole packet, %0d pieces, first of %0d beats",
                     name, whole.size(), packets.size(), packets[0].beats()));
    round_beats = 0;
    foreach (packets[p])
      round_beats += packets[p].beats() + whole.beats();
    round_beats  *= ap_count;
    round_packets = 2 * piece_count * ap_count;

    // one round to settle, whole rounds of at least 6,000 beats measured, and one to spare
    rounds = (6000 + round_beats - 1) / round_beats + 2;
    for (int round = 0; round < rounds; round++) begin
      for (int ap = 0; ap < ap_count; ap++) begin
        goal_pieces(ap, station_frame(dot11_bytes - 18, 0), mtu, split, id + 16'(round), packets);
        foreach (packets[p])
          pieces.push_back(packets[p]);
      end
    end

    mixed_whole_sent = 0;
    mixed_reasm_sent = rounds * ap_count;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    started          = decap_in_started;
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < piece_count; p++) begin
        for (int ap = 0; ap < ap_count; ap++) begin
          if (tail_then_head && p == 0 && round > 0)
            continue;
          send_decap(pieces[(round * ap_count + ap) * piece_count + p]);
          send_whole(whole_packet(ap, station_frame(whole_bytes - 68, 0)));
          if (tail_then_head && p == piece_count - 1 && round + 1 < rounds) begin
            send_decap(pieces[((round + 1) * ap_count + ap) * piece_count]);
            send_whole(whole_packet(ap, station_frame(whole_bytes - 68, 0)));
          end
        end
      end
    end

    // From the first beat of the second round's first packet to that of
    // the last round, so the span holds whole rounds in either order
    limit = cycle + 4 * rounds * round_beats;
    while (decap_in_started < started + round_packets + 1 && cycle < limit)
      @(posedge clk);
    span_start = decap_in_first_cycle;
    while (decap_in_started < started + (rounds - 1) * round_packets + 1 && cycle < limit)
      @(posedge clk);
    span = decap_in_first_cycle - span_start;
    if (cycle >= limit || span <= 0) begin
      fail($sformatf("mixed traffic, %s: decap_in stops", name));
      rate = 0;
    end else begin
      rate = longint'((rounds - 2) * round_beats) * 10000 / span;
    end
    note($sformatf("mixed traffic, %s: decap_in takes %0d.%0d beats per 1,000 cycles over %0d cycles",
                   name, rate / 10, rate % 10, span));
    if (rate < 9900)
      fail($sformatf("mixed traffic, %s: decap_in takes %0d.%0d beats per 1,000 cycles, goal 990",
                     name, rate / 10, rate % 10));
    rate = rate / 10;
    drain(60000);
    mixed_delivered(name, pass_before, reasm_before);
    check_counters();
  endtask

  // 83-byte whole packets alone, back to back
  task automatic mixed_goal_whole(output longint rate);
    localparam int WINDOW = 6000;
    longint pass_before;
    longint reasm_before;

    mixed_whole_sent = 0;
    mixed_reasm_sent = 0;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    for (int n = 0; n < (WINDOW + 600) / 6 + 16; n++)
      send_whole(short_whole(n % 8));
    while (!u_decap_source.sending)
      @(posedge clk);
    wait_cycles(300);
    window_start_beats = decap_in_beats;
    wait_cycles(WINDOW);
    rate = (decap_in_beats - window_start_beats) * 1000 / WINDOW;
    if (u_decap_source.pending.size() == 0)
      fail("stimulus fault, 83-byte whole packets: traffic ran out inside the window");
    note($sformatf("mixed traffic, 83-byte whole packets: decap_in takes %0d beats per 1,000 cycles",
                   rate));
    if (rate < 990)
      fail($sformatf("mixed traffic, 83-byte whole packets: decap_in takes %0d beats per 1,000 cycles, goal 990",
                     rate));
    drain(20000);
    mixed_delivered("83-byte whole packets", pass_before, reasm_before);
  endtask

  // ---------------------------------------------------------------------------
  // Fragments and whole packets in pairs
  // ---------------------------------------------------------------------------

  // Twelve pairs on an idle engine, each an 8-byte first piece of a new key
  // (58 bytes, 4 beats) and a 150-byte whole packet (10 beats), back to back.
  // The rate is taken from the first beat of pair 5 to the last beat of pair
  // 12, because the ingress beat buffer can hide a lost cycle in the first
  // pairs. Every whole frame follows a fragment and must leave within 14
  // cycles. The tails are sent afterwards, so no context stays open.
  task automatic mixed_pairs(input logic [15:0] id, output longint rate);
    localparam int PAIRS      = 12;
    localparam int PAIR_BEATS = 14;
    localparam int SKIPPED    = 4;
    frame_c dot11[PAIRS];
    frame_c piece;
    frame_c whole;
    longint pass_before;
    longint reasm_before;
    longint limit;
    longint first;
    longint last;
    longint span;
    int     latency;
    int     worst;
    string  latencies;

    drain(10000);
    if (model.contexts.size() != 0)
      fail($sformatf("stimulus fault, pairs: %0d contexts open before the first pair",
                     model.contexts.size()));
    mixed_whole_sent = 0;
    mixed_reasm_sent = PAIRS;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    pairs_in_first.delete();
    pairs_in_last.delete();
    pairs_out_first.delete();
    pairs_record = 1;
    for (int n = 0; n < PAIRS; n++) begin
      dot11[n] = station_frame(36, 0);
      piece    = decap_piece(n, dot11[n], 0, 8, 0, id + 16'(n));
      whole    = whole_packet(n, station_frame(82, 0));
      if (piece.beats() + whole.beats() != PAIR_BEATS || whole.size() != 150)
        fail($sformatf("stimulus fault, pairs: %0d-byte piece and %0d-byte whole packet",
                       piece.size(), whole.size()));
      send_decap(piece);
      send_whole(whole);
    end

    limit = cycle + 4 * PAIRS * PAIR_BEATS + 200;
    while (pairs_out_first.size() < PAIRS && cycle < limit)
      @(posedge clk);
    pairs_record = 0;

    // rate over the last pairs
    rate = 0;
    if (pairs_in_first.size() != 2 * PAIRS || pairs_in_last.size() != 2 * PAIRS) begin
      fail($sformatf("mixed traffic, pairs: decap_in takes %0d of %0d packets",
                     pairs_in_last.size(), 2 * PAIRS));
    end else begin
      first = pairs_in_first[2 * SKIPPED];
      last  = pairs_in_last[2 * PAIRS - 1];
      span  = last - first + 1;
      rate  = longint'((PAIRS - SKIPPED) * PAIR_BEATS) * 10000 / span;
      note($sformatf({"mixed traffic, pairs: decap_in takes %0d.%0d beats per 1,000 cycles ",
                      "over pairs %0d to %0d (%0d beats in %0d cycles), all pairs in %0d cycles"},
                     rate / 10, rate % 10, SKIPPED + 1, PAIRS, (PAIRS - SKIPPED) * PAIR_BEATS,
                     span, last - pairs_in_first[0] + 1));
      if (rate < 9900)
        fail($sformatf("mixed traffic, pairs: decap_in takes %0d.%0d beats per 1,000 cycles, goal 990",
                       rate / 10, rate % 10));
    end
    rate = rate / 10;

    // first-beat latency of each whole frame
    worst     = 0;
    latencies = "";
    foreach (pairs_out_first[n]) begin
      if (2 * n + 1 < pairs_in_first.size()) begin
        latency   = int'(pairs_out_first[n] - pairs_in_first[2 * n + 1]);
        latencies = {latencies, $sformatf(" %0d", latency)};
        if (latency > worst)
          worst = latency;
        if (latency > 14)
          fail($sformatf("mixed traffic, pairs: whole frame %0d leaves %0d cycles after its first beat, limit 14",
                         n + 1, latency));
      end
    end
    note($sformatf("mixed traffic, pairs: whole-frame latencies%s", latencies));
    if (pairs_out_first.size() != PAIRS)
      fail($sformatf("mixed traffic, pairs: %0d of %0d whole frames leave decap_out",
                     pairs_out_first.size(), PAIRS));
    figure("decap_mixed_pairs_latency_cycles", worst);

    // tails, so every context completes
    for (int n = 0; n < PAIRS; n++)
      send_decap(decap_piece(n, dot11[n], 8, dot11[n].size() - 8, 1, id + 16'(n)));
    drain(10000);
    mixed_delivered("pairs", pass_before, reasm_before);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Readout turns, seen on a held decap_out
  // ---------------------------------------------------------------------------

  // Order in which the readout takes its two queues, from the first
  // reassembled frame, which is read at once and gives the first credit.
  // Fragments are held while fewer than three readout queue entries are free.
  function automatic string readout_order(input int reasm_beats[$], input int whole_beats[$]);
    string order;
    int    credit;
    int    r;
    int    w;
    bit    room;
    order  = "R";
    credit = reasm_beats[0];
    r      = 1;
    w      = 0;
    while (r < reasm_beats.size() || w < whole_beats.size()) begin
      room = reasm_beats.size() - r + 3 <= REASM_QUEUE_DEPTH;
      if (w < whole_beats.size() && (r == reasm_beats.size() || (credit != 0 && room))) begin
        order  = {order, "W"};
        credit = credit > whole_beats[w] ? credit - whole_beats[w] : 0;
        w++;
      end else begin
        order  = {order, "R"};
        credit = reasm_beats[r];
        r++;
      end
    end
    return order;
  endfunction

  // Every frame is queued behind a held decap_out, the reassembled ones
  // first, and the kinds that leave after the release must follow the turns.
  task automatic readout_turn_case(input string name, input int reasm_bytes, input int reasm_count,
                                   input int split, input int whole_count, input logic [15:0] id);
    frame_c dot11;
    int     reasm_beats[$];
    int     whole_beats[$];
    string  want;

    drain(10000);
    u_decap_sink.stop = 1;
    for (int n = 0; n < reasm_count; n++) begin
      dot11 = station_frame(reasm_bytes - 18, 0);
      if (split > 0) begin
        send_decap(decap_piece(n, dot11, 0, split, 0, id + 16'(n)));
        send_decap(decap_piece(n, dot11, split, dot11.size() - split, 1, id + 16'(n)));
      end else begin
        send_decap(decap_piece(n, dot11, 0, dot11.size(), 1, id + 16'(n)));
      end
      reasm_beats.push_back((dot11.size() + 15) / 16);
      mixed_reasm_sent++;
    end
    while (u_decap_source.busy())
      @(posedge clk);
    wait_cycles(100);

    for (int n = 0; n < whole_count; n++) begin
      dot11 = station_frame(15, 0);
      send_whole(whole_packet(n % 8, dot11));
      whole_beats.push_back((dot11.size() + 15) / 16);
    end
    while (u_decap_source.busy())
      @(posedge clk);
    wait_cycles(100);

    kinds_seen   = "";
    kinds_record = 1;
    u_decap_sink.stop = 0;
    drain(20000);
    kinds_record = 0;
    want = readout_order(reasm_beats, whole_beats);
    if (kinds_seen != want)
      fail($sformatf("readout turns, %s: decap_out sends %s, the turns give %s", name, kinds_seen, want));
  endtask

  // Whole frames of 33 bytes count 3 beats, so 7 of them follow each
  // 300-byte reassembled frame of 19 beats. A full readout queue sends
  // reassembled frames first, although whole frames have credit.
  task automatic readout_turns();
    readout_turn_case("weighted by beats", 300, 3, 128, 12, 16'h980);
    readout_turn_case("full readout queue", 300, REASM_QUEUE_DEPTH - 1, 0, 2, 16'h990);
  endtask

  // every frame sent delivered once, and no drop predicted
  task automatic mixed_delivered(input string phase, input longint pass_before,
                                 input longint reasm_before);
    if (decap_pass_matched - pass_before != mixed_whole_sent)
      fail($sformatf("%s: %0d of %0d whole frames delivered", phase,
                     decap_pass_matched - pass_before, mixed_whole_sent));
    if (decap_reasm_matched - reasm_before != mixed_reasm_sent)
      fail($sformatf("%s: %0d of %0d fragmented frames delivered", phase,
                     decap_reasm_matched - reasm_before, mixed_reasm_sent));
    for (int n = EV_DECAP_MALFORMED; n <= EV_DECAP_CONVERT_BAD; n++)
      if (n != EV_REASM_DONE && model.count[n] != 0)
        fail($sformatf("%s: drop counter %s moved", phase, counter_names[n]));
  endtask

  task automatic test_mixed();
    longint beats;
    longint pass_before;
    longint reasm_before;
    longint rates[9];
    longint lowest;

    // A mixture. Four rounds of each kind, about 20,000 beats in 520
    // packets, are queued back to back with C4's first, so a packet waits at
    // the source through the whole window. The window opens 300 cycles after
    // the first beat and lasts 10,000 cycles, about two rounds of each kind at
    // full rate. Half of its packets are fragments, which carry over half of
    // its beats, and 13 of every 65 fragments are 95-beat first fragments.
    mixed_whole_sent = 0;
    mixed_reasm_sent = 0;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    for (int round = 0; round < 4; round++) begin
      mixed_round_long_first(2 * round);
      mixed_round_interleaved(2 * round + 1);
    end
    while (u_decap_source.accepted_beats == 0)
      @(posedge clk);
    wait_cycles(300);
    window_start_beats = decap_in_beats;
    gap_last_end       = -1;
    gap_worst          = 0;
    gap_cycles         = 0;
    gap_window         = 1;
    wait_cycles(10000);
    gap_window = 0;
    beats = decap_in_beats - window_start_beats;
    if (u_decap_source.pending.size() == 0)
      fail("mixed traffic ran out inside the throughput window");
    note($sformatf("mixed traffic, random mixture: decap_in takes %0d beats per 1,000 cycles", beats / 10));
    if (beats / 10 < 990)
      fail($sformatf("mixed traffic: decap_in takes %0d beats per 1,000 cycles, goal 990", beats / 10));
    note($sformatf("idle decap_out cycles before frames already received in the mixed window: largest gap %0d, total %0d",
                   gap_worst, gap_cycles));
    drain(40000);
    mixed_delivered("throughput", pass_before, reasm_before);
    check_counters();

    // Goal workloads. The figure is the lowest of them.
    mixed_goal_case("1,480-byte frames at a 1,500-byte MTU, order a", 1480, 1500, 0, 2, 95, 110, 0,
                    16'h300, rates[0]);
    mixed_goal_case("1,480-byte frames at a 1,500-byte MTU, order b", 1480, 1500, 0, 2, 95, 110, 1,
                    16'h340, rates[1]);
    mixed_goal_case("1,600-byte frames at a 576-byte MTU, order a", 1600, 576, 0, 3, 37, 83, 0,
                    16'h380, rates[2]);
    mixed_goal_case("1,600-byte frames at a 576-byte MTU, order b", 1600, 576, 0, 3, 37, 83, 1,
                    16'h3c0, rates[3]);

    // Whole packets behind fragments
    mixed_pairs(16'h500, rates[5]);
    mixed_goal_case("54-byte frames in pieces of 8 and 46 bytes, order a", 54, 0, 8, 2, 4, 150, 0,
                    16'h600, rates[6]);
    mixed_goal_case("54-byte frames in pieces of 8 and 46 bytes, order b", 54, 0, 8, 2, 4, 150, 1,
                    16'h640, rates[7]);
    mixed_goal_case("1,480-byte frames at a 1,500-byte MTU, 130-byte whole packets, order b", 1480,
                    1500, 0, 2, 95, 130, 1, 16'h700, rates[8]);

    // Whole packets alone go last, so that the sweep below times a lone
    // packet sent straight rather than one behind a stored frame.
    mixed_goal_whole(rates[4]);

    figure("decap_mixed_mtu1500_a_beats_per_kcycle", rates[0]);
    figure("decap_mixed_mtu1500_b_beats_per_kcycle", rates[1]);
    figure("decap_mixed_mtu576_a_beats_per_kcycle", rates[2]);
    figure("decap_mixed_mtu576_b_beats_per_kcycle", rates[3]);
    figure("decap_mixed_whole83_beats_per_kcycle", rates[4]);
    figure("decap_mixed_pairs_beats_per_kcycle", rates[5]);
    figure("decap_mixed_split8_a_beats_per_kcycle", rates[6]);
    figure("decap_mixed_split8_b_beats_per_kcycle", rates[7]);
    figure("decap_mixed_mtu1500_b_whole130_beats_per_kcycle", rates[8]);
    figure("decap_mixed576_beats_per_kcycle", rates[2] < rates[3] ? rates[2] : rates[3]);
    lowest = rates[0];
    foreach (rates[i])
      if (rates[i] < lowest)
        lowest = rates[i];
    figure("decap_mixed_beats_per_kcycle", lowest);

    // review case S1
    mixed_whole_sent = 0;
    mixed_reasm_sent = 0;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    whole_order_sweep();
    whole_during_long_readout();
    mixed_delivered("whole frames at a readout", pass_before, reasm_before);
    check_counters();

    // Back-pressure on decap_out, outside the figure. The first hold is long
    // enough to fill the buffer, so decap_in must stall and drop nothing.
    mixed_whole_sent = 0;
    mixed_reasm_sent = 0;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    mixed_round_long_first(100);
    mixed_round_interleaved(101);
    decap_stall_worst = 0;
    for (int hold = 0; u_decap_source.busy(); hold++) begin
      u_decap_sink.ready_percent = random_range(20, 90);
      wait_cycles(random_range(200, 800));
      u_decap_sink.stop = 1;
      wait_cycles(hold == 0 ? 4000 : random_range(300, 2000));
      u_decap_sink.stop = 0;
    end
    u_decap_sink.ready_percent = 100;
    drain(40000);
    if (decap_stall_worst < 1000)
      fail($sformatf("decap_in stalled at most %0d cycles behind a held decap_out",
                     decap_stall_worst));
    mixed_delivered("back-pressure", pass_before, reasm_before);

    mixed_whole_sent = 0;
    mixed_reasm_sent = 0;
    pass_before      = decap_pass_matched;
    reasm_before     = decap_reasm_matched;
    readout_turns();
    mixed_delivered("readout turns", pass_before, reasm_before);

    // review cases M1 and M3, which move DECAP_CONVERT_BAD
    whole_runts_during_readout();
    whole_bad_during_readout();
    final_checks();
  endtask

  // ===========================================================================
  // Run 12: random
  // ===========================================================================

  task automatic test_random();
    int phases;
    setup_registers();
    reg_write(REG_TTL, random_range(1, 255));
    setup_tables();
    reg_write(REG_CTRL, 32'h3);
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      u_encap_sink.ready_percent   = random_percent(40) ? 100 : random_range(30, 95);
      u_decap_sink.ready_percent   = random_percent(40) ? 100 : random_range(30, 95);
      u_encap_source.gap_percent   = random_percent(40) ? 0 : random_range(5, 60);
      u_decap_source.gap_percent   = random_percent(40) ? 0 : random_range(5, 60);
      u_encap_source.frame_gap     = random_percent(70) ? 0 : random_range(1, 50);
      u_decap_source.frame_gap     = random_percent(70) ? 0 : random_range(1, 50);
      for (int i = 0; i < 12; i++) begin
        if (random_percent(80))
          send_random_encap(15, 60, 1600);
        if (random_percent(85)) begin
          int          ap;
          logic [15:0] id;
          bit          shuffle;
          ap      = random_range(0, REASM_CONTEXTS - 1);
          id      = 16'(random_next());
          shuffle = random_percent(25);
          random_decap_frame(ap, id, shuffle);
        end else begin
          capwap_options_t o;
          o = ap_options(random_range(0, 7));
          o.checksum_bad = random_percent(50);
          o.hlen         = random_percent(50) ? 5'd1 : 5'd2;
          send_malformed(o, station_frame(random_range(40, 400), 0));
        end
      end
      drain(40000);
      if (random_percent(50)) begin
        int way;
        int tunnel;
        int wlan;
        int level;
        way    = random_range(0, 3);
        tunnel = random_range(0, 3);
        wlan   = random_range(0, 15);
        level  = random_range(0, 7);
        station_write(SET_FULL, way, station_entry(station_mac[way], tunnel, 1, wlan, level), 0);
      end
      if (random_percent(30))
        wait_cycles(random_range(100, 2000));
    end
    u_encap_sink.ready_percent = 100;
    u_decap_sink.ready_percent = 100;
    final_checks();
  endtask

  // ===========================================================================
  // Run 14: clear-on-read counters
  // ===========================================================================

  localparam logic [31:0] ID_RELEASE_1_3 = 32'h4354_4503;

  // clk edge of the latest beat accepted on decap_in
  longint cor_accept_edge = -1;

  // clk edges from the posting of a packet to its acceptance on an idle input
  longint cor_latency = 1;

  // time and number of the latest clk edge
  realtime cor_edge_at    = 0.0;
  longint  cor_edge_cycle = 0;

  always @(posedge clk) begin
    cor_edge_at    = $realtime;
    cor_edge_cycle = cycle;
    if (started && rst_n && decap_in_tvalid && decap_in_tready)
      cor_accept_edge = cycle;
  end

  // setup and launch edges of the latest access
  logic [11:0] cor_setup_address;
  realtime     cor_setup_at  = 0.0;
  realtime     cor_launch_at = 0.0;
  realtime     cor_done_at   = -100.0;
  event        cor_access_done;

  always @(posedge pclk) begin
    if (presetn && apb_psel) begin
      if (!apb_penable) begin
        cor_setup_address = apb_paddr;
        cor_setup_at      = $realtime;
        cor_launch_at     = (cor_done_at + 10.0 > $realtime) ? cor_done_at + 10.0 : $realtime;
      end else if (apb_pready === 1'b1) begin
        cor_done_at = $realtime;
        -> cor_access_done;
      end
    end
  end

  // one-beat packet that fails the EtherType check
  function automatic frame_c runt_packet();
    frame_c packet = new();
    for (int i = 0; i < 16; i++)
      packet.push8(8'(i));
    packet.user = 16'd16;
    return packet;
  endfunction

  task automatic clear_on_read_set(input bit on);
    reg_write(REG_CTRL, {29'd0, on, 2'b11});
    apb_expect(REG_CTRL, {29'd0, on, 2'b11}, "CTRL read-back");
  endtask

  task automatic expect_counter_value(input int n, input logic [31:0] want, input string when);
    logic [31:0] value;
    apb_read(REG_COUNTER + 12'(4 * n), value);
    if (value !== want)
      fail($sformatf("%s reads %0d %s, expected %0d", counter_names[n], value, when, want));
    if (model.clear_on_read)
      model.count[n] = 0;
  endtask

  task automatic runts(input int count);
    repeat (count)
      send_decap(runt_packet());
    drain(5000);
  endtask

  // ---------------------------------------------------------------------------
  // Reads with the bit at 0 and at 1, unused words and writes
  // ---------------------------------------------------------------------------

  task automatic counter_traffic();
    send_encap(encap_frame(fragment_da, 1400));
    send_encap(encap_frame(whole_da, 200));
    send_encap(encap_frame(miss_mac[0], 100));
    send_decap_frame(0, 300, 9000, 16'h0021);
    send_decap_frame(1, 1200, 576, 16'h0022);
    runts(3);
    for (int n = 0; n <= EV_REASM_DONE; n++)
      if (model.count[n] == 0)
        fail($sformatf("stimulus: %s did not move", counter_names[n]));
  endtask

  task automatic cor_reads();
    logic [31:0] value;

    counter_traffic();

    // bit at 0: a read leaves the counter as it is
    check_counters();
    check_counters();
    apb_expect(12'h238, 32'h0, "counter word 14");
    apb_expect(12'h23c, 32'h0, "counter word 15");

    // bit at 1: other registers and the unused words clear nothing
    clear_on_read_set(1);
    apb_read(REG_ID, value);
    apb_read(REG_STATUS, value);
    apb_read(REG_TTL, value);
    apb_read(REG_NEXTHOP + 12'h38, value);
    apb_expect(12'h238, 32'h0, "counter word 14 with CLEAR_ON_READ");
    apb_expect(12'h23c, 32'h0, "counter word 15 with CLEAR_ON_READ");
    apb_write(12'h238, 32'h0);
    apb_write(12'h23c, 32'h0);

    // each read returns the value, the next one 0
    check_counters();
    check_counters();

    // writes to the unused words clear nothing with the bit at 0
    counter_traffic();
    clear_on_read_set(0);
    apb_write(12'h238, 32'h0);
    apb_write(12'h23c, 32'h0);
    apb_expect(12'h238, 32'h0, "counter word 14 after a write");
    check_counters();

    // a write clears in either setting
    reg_write(REG_COUNTER + 12'(4 * EV_ENCAP_FRAMES_IN), 32'h0);
    expect_counter_value(EV_ENCAP_FRAMES_IN, 0, "after a write with CLEAR_ON_READ at 0");
    check_counters();
    clear_on_read_set(1);
    reg_write(REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED), 32'hffff_ffff);
    expect_counter_value(EV_DECAP_MALFORMED, 0, "after a write with CLEAR_ON_READ at 1");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Event at the clear edge
  // ---------------------------------------------------------------------------

  // A read of counter n with a runt packet accepted the given number of clk
  // edges after the first edge that follows the read's setup edge. The setup
  // edge is kept clear of clk edges, so the clear edge lies a fixed number of
  // clk edges after it. Returns the value read and the offset at which the
  // packet was taken.
  task automatic cor_trial(input int n, input longint offset, output logic [31:0] value,
                           output longint taken);
    realtime planned;
    real     phase;
    longint  first_edge;
    bit      error;
    bit      aborted;

    forever begin
      @(posedge pclk);
      #0.001;
      planned = $realtime - 0.001 + 10.0;
      phase   = (planned - cor_edge_at) / period_ns - $floor((planned - cor_edge_at) / period_ns);
      if (phase > 0.08 && phase < 0.92)
        break;
    end
    first_edge = cor_edge_cycle + longint'($floor((planned - cor_edge_at) / period_ns)) + 1;
    fork
      begin
        @(posedge pclk);
        apb_transfer(0, REG_COUNTER + 12'(4 * n), '0, value, error, aborted);
      end
      begin
        while (cycle < first_edge + offset - cor_latency)
          @(posedge clk);
        send_decap(runt_packet());
      end
    join
    if (error || aborted)
      fail($sformatf("read of %s ends with pslverr %b, aborted %b", counter_names[n], error, aborted));
    if (cor_setup_at - planned > 0.01 || planned - cor_setup_at > 0.01)
      fail($sformatf("stimulus: setup edge at %0.3f ns, planned %0.3f ns", cor_setup_at, planned));
    taken = cor_accept_edge - first_edge;
    wait_cycles(60);
  endtask

  // Latency from posting a runt to its acceptance on an idle decap_in
  task automatic cor_calibrate();
    longint posted;
    wait_cycles(60);
    @(posedge clk);
    posted = cycle;
    send_decap(runt_packet());
    drain(5000);
    cor_latency = cor_accept_edge - posted;
    note($sformatf("runt accepted %0d clk edges after it is posted", cor_latency));
  endtask

  // Each trial takes its runt one clk edge later, so the sweep crosses the
  // clear edge. With the bit at 1 the value read plus the remainder must equal
  // the events sent, and the runts missing from the value must be exactly
  // those taken from one offset on. The value edge is the same with the bit
  // at 0.
  task automatic cor_sweep(input int n, input bit clear, input longint first, input longint last,
                           output longint boundary);
    logic [31:0] value;
    logic [31:0] rest;
    logic [31:0] base;
    longint      taken;
    longint      in_last;
    longint      out_first;
    string       setting;

    setting   = clear ? "CLEAR_ON_READ at 1" : "CLEAR_ON_READ at 0";
    in_last   = -1000;
    out_first = 1000;
    boundary  = 1000;
    for (longint offset = first; offset <= last; offset++) begin
      runts(2);
      base = 32'(model.count[n]);
      cor_trial(n, offset, value, taken);
      if (taken != offset)
        note($sformatf("runt taken at offset %0d, planned %0d", taken, offset));
      apb_read(REG_COUNTER + 12'(4 * n), rest);
      if (clear) begin
        model.count[n] = 0;
        if (value + rest !== base + 1)
          fail($sformatf("%s with %s: read %0d and %0d after it, %0d events sent (packet at offset %0d)",
                         counter_names[n], setting, value, rest, base + 1, taken));
        else if (rest !== 0 && rest !== 1)
          fail($sformatf("%s reads %0d after a read at offset %0d", counter_names[n], rest, taken));
      end else begin
        if (rest !== base + 1)
          fail($sformatf("%s reads %0d after a read with %s, %0d events sent", counter_names[n],
                         rest, setting, base + 1));
        if (value !== base && value !== base + 1)
          fail($sformatf("%s read %0d with %0d events before and 1 near the read", counter_names[n],
                         value, base));
      end
      if (value === base + 1 && taken > in_last)
        in_last = taken;
      if (value === base && taken < out_first) begin
        out_first = taken;
        if (clear && rest !== 1)
          fail($sformatf("%s reads %0d after a read that met its event at offset %0d",
                         counter_names[n], rest, taken));
      end
    end
    if (out_first != in_last + 1)
      fail($sformatf("%s with %s: packets up to offset %0d are in the value read, from offset %0d not",
                     counter_names[n], setting, in_last, out_first));
    else
      note($sformatf("%s with %s: a packet at offset %0d lands on the clear edge", counter_names[n],
                     setting, out_first));
    boundary = out_first;
  endtask

  // ---------------------------------------------------------------------------
  // Carry pending between the halves
  // ---------------------------------------------------------------------------

  task automatic cor_carry(input longint boundary);
    logic [31:0] value;
    longint      taken;
    int          sent;

    clear_on_read_set(0);
    reg_write(REG_COUNTER + 12'(4 * EV_DECAP_FRAMES_IN), 32'h0);
    reg_write(REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED), 32'h0);
    sent = 0;
    while (sent < 65535) begin
      if (u_decap_source.pending.size() < 64) begin
        send_decap(runt_packet());
        sent++;
      end else begin
        @(posedge clk);
      end
    end
    drain(5000);
    expect_counter_value(EV_DECAP_FRAMES_IN, 32'hffff, "after 65,535 runts");
    expect_counter_value(EV_DECAP_MALFORMED, 32'hffff, "after 65,535 runts");

    // The 65,536th packet is taken one offset before the one that lands on
    // the clear edge, so the low half wraps on the edge before the read takes
    // the counter and the carry is still on its way.
    clear_on_read_set(1);
    cor_trial(EV_DECAP_FRAMES_IN, boundary - 1, value, taken);
    if (taken != boundary - 1)
      fail($sformatf("stimulus: 65,536th runt taken at offset %0d, planned %0d", taken, boundary - 1));
    if (value !== 32'h0001_0000)
      fail($sformatf("DECAP_FRAMES_IN read with the carry pending returns %h, expected 00010000", value));
    model.count[EV_DECAP_FRAMES_IN] = 0;
    expect_counter_value(EV_DECAP_FRAMES_IN, 0, "after the read with the carry pending");
    expect_counter_value(EV_DECAP_MALFORMED, 32'h0001_0000, "after 65,536 runts");
    expect_counter_value(EV_DECAP_MALFORMED, 0, "after its clear-on-read");
  endtask

  // ---------------------------------------------------------------------------
  // Periodic reads under line-rate traffic
  // ---------------------------------------------------------------------------

  task automatic cor_workload();
    int          watched[6] = '{EV_ENCAP_FRAMES_IN, EV_ENCAP_FRAMES_OUT, EV_ENCAP_FRAGS_OUT,
                                EV_DECAP_FRAMES_IN, EV_DECAP_FRAMES_OUT, EV_REASM_DONE};
    longint      total[EVENTS];
    logic [31:0] value;
    int          reads;
    int          encap_sent;
    int          rounds;

    check_counters();
    foreach (total[n])
      total[n] = 0;
    encap_sent = 24;
    rounds     = 3;
    for (int i = 0; i < encap_sent; i++)
      send_encap(encap_frame(fragment_da, 1518));
    for (int r = 0; r < rounds; r++)
      interleaved_round(200 + r, REASM_CONTEXTS, 0);

    reads = 0;
    while (traffic_pending() && reads < 400) begin
      wait_cycles(120);
      apb_read(REG_COUNTER + 12'(4 * watched[reads % 6]), value);
      total[watched[reads % 6]] += value;
      reads++;
    end
    drain(20000);
    for (int n = 0; n < EVENTS; n++) begin
      apb_read(REG_COUNTER + 12'(4 * n), value);
      total[n] += value;
      if (total[n] != model.count[n])
        fail($sformatf("%s reads add up to %0d under traffic, %0d events", counter_names[n],
                       total[n], model.count[n]));
      model.count[n] = 0;
    end
    if (total[EV_ENCAP_FRAMES_IN] != encap_sent || total[EV_ENCAP_FRAMES_OUT] != encap_sent)
      fail($sformatf("encap frame counters add up to %0d in and %0d out, %0d frames sent",
                     total[EV_ENCAP_FRAMES_IN], total[EV_ENCAP_FRAMES_OUT], encap_sent));
    if (total[EV_ENCAP_FRAGS_OUT] != 3 * encap_sent)
      fail($sformatf("ENCAP_FRAGS_OUT reads add up to %0d, %0d fragments sent",
                     total[EV_ENCAP_FRAGS_OUT], 3 * encap_sent));
    if (total[EV_DECAP_FRAMES_IN] != 3 * rounds * REASM_CONTEXTS ||
        total[EV_REASM_DONE] != rounds * REASM_CONTEXTS)
      fail($sformatf("decap counters add up to %0d packets and %0d frames, %0d and %0d sent",
                     total[EV_DECAP_FRAMES_IN], total[EV_REASM_DONE], 3 * rounds * REASM_CONTEXTS,
                     rounds * REASM_CONTEXTS));
    note($sformatf("%0d clear-on-read reads under traffic", reads));
  endtask

  // ---------------------------------------------------------------------------
  // presetn across a clear-on-read read
  // ---------------------------------------------------------------------------

  // presetn falls across a clear-on-read read of DECAP_MALFORMED, the given
  // time after the pclk edge before the request is taken. With a pair, the
  // read is set up one edge after a TTL read completes with psel held, so
  // its launch edge comes one edge after its setup edge, and the time counts
  // from that completion. An abandoned read clears the counter exactly when
  // presetn falls after its launch edge.
  task automatic cor_presetn_trial(input real at, input bit pair, output bit cleared,
                                  output bit unlaunched);
    logic [11:0] address;
    logic [31:0] held;
    logic [31:0] value;
    realtime     start;
    realtime     fall_at;
    bit          launched;
    bit          error;
    bit          aborted;

    address = REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED);
    runts(3);
    held = 32'(model.count[EV_DECAP_MALFORMED]);
    repeat (3) @(negedge pclk);
    start = $realtime;
    apb_request_pair = pair;
    apb_pair_address = address;
    fork
      apb_transfer(0, pair ? REG_TTL : address, '0, value, error, aborted);
      begin
        if (pair)
          @(cor_access_done);
        else
          @(posedge pclk);
        #(at);
        fall_at = $realtime;
        presetn = 1'b0;
        #20.0;
        presetn = 1'b1;
      end
    join
    apb_request_pair = 0;
    launched   = cor_setup_address == address && cor_setup_at > start && cor_launch_at < fall_at;
    unlaunched = aborted && cor_setup_address == address && cor_setup_at > start &&
                 cor_setup_at < fall_at && !launched;
    cleared    = !aborted || launched;
    if (!aborted && (error || value !== held))
      fail($sformatf("read completed across presetn returns %0d, pslverr %b, expected %0d", value,
                     error, held));
    wait_ready();
    apb_read(address, value);
    model.count[EV_DECAP_MALFORMED] = 0;
    if (value !== (cleared ? 32'h0 : held))
      fail($sformatf({"DECAP_MALFORMED reads %0d after presetn fell %0.1f ns after %s, in a ",
                      "clear-on-read read of %0d that was %s and %s before the fall"}, value, at,
                     pair ? "the first completion of a pair" : "the request", held,
                     aborted ? "abandoned" : "completed", launched ? "launched" : "not launched"));
  endtask

  task automatic cor_presetn_sweep();
    logic [31:0] value;
    int          access_ns;
    int          cleared[2];
    int          kept[2];
    int          between;
    bit          outcome;
    bit          unlaunched;
    string       kind;

    apb_read(REG_COUNTER + 12'(4 * EV_DECAP_MALFORMED), value);
    model.count[EV_DECAP_MALFORMED] = 0;
    access_ns = apb_last_cycles * 5 + 10;
    between   = 0;
    for (int pair = 0; pair < 2; pair++) begin
      cleared[pair] = 0;
      kept[pair]    = 0;
      for (real at = 0.3; at < access_ns + (pair ? 15.0 : 8.0); at += 1.7) begin
        cor_presetn_trial(at, pair, outcome, unlaunched);
        if (outcome)
          cleared[pair]++;
        else
          kept[pair]++;
        between += unlaunched;
      end
      if (cleared[pair] == 0 || kept[pair] == 0)
        fail($sformatf("presetn in a clear-on-read read: counter cleared in %0d trials, kept in %0d",
                       cleared[pair], kept[pair]));
      kind = pair ? "back-to-back" : "lone";
      note($sformatf("presetn in a %s clear-on-read read: counter cleared in %0d trials, kept in %0d",
                     kind, cleared[pair], kept[pair]));
    end
    if (between == 0)
      fail("presetn never fell between the setup and launch edges of a clear-on-read read");
    apb_expect(REG_CTRL, 32'h7, "CTRL after presetn");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  task automatic cor_core_reset();
    counter_traffic();
    clear_on_read_set(1);
    core_reset(0.3, 0);
    wait_ready();
    apb_expect(REG_CTRL, 32'h2, "CTRL after rst_n");
    check_counters();

    // decap is open after reset, and reads leave the counter as it is
    runts(5);
    expect_counter_value(EV_DECAP_MALFORMED, 5, "after rst_n and five runts");
    expect_counter_value(EV_DECAP_MALFORMED, 5, "read again after rst_n");
    expect_counter_value(EV_DECAP_FRAMES_IN, 5, "after rst_n and five runts");
    setup_standard();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic test_clear_on_read();
    longint boundary[3];

    // ID and the bit after reset
    apb_expect(REG_ID, ID_RELEASE_1_3, "ID of release 1.3");
    apb_expect(REG_CTRL, 32'h2, "CTRL after reset");
    reg_write(REG_CTRL, 32'hffff_fffe);
    apb_expect(REG_CTRL, 32'h6, "CTRL after writing all ones but ENCAP_EN");
    reg_write(REG_CTRL, 32'h2);
    apb_expect(REG_CTRL, 32'h2, "CTRL after clearing CLEAR_ON_READ");

    setup_standard();
    cor_reads();

    cor_calibrate();
    clear_on_read_set(0);
    cor_sweep(EV_DECAP_FRAMES_IN, 0, -6, 12, boundary[0]);
    clear_on_read_set(1);
    cor_sweep(EV_DECAP_FRAMES_IN, 1, -6, 12, boundary[1]);
    cor_sweep(EV_DECAP_MALFORMED, 1, -6, 12, boundary[2]);
    if (boundary[0] != boundary[1])
      fail($sformatf("DECAP_FRAMES_IN value taken at offset %0d with CLEAR_ON_READ at 0, %0d at 1",
                     boundary[0], boundary[1]));

    cor_carry(boundary[1]);
    cor_workload();
    cor_presetn_sweep();
    cor_core_reset();
    final_checks();
  endtask

  // ===========================================================================
  // Run 15: reassembly timeouts and the tick divider
  // ===========================================================================

  // divider in effect, and the latest rise of irq
  int     tick_divider = 1100;
  longint irq_rise     = -1;
  bit     irq_seen     = 0;

  always @(posedge clk) begin
    if (irq === 1'b1 && !irq_seen)
      irq_rise = cycle;
    irq_seen = (irq === 1'b1);
  end

  // A new TICK_DIV takes effect at the next tick, so the wait outlasts the
  // period of the old divider.
  task automatic tick_div_set(input int value);
    reg_write(REG_TICK_DIV, value);
    wait_cycles(tick_divider + 16);
    tick_divider = value;
  endtask

  // Core reset after a failed case, so the next case starts clean
  task automatic timeouts_restart();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_dscp.restart(test_name, seed);
    tick_divider = 1100;
  endtask

  // first piece of a frame that never completes, taken on an idle input
  task automatic open_context(input int ap, input logic [15:0] id, output longint first);
    int waited = 0;
    bypass_in.delete();
    send_decap(decap_piece(ap, station_frame(110, 0), 0, 64, 0, id));
    while (bypass_in.size() < 1 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (bypass_in.size() < 1)
      fail("decap_in does not take a first piece on an idle engine");
    first = cycle;
    if (bypass_in.size() > 0)
      first = bypass_in[0].t_first;
    model.event_count(EV_DECAP_FRAMES_IN, -1);
  endtask

  // TIMEOUT 0 stands for 65,536 ticks. Four frames of two pieces each, sent
  // back to back, must all be reassembled.
  task automatic timeout_zero(output bit failed);
    frame_c      packets[$];
    frame_c      pieces[$];
    longint      reasm_before;
    logic [31:0] timeouts;
    logic [31:0] done;
    int          waited = 0;

    reg_write(REG_TIMEOUT, 32'h0);
    for (int ap = 0; ap < 4; ap++) begin
      decap_packets(ap, station_frame(582, 0), 576, 16'(16'h500 + ap), packets);
      if (packets.size() != 2)
        fail($sformatf("stimulus fault: 600-byte frame in %0d pieces", packets.size()));
      foreach (packets[i])
        pieces.push_back(packets[i]);
    end
    reasm_before = decap_reasm_matched;
    foreach (pieces[i])
      send_decap(pieces[i]);
    while (decap_reasm_matched < reasm_before + 4 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    apb_read(REG_COUNTER + 12'(4 * EV_REASM_TIMEOUT), timeouts);
    apb_read(REG_COUNTER + 12'(4 * EV_REASM_DONE), done);
    failed = timeouts !== 0 || done !== 4 || decap_reasm_matched - reasm_before != 4;
    if (failed)
      fail($sformatf("TIMEOUT 0 at TICK_DIV 1,100: REASM_TIMEOUT reads %0d and REASM_DONE %0d, %0d of 4 frames of two pieces delivered; 0 stands for 65,536 ticks, so none may time out",
                     timeouts, done, decap_reasm_matched - reasm_before));
    else
      drain(5000);
  endtask

  // TIMEOUT 1 to 5 at a short divider. Every piece is sent at the same phase
  // of the tick, so the irq of TIMEOUT n rises n - 1 periods after that of
  // TIMEOUT 1, which comes within one period and the pipeline. The timeout
  // of a context is seen a few cycles late or early from one piece to the
  // next, so a quarter period is allowed.
  task automatic timeout_small(output bit failed);
    localparam int DIVIDER = 32;
    int     ticks[4] = '{1, 2, 3, 5};
    longint first;
    longint first_phase;
    longint age;
    longint age_one;

    failed = 0;
    tick_div_set(DIVIDER);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    decap_bypass = 1;
    foreach (ticks[i]) begin
      reg_write(REG_TIMEOUT, ticks[i]);
      reg_write(REG_IRQ_STATUS, 32'h7f);
      while (cycle % DIVIDER != 0)
        @(posedge clk);
      irq_rise = -1;
      open_context(20, 16'(16'h580 + i), first);
      while (irq_rise < 0 && cycle < first + ticks[i] * DIVIDER + 200)
        @(posedge clk);
      if (i == 0)
        first_phase = first % DIVIDER;
      else if (first % DIVIDER != first_phase)
        fail($sformatf("stimulus fault: piece taken at tick phase %0d, the first at %0d",
                       first % DIVIDER, first_phase));
      if (irq_rise < 0) begin
        fail($sformatf("TIMEOUT %0d at TICK_DIV %0d: no timeout within %0d cycles of the first beat",
                       ticks[i], DIVIDER, ticks[i] * DIVIDER + 200));
        failed = 1;
        break;
      end
      model.event_count(EV_REASM_TIMEOUT, 2);
      age = irq_rise - first;
      if (i == 0)
        age_one = age;
      if ((i == 0 && (age < 1 || age > DIVIDER + 24)) ||
          age < age_one + (ticks[i] - 1) * DIVIDER - DIVIDER / 4 ||
          age > age_one + (ticks[i] - 1) * DIVIDER + DIVIDER / 4) begin
        fail($sformatf("TIMEOUT %0d at TICK_DIV %0d: irq rises %0d cycles after the first beat, TIMEOUT 1 took %0d, so the timeout is not on tick %0d",
                       ticks[i], DIVIDER, age, age_one, ticks[i]));
        failed = 1;
      end
    end
    decap_bypass = 0;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    if (!failed)
      note($sformatf("TIMEOUT 1 at TICK_DIV %0d: irq %0d cycles after the first beat", DIVIDER, age_one));
    expect_counter(EV_REASM_TIMEOUT, "after TIMEOUT 1 to 5");
  endtask

  // A context opened under the reset divider of 1,100 cycles, then TICK_DIV
  // written, and more contexts opened up to 150 cycles after the write.
  // Every one must time out once the period in progress has run out and
  // three ticks of the new divider have followed. The bound adds 16 cycles
  // for the counter's pipeline.
  task automatic tick_after_open(input int divider, output bit failed);
    longint      first;
    longint      written;
    longint      bound;
    logic [31:0] value;

    reg_write(REG_TIMEOUT, 32'd3);
    decap_bypass = 1;
    bypass_out.delete();
    open_context(22, 16'h600, first);
    wait_cycles(100);
    reg_write(REG_TICK_DIV, divider);
    written = cycle;
    for (int k = 0; k < 6; k++) begin
      while (cycle < written + 30 * k)
        @(posedge clk);
      open_context(22, 16'(16'h601 + k), first);
    end
    bound = 1100 + 3 * divider + 16;
    while (cycle < written + bound)
      @(posedge clk);
    apb_read(REG_COUNTER + 12'(4 * EV_REASM_TIMEOUT), value);
    decap_bypass = 0;
    failed = value !== 7 || bypass_out.size() != 0;
    if (failed) begin
      fail($sformatf("TICK_DIV %0d written with a context open and six opened after it, TIMEOUT 3: REASM_TIMEOUT reads %0d of 7 %0d cycles after the write",
                     divider, value, bound));
    end else begin
      repeat (7)
        model.event_count(EV_REASM_TIMEOUT, 2);
      tick_divider = divider;
    end
  endtask

  // MBIST start with a live context: the drain must not wait for its
  // timeout. March C- makes ten passes over the 256 words of the deepest
  // macro, 2,560 accesses; at two cycles an access and with 3,000 cycles of
  // drain the test ends within about 8,100 cycles. The bound adds the status
  // polls.
  task automatic mbist_live_context(input int divider, output bit failed);
    localparam int BOUND = 9000;
    longint      first;
    longint      start;
    logic [31:0] value;
    bit          done = 0;

    tick_div_set(divider);
    reg_write(REG_TIMEOUT, 32'd20000);
    send_decap(decap_piece(23, station_frame(300, 0), 0, 128, 0, 16'(16'h640 + divider)));
    drain(5000);
    if (model.contexts.size() != 1)
      fail($sformatf("stimulus fault: %0d live contexts before MBIST", model.contexts.size()));
    start = cycle;
    reg_write(REG_MBIST_CTRL, 32'h1);
    encap_enabled       = 0;
    model.flush_pending = 1;
    model.flush_time    = cycle;
    while (!done && cycle < start + BOUND) begin
      apb_read(REG_MBIST_STATUS, value);
      done = value[1] && !value[0];
    end
    failed = !done;
    if (failed) begin
      fail($sformatf("MBIST with a live context at TICK_DIV %0d, TIMEOUT 20,000: MBIST_STATUS reads %h %0d cycles after the start, not done",
                     divider, value, cycle - start));
      return;
    end
    note($sformatf("MBIST with a live context at TICK_DIV %0d: done %0d cycles after the start",
                   divider, cycle - start));
    if (!value[2] || value[13:4] !== 10'h0)
      fail($sformatf("MBIST with a live context at TICK_DIV %0d reports %h", divider, value));
    model.flush();
    model.irq_status[6] = 1'b1;
    model.tables_zero();
    expect_counter(EV_REASM_FLUSH, $sformatf("after MBIST at TICK_DIV %0d", divider));
    expect_counter(EV_REASM_TIMEOUT, $sformatf("after MBIST at TICK_DIV %0d", divider));
  endtask

  task automatic test_timeouts();
    int dividers[3]     = '{3, 2, 1};
    int mbist_divider[4] = '{1100, 5, 2, 1};
    bit failed;

    // TIMEOUT 0, then 1 to 5
    timeout_zero(failed);
    if (failed)
      timeouts_restart();
    timeout_small(failed);

    // a divider written while a context is open
    foreach (dividers[i]) begin
      timeouts_restart();
      tick_after_open(dividers[i], failed);
    end

    // MBIST drain with a live context
    foreach (mbist_divider[i]) begin
      timeouts_restart();
      mbist_live_context(mbist_divider[i], failed);
    end
    if (failed)
      timeouts_restart();
    final_checks();
  endtask

  // ===========================================================================
  // Run 16: short encap frames back to back
  // ===========================================================================

  // Frames to the tunnel of a 9,000-byte MTU, each sent whole. The output
  // must stay busy, because each lookup overlaps the frame ahead.
  task automatic test_encap_short();
    localparam int WINDOW = 2000;
    int     lengths[10] = '{60, 61, 62, 63, 64, 66, 68, 70, 128, 300};
    int     packet_beats;
    longint rate;

    setup_standard();
    foreach (lengths[i]) begin
      packet_beats  = (lengths[i] + 68 + 15) / 16;
      latency_worst = 0;
      for (int n = 0; n < (WINDOW + 400) / packet_beats + 8; n++)
        send_encap(encap_frame(whole_da, lengths[i]));
      while (!u_encap_source.sending)
        @(posedge clk);
      wait_cycles(200);
      window_start_beats = encap_out_beats;
      wait_cycles(WINDOW);
      rate = (encap_out_beats - window_start_beats) * 1000 / WINDOW;
      if (u_encap_source.pending.size() == 0)
        fail($sformatf("stimulus fault: %0d-byte frames ran out inside the window", lengths[i]));
      drain(20000);
      note($sformatf("%0d-byte encap frames back to back: encap_out moves %0d beats per 1,000 cycles, first beat at most %0d cycles",
                     lengths[i], rate, latency_worst));
      if (rate < 990)
        fail($sformatf("%0d-byte encap frames back to back: encap_out moves %0d beats per 1,000 cycles, goal 990",
                       lengths[i], rate));
      if (latency_worst > 11)
        fail($sformatf("%0d-byte encap frames back to back: first beat out %0d cycles after the first in, at most 11",
                       lengths[i], latency_worst));
    end
    final_checks();
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "idle":         test_idle();
      "partial":      test_partial();
      "reasm":        test_reasm();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "tables":       test_tables();
      "mbist":        test_mbist();
      "mixed":        test_mixed();
      "random":       test_random();
      "dscp":         u_dscp.test_dscp();
      "clear_on_read": test_clear_on_read();
      "timeouts":     test_timeouts();
      "encap_short":  test_encap_short();
      default:        fail({"unknown test ", name});
    endcase
  endtask

  initial begin : main
    int          seed;
    int          limit_us;

    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    cte_tb_report::test_name = test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    u_encap_source.draws = new(4 * seed);
    u_decap_source.draws = new(4 * seed + 1);
    u_encap_sink.draws   = new(4 * seed + 2);
    u_decap_sink.draws   = new(4 * seed + 3);
    choose_stations();

    limit_us = 200;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        $display("BENCH FAIL [%s] watchdog", test_name);
        $finish;
      end
    join_none

    power_on();
    run_test(test_name);
    if ($value$plusargs("then=%s", test_name)) begin
      u_dscp.restart(test_name, seed);
      run_test(test_name);
    end

    figure("cycles", cycle);
    if (cte_tb_report::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL [%s] %0d failures", test_name, cte_tb_report::errors);
    end
    $finish;
  end

endmodule
