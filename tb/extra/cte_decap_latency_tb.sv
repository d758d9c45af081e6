// =============================================================================
// cte_decap_latency_tb.sv : first-beat decap latency on an idle engine
// =============================================================================

module cte_decap_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cte_pkg::*;
  import cte_tb_pkg::*;
  import cte_tb_model::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real    period_ns = 0.8;
  logic   clk       = 1'b0;
  logic   pclk      = 1'b0;
  logic   rst_n     = 1'b0;
  logic   presetn   = 1'b0;
  longint cycle     = 0;

  initial begin : clock_generator
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    high = $floor(period_ns * 500.0) / 1000.0;
    #0.25;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  initial begin : apb_clock_generator
    #1.337;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL [latency] cycle %0d: %s", cycle, text);
  endfunction

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [127:0] decap_in_tdata  = '0;
  logic [15:0]  decap_in_tkeep  = '0;
  logic         decap_in_tlast  = 1'b0;
  logic [15:0]  decap_in_tuser  = '0;
  logic         decap_in_tvalid = 1'b0;
  logic         decap_in_tready;
  logic [127:0] decap_out_tdata;
  logic [15:0]  decap_out_tkeep;
  logic         decap_out_tlast;
  logic [15:0]  decap_out_tuser;
  logic         decap_out_tvalid;
  logic [127:0] encap_out_tdata;
  logic [15:0]  encap_out_tkeep;
  logic         encap_out_tlast;
  logic [15:0]  encap_out_tuser;
  logic         encap_out_tvalid;
  logic         encap_in_tready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [15:0]  scan_out;

  cte dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .encap_in_tdata   (128'h0),
    .encap_in_tkeep   (16'h0),
    .encap_in_tlast   (1'b0),
    .encap_in_tuser   (16'h0),
    .encap_in_tvalid  (1'b0),
    .encap_in_tready  (encap_in_tready),
    .decap_out_tdata  (decap_out_tdata),
    .decap_out_tkeep  (decap_out_tkeep),
    .decap_out_tlast  (decap_out_tlast),
    .decap_out_tuser  (decap_out_tuser),
    .decap_out_tvalid (decap_out_tvalid),
    .decap_out_tready (1'b1),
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
    .encap_out_tready (1'b1),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (12'h000),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_pwdata       (32'h0),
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
  // Source, monitors and model
  // ===========================================================================

  cte_model model = new();
  frame_c   queue[$];
  frame_c   current;
  int       beat = 0;
  bit       sending = 0;
  bit       fire = 0;

  // The rising edge samples the handshake, the falling edge moves the source.
  always @(posedge clk)
    fire = decap_in_tvalid && decap_in_tready && rst_n;

  always @(negedge clk) begin
    if (fire) begin
      beat++;
      if (beat == current.beats())
        sending = 0;
    end
    if (!sending && queue.size() > 0) begin
      current = queue.pop_front();
      beat    = 0;
      sending = 1;
    end
    if (sending) begin
      current.get_beat(beat, decap_in_tdata, decap_in_tkeep, decap_in_tlast, decap_in_tuser);
      decap_in_tvalid = 1'b1;
    end else begin
      decap_in_tdata  = '0;
      decap_in_tkeep  = '0;
      decap_in_tlast  = 1'b0;
      decap_in_tuser  = '0;
      decap_in_tvalid = 1'b0;
    end
  end

  frame_c in_frame;
  frame_c out_frame;
  longint offered_at[$];
  longint accepted_at[$];
  longint completed_at[$];
  longint delivered_at[$];
  logic   valid_before = 1'b0;
  bit     in_packet = 0;

  function automatic void collect(input frame_c f, input logic [127:0] tdata,
                                  input logic [15:0] tkeep);
    for (int lane = 0; lane < 16; lane++)
      if (tkeep[lane])
        f.data.push_back(tdata[8*lane +: 8]);
  endfunction

  always @(posedge clk) begin
    if (rst_n && decap_in_tvalid && !in_packet && (!valid_before || offered_at.size() == accepted_at.size()))
      if (offered_at.size() == accepted_at.size())
        offered_at.push_back(cycle);
    valid_before = decap_in_tvalid;
    if (rst_n && decap_in_tvalid && decap_in_tready) begin
      if (in_frame == null) begin
        in_frame         = new();
        in_frame.user    = decap_in_tuser;
        in_frame.t_first = cycle;
        accepted_at.push_back(cycle);
      end
      collect(in_frame, decap_in_tdata, decap_in_tkeep);
      in_packet = !decap_in_tlast;
      if (decap_in_tlast) begin
        completed_at.push_back(cycle);
        model.decap_packet(in_frame, in_frame.t_first);
        in_frame = null;
      end
    end
    if (rst_n && decap_out_tvalid) begin
      if (out_frame == null) begin
        out_frame      = new();
        out_frame.user = decap_out_tuser;
        delivered_at.push_back(cycle);
      end
      collect(out_frame, decap_out_tdata, decap_out_tkeep);
      if (decap_out_tlast) begin
        frame_c want;
        if (out_frame.user[USER_REASM_BIT]) begin
          if (model.reasm_expected.size() == 0)
            fail("reassembled frame that the model does not expect");
          else
            want = model.reasm_expected.pop_front();
        end else begin
          if (model.pass_expected.size() == 0)
            fail("whole frame that the model does not expect");
          else
            want = model.pass_expected.pop_front();
        end
        if (want != null && !frames_equal(out_frame, want))
          fail({"frame out: ", frame_difference(out_frame, want)});
        out_frame = null;
      end
    end
  end

  // ===========================================================================
  // Cases
  // ===========================================================================

  function automatic frame_c whole(input int ap, input int length);
    frame_c packets[$];
    cte_tb_stimulus::decap_packets(model, ap, cte_tb_stimulus::station_frame(length, 0),
                                   9000, 16'h0, packets);
    return packets[0];
  endfunction

  function automatic frame_c single_fragment(input int ap, input int length, input logic [15:0] id);
    frame_c dot11;
    dot11 = cte_tb_stimulus::station_frame(length, 0);
    return cte_tb_stimulus::decap_piece(model, ap, dot11, 0, dot11.size(), 1, id);
  endfunction

  task automatic wait_idle();
    repeat (200)
      @(posedge clk);
    if (sending || queue.size() > 0 || offered_at.size() != delivered_at.size())
      fail($sformatf("engine not idle: %0d offered, %0d delivered", offered_at.size(),
                     delivered_at.size()));
  endtask

  // A whole frame is measured from the edge that accepts its first beat, a
  // reassembled one from the edge that accepts its last, to the edge that
  // transfers its first beat out. An idle input takes a first beat at most
  // one cycle after it is offered.
  int worst_whole    = 0;
  int worst_fragment = 0;

  task automatic measure(input int index, input bit from_last, input string what, inout int worst);
    int latency;
    int wait_cycles;
    wait_cycles = int'(accepted_at[index] - offered_at[index]);
    latency     = int'(delivered_at[index] - (from_last ? completed_at[index] : accepted_at[index]));
    $display("NOTE %s: offered in cycle %0d, taken %0d cycles later, first beat out %0d cycles after its %s beat",
             what, offered_at[index], wait_cycles, latency, from_last ? "last" : "first");
    if (wait_cycles > 1)
      fail($sformatf("%s: first beat taken %0d cycles after it was offered", what, wait_cycles));
    if (latency > worst)
      worst = latency;
  endtask

  initial begin
    int whole_bound;
    int fragment_bound;
    int index;
    if (!$value$plusargs("whole_bound=%d", whole_bound))
      whole_bound = 14;
    if (!$value$plusargs("fragment_bound=%d", fragment_bound))
      fragment_bound = 19;
    random_seed(5);

    rst_n   = 1'b0;
    presetn = 1'b0;
    #50.0;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait_idle();

    // a whole frame straight after another, with no gap and after gaps of
    // 1 to 12 cycles, on an idle engine
    index = 0;
    for (int gap = 0; gap <= 12; gap++) begin
      queue.push_back(whole(1, 200));
      wait (queue.size() == 0);
      while (!(decap_in_tvalid && decap_in_tready && decap_in_tlast))
        @(posedge clk);
      @(negedge clk);
      repeat (gap)
        @(negedge clk);
      queue.push_back(whole(2, 60 + gap));
      wait_idle();
      measure(index, 0, $sformatf("whole frame on an idle engine (gap %0d)", gap), worst_whole);
      measure(index + 1, 0, $sformatf("whole frame %0d cycles after a whole frame", gap), worst_whole);
      index += 2;
    end

    // a frame in one fragment on an idle engine, short and long
    for (int trial = 0; trial < 4; trial++) begin
      queue.push_back(single_fragment(trial, 40 + 300 * trial, 16'(16'h0c00 + trial)));
      wait_idle();
      measure(index, 1, $sformatf("single-fragment frame of %0d bytes", 58 + 300 * trial),
              worst_fragment);
      index++;
    end

    $display("FIGURE decap_whole_latency_cycles %0d", worst_whole);
    $display("FIGURE decap_fragment_latency_cycles %0d", worst_fragment);
    if (model.pass_expected.size() != 0 || model.reasm_expected.size() != 0)
      fail("frames never delivered");
    if (worst_whole > whole_bound)
      fail($sformatf("whole frame latency %0d cycles, bound %0d", worst_whole, whole_bound));
    if (worst_fragment > fragment_bound)
      fail($sformatf("single-fragment latency %0d cycles, bound %0d", worst_fragment,
                     fragment_bound));
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100_000;
    fail("watchdog");
    $finish;
  end

endmodule
