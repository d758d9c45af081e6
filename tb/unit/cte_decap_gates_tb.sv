// =============================================================================
// cte_decap_gates_tb.sv : decap path across closing unit gates and resets
// =============================================================================

`timescale 1ns / 1ps

module cte_decap_gates_tb;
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
  string  test_name = "gates";

  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.25;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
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
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors >= 100) begin
      $error("stopped after %0d failures", errors);
      $finish;
    end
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
  logic         decap_out_tready = 1'b1;
  logic [127:0] encap_out_tdata;
  logic [15:0]  encap_out_tkeep;
  logic         encap_out_tlast;
  logic [15:0]  encap_out_tuser;
  logic         encap_out_tvalid;
  logic         encap_in_tready;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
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
    .encap_out_tready (1'b1),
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
  // Gate enables and internal streams
  // ===========================================================================

  // Gate 0 is the decap root, then ingress, reassembly and conversion. Each
  // enable is the flop that decides the edge closing the present cycle.
  localparam int GATES = 4;
  string gate_names[GATES] = '{"root", "ingress", "reassembly", "conversion"};

  logic [GATES-1:0] enable_now;
  logic [GATES-1:0] enable_before = '0;
  logic [2:0]       clocked;

  assign enable_now = {dut.u_gate_decap_convert.enable, dut.u_gate_reasm.enable,
                       dut.u_gate_decap_ingress.enable, dut.u_gate_decap.enable};

  // a unit is clocked at the closing edge only through both of its gates
  assign clocked = {enable_now[0] & enable_now[3], enable_now[0] & enable_now[2],
                    enable_now[0] & enable_now[1]};

  function automatic bit first_closed(input int gate);
    return enable_now[gate] === 1'b0 && enable_before[gate] === 1'b1;
  endfunction

  // offers seen in the first cycle after a gate closed, and after reset
  int offers_root       = 0;
  int offers_ingress    = 0;
  int offers_frag       = 0;
  int offers_pass       = 0;
  int offers_reasm      = 0;
  int waits_frag        = 0;
  int waits_pass        = 0;
  int waits_reasm       = 0;
  int offers_after_port = 0;
  int offers_after_sync = 0;
  logic rst_before = 1'b1;
  logic rst_n_before = 1'b0;
  bit   checking = 0;

  always @(posedge clk) begin
    if (checking && rst_n) begin

      // first cycle after a gate closed
      if (decap_in_tvalid && first_closed(0))
        offers_root++;
      if (decap_in_tvalid && first_closed(1))
        offers_ingress++;
      if (dut.frag_valid === 1'b1 && first_closed(2))
        offers_frag++;
      if (dut.pass_valid === 1'b1 && first_closed(3))
        offers_pass++;
      if (dut.reasm_valid === 1'b1 && first_closed(3))
        offers_reasm++;
      if (dut.frag_valid === 1'b1 && !clocked[1])
        waits_frag++;
      if (dut.pass_valid === 1'b1 && !clocked[2])
        waits_pass++;
      if (dut.reasm_valid === 1'b1 && !clocked[2])
        waits_reasm++;
      if (decap_in_tvalid && !rst_n_before)
        offers_after_port++;
      if (decap_in_tvalid && dut.rst === 1'b0 && rst_before === 1'b1)
        offers_after_sync++;

      // Every transfer needs its producer and its consumer clocked by the
      // edge that completes it, or the beat is lost or taken twice.
      if (decap_in_tvalid && decap_in_tready && !clocked[0])
        fail("decap_in beat taken on an edge that does not clock the ingress");
      if (dut.frag_valid === 1'b1 && dut.frag_ready === 1'b1 && clocked[1:0] !== 2'b11)
        fail($sformatf("frag beat taken with ingress and reassembly clocked %b", clocked[1:0]));
      if (dut.pass_valid === 1'b1 && dut.pass_ready === 1'b1 && {clocked[2], clocked[0]} !== 2'b11)
        fail($sformatf("pass beat taken with ingress and conversion clocked %b",
                       {clocked[2], clocked[0]}));
      if (dut.reasm_valid === 1'b1 && dut.reasm_ready === 1'b1 && clocked[2:1] !== 2'b11)
        fail($sformatf("reasm beat taken with reassembly and conversion clocked %b", clocked[2:1]));
      if (decap_out_tvalid && decap_out_tready && !clocked[2])
        fail("decap_out beat sent on an edge that does not clock the conversion");

      // An event flop that the closing edge does not clock stays 1 for
      // another cycle and counts its event twice.
      if (dut.decap_ingress_events !== '0 && !clocked[0])
        fail($sformatf("ingress event %h on an edge that does not clock it", dut.decap_ingress_events));
      if (dut.reasm_events !== '0 && !clocked[1])
        fail($sformatf("reassembly event %h on an edge that does not clock it", dut.reasm_events));
      if (dut.decap_convert_events !== '0 && !clocked[2])
        fail($sformatf("conversion event %h on an edge that does not clock it",
                       dut.decap_convert_events));
    end
    enable_before = enable_now;
    rst_before    = dut.rst;
    rst_n_before  = rst_n;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // driven and sampled on the falling pclk edge, away from the engine's edges
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    int waited = 0;
    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %h never completes", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1, address, value, unused, error);
    if (error)
      fail($sformatf("APB write to %h completes with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_transfer(0, address, '0, value, error);
    if (error)
      fail($sformatf("APB read of %h completes with pslverr", address));
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    bit          error;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_transfer(0, REG_ID, '0, value, error);
      if (!error)
        return;
    end
    fail("the clk domain does not leave reset");
  endtask

  // ===========================================================================
  // Source of decap_in
  // ===========================================================================

  // How a packet, or the rest of it after a pause, is offered
  typedef enum int {
    AFTER_CYCLES,     // a fixed number of idle cycles
    ON_ROOT_CLOSE,    // in the first cycle after the root gate closes
    ON_INGRESS_CLOSE, // in the first cycle after the ingress gate closes
    ON_RESET_END      // in the first cycle after the synchronized reset falls
  } start_e;

  class item_c;
    frame_c packet;
    start_e start;
    int     gap;
    int     pause_beat;  // beat before which the source pauses, 0 for none
    start_e pause_start;
    int     pause;
  endclass

  cte_model model = new();
  item_c    pending[$];
  item_c    current;
  int       beat;
  int       waited;
  bit       sending = 0;
  bit       holding = 0;
  longint   packets_sent = 0;
  longint   close_missed = 0;
  logic     reset_before = 1'b1;

  function automatic bit start_now(input start_e start, input int gap);
    case (start)
      ON_ROOT_CLOSE:    return first_closed(0) || waited >= 40;
      ON_INGRESS_CLOSE: return first_closed(1) || waited >= 40;
      ON_RESET_END:     return dut.rst === 1'b0 && reset_before === 1'b1;
      default:          return waited >= gap;
    endcase
  endfunction

  // The handshake is sampled at the rising edge and the source moves at the
  // falling edge, where the enable flops already hold the present cycle.
  // A packet queued during reset waits, so that it can be offered in the
  // cycle in which rst_n rises.
  bit   fire = 0;

  always @(posedge clk)
    fire = decap_in_tvalid && decap_in_tready && rst_n;

  always @(negedge clk) begin
    if (!rst_n) begin
      fire    = 0;
      sending = 0;
      holding = 0;
    end else begin
      if (fire) begin
        beat++;
        if (beat == current.packet.beats()) begin
          sending = 0;
          packets_sent++;
        end
      end
      if (!sending && !holding && pending.size() > 0) begin
        current = pending.pop_front();
        beat    = 0;
        waited  = 0;
        holding = 1;
      end
      if (holding) begin
        if (beat == 0 ? start_now(current.start, current.gap)
                      : start_now(current.pause_start, current.pause)) begin
          if (waited >= 40)
            close_missed++;
          holding = 0;
          sending = 1;
        end else begin
          waited++;
        end
      end else if (sending && !fire) begin
        // the same beat stays offered
      end else if (sending && beat == current.pause_beat && current.pause_beat > 0) begin
        sending = 0;
        holding = 1;
        waited  = 0;
      end
    end
    if (sending) begin
      current.packet.get_beat(beat, decap_in_tdata, decap_in_tkeep, decap_in_tlast,
                              decap_in_tuser);
      decap_in_tvalid = 1'b1;
    end else begin
      decap_in_tdata  = '0;
      decap_in_tkeep  = '0;
      decap_in_tlast  = 1'b0;
      decap_in_tuser  = '0;
      decap_in_tvalid = 1'b0;
    end
    reset_before = dut.rst;
  end

  function automatic bit source_idle();
    return pending.size() == 0 && !sending && !holding;
  endfunction

  task automatic send(input frame_c packet, input start_e start, input int gap);
    item_c item = new();
    item.packet      = packet;
    item.start       = start;
    item.gap         = gap;
    item.pause_beat  = 0;
    item.pause_start = AFTER_CYCLES;
    item.pause       = 0;
    pending.push_back(item);
  endtask

  task automatic send_paused(input frame_c packet, input start_e start, input int gap,
                             input int pause_beat, input start_e pause_start, input int pause);
    item_c item = new();
    item.packet      = packet;
    item.start       = start;
    item.gap         = gap;
    item.pause_beat  = pause_beat;
    item.pause_start = pause_start;
    item.pause       = pause;
    pending.push_back(item);
  endtask

  // ===========================================================================
  // Monitors and comparison
  // ===========================================================================

  frame_c in_frame;
  frame_c out_frame;
  frame_c pass_done[$];
  frame_c reasm_done[$];
  longint packets_in = 0;
  longint frames_out = 0;

  function automatic void collect(input frame_c f, input logic [127:0] tdata,
                                  input logic [15:0] tkeep);
    for (int lane = 0; lane < 16; lane++)
      if (tkeep[lane])
        f.data.push_back(tdata[8*lane +: 8]);
  endfunction

  function automatic void compare();
    frame_c got;
    frame_c want;
    while (pass_done.size() > 0 && model.pass_expected.size() > 0) begin
      got  = pass_done.pop_front();
      want = model.pass_expected.pop_front();
      if (!frames_equal(got, want))
        fail({"whole frame: ", frame_difference(got, want)});
    end
    while (reasm_done.size() > 0 && model.reasm_expected.size() > 0) begin
      got  = reasm_done.pop_front();
      want = model.reasm_expected.pop_front();
      if (!frames_equal(got, want))
        fail({"reassembled frame: ", frame_difference(got, want)});
    end
    if (pass_done.size() > 0 || reasm_done.size() > 0) begin
      fail($sformatf("frames out that the model does not expect: %0d whole, %0d reassembled",
                     pass_done.size(), reasm_done.size()));
      pass_done.delete();
      reasm_done.delete();
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && decap_in_tvalid && decap_in_tready) begin
      if (in_frame == null) begin
        in_frame         = new();
        in_frame.user    = decap_in_tuser;
        in_frame.t_first = cycle;
      end
      collect(in_frame, decap_in_tdata, decap_in_tkeep);
      if (decap_in_tlast) begin
        packets_in++;
        model.decap_packet(in_frame, in_frame.t_first);
        if (model.bench_errors != 0)
          fail({"stimulus fault: ", model.bench_message});
        in_frame = null;
      end
    end
    if (rst_n && decap_out_tvalid && decap_out_tready) begin
      if (out_frame == null) begin
        out_frame      = new();
        out_frame.user = decap_out_tuser;
      end
      collect(out_frame, decap_out_tdata, decap_out_tkeep);
      if (decap_out_tlast) begin
        frames_out++;
        if (out_frame.user[USER_REASM_BIT])
          reasm_done.push_back(out_frame);
        else
          pass_done.push_back(out_frame);
        out_frame = null;
        compare();
      end
    end
    if (!rst_n) begin
      in_frame  = null;
      out_frame = null;
    end
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // until the source is empty and decap_out has been quiet for a while
  task automatic drain(input int limit);
    int quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (!source_idle() || decap_out_tvalid || decap_in_tvalid)
        quiet = 0;
      else
        quiet++;
      if (quiet >= 64)
        break;
    end
    if (!source_idle())
      fail($sformatf("source still holds %0d packets", pending.size() + (sending || holding)));
    compare();
    if (model.pass_expected.size() != 0 || model.reasm_expected.size() != 0)
      fail($sformatf("frames never delivered: %0d whole, %0d reassembled",
                     model.pass_expected.size(), model.reasm_expected.size()));
  endtask

  // Every decap counter against the model, read over APB. The reads are
  // made with CLEAR_ON_READ at 0, so they clear nothing.
  task automatic check_counters(input string when);
    logic [31:0] value;
    for (int n = EV_DECAP_FRAMES_IN; n <= EV_DECAP_CONVERT_BAD; n++) begin
      apb_read(REG_COUNTER + 12'(4 * n), value);
      if (value !== 32'(model.count[n]))
        fail($sformatf("%s: counter %0d reads %0d, model %0d", when, n, value, model.count[n]));
    end
  endtask

  task automatic power_on();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #50.0;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait_ready();
    model.reset_core();
    checking = 1;
  endtask

  // ===========================================================================
  // Packets
  // ===========================================================================

  logic [15:0] frame_ids[4] = '{16'h0100, 16'h0200, 16'h0300, 16'h0400};

  function automatic frame_c whole(input int ap, input int length);
    frame_c packets[$];
    cte_tb_stimulus::decap_packets(model, ap, cte_tb_stimulus::station_frame(length, 0),
                                   9000, 16'h0, packets);
    return packets[0];
  endfunction

  // a frame cut into pieces of the given size, in offset order
  function automatic void pieces(input int ap, input int length, input int piece,
                                 output frame_c packets[$]);
    frame_c dot11;
    int     size;
    int     fewest;
    dot11 = cte_tb_stimulus::station_frame(length, 0);

    // at most four fragments a frame
    fewest = 8 * (((dot11.size() + 3) / 4 + 7) / 8);
    if (piece < fewest)
      piece = fewest;
    frame_ids[ap] = frame_ids[ap] + 16'h1;
    packets.delete();
    for (int offset = 0; offset < dot11.size(); offset += piece) begin
      size = (dot11.size() - offset < piece) ? dot11.size() - offset : piece;
      packets.push_back(cte_tb_stimulus::decap_piece(model, ap, dot11, offset, size,
                                                     offset + size == dot11.size(),
                                                     frame_ids[ap]));
    end
  endfunction

  function automatic start_e random_start(output int gap);
    int choice = random_range(0, 9);
    gap = 0;
    if (choice == 0)
      return ON_ROOT_CLOSE;
    if (choice <= 2)
      return ON_INGRESS_CLOSE;
    if (choice <= 5)
      gap = random_range(0, 3);
    else if (choice <= 8)
      gap = random_range(4, 12);
    else
      gap = random_range(13, 40);
    return AFTER_CYCLES;
  endfunction

  task automatic send_random(input frame_c packet);
    start_e start;
    start_e pause_start;
    int     gap;
    int     pause;
    start = random_start(gap);
    if (packet.beats() > 2 && random_percent(35)) begin
      pause_start = random_start(pause);
      send_paused(packet, start, gap, random_range(1, packet.beats() - 1), pause_start, pause);
    end else begin
      send(packet, start, gap);
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // A whole frame after a fragment, or one stored after a frame sent
  // straight, goes to another consumer than the frame ahead of it. A whole
  // frame of 1 to 6 beats ahead and a gap of 0 to 20 cycles move its first
  // beat across the cycle in which that consumer's gate closes. A frame is
  // stored while decap_out holds the frame ahead of it. Each frame Y is
  // completed by its last piece at the end of the trial.
  task automatic frame_turns();
    frame_c dot11;
    frame_c first_piece;
    frame_c last_piece;
    for (int kind = 0; kind < 2; kind++) begin
      for (int ahead = 15; ahead <= 95; ahead += 16) begin
        for (int gap = 0; gap <= 20; gap++) begin
          dot11 = cte_tb_stimulus::station_frame(100, 0);
          frame_ids[0] = frame_ids[0] + 16'h1;
          first_piece = cte_tb_stimulus::decap_piece(model, 0, dot11, 0, 8, 0, frame_ids[0]);
          last_piece  = cte_tb_stimulus::decap_piece(model, 0, dot11, 8, dot11.size() - 8, 1,
                                                     frame_ids[0]);
          if (kind == 0) begin
            send(whole(1, ahead), AFTER_CYCLES, 0);
            send(first_piece, AFTER_CYCLES, 0);
            send(whole(2, 40), AFTER_CYCLES, gap);
          end else begin
            send(first_piece, AFTER_CYCLES, 0);
            send(whole(1, ahead), AFTER_CYCLES, gap);
            send(whole(2, 40), AFTER_CYCLES, 0);
            @(negedge clk iff decap_out_tvalid);
            decap_out_tready = 1'b0;
            wait_cycles(40);
            @(negedge clk);
            decap_out_tready = 1'b1;
          end
          send(last_piece, AFTER_CYCLES, 30);
          drain(2000);
        end
      end
    end
  endtask

  // A first beat that loads straight and is held behind a full conversion
  // turns to the buffer when pass_open falls. The source pauses after that
  // beat, so no beat behind it announces it to the reassembly unit.
  // decap_out takes beats in bursts of 2 or 3 cycles between holds, so that
  // the conversion skid fills in the cycle after the beat loads.
  task automatic straight_turns();
    for (int length = 150; length <= 198; length += 16) begin
      for (int burst = 2; burst <= 3; burst++) begin
        for (int held = 3; held <= 5; held++) begin
          send(whole(1, length), AFTER_CYCLES, 0);
          send_paused(whole(2, 100), AFTER_CYCLES, 0, 5, AFTER_CYCLES, 36);
          @(negedge clk iff decap_out_tvalid);
          repeat (12) begin
            decap_out_tready = 1'b0;
            repeat (held) @(negedge clk);
            decap_out_tready = 1'b1;
            repeat (burst) @(negedge clk);
          end
          drain(2000);
        end
      end
    end
  endtask

  // A whole frame that finds too few free blocks while a reassembled frame
  // is read out waits unrouted in the ingress output register. The
  // reassembled frame has FromDS set, so the conversion drops it and is
  // empty when pass_open rises, and the waiting beat turns straight with no
  // beat behind it to announce it. Open contexts hold 126 of the 128 blocks
  // until the end.
  task automatic stored_turns();
    frame_c dot11;
    frame_c tails[$];
    int     ap;
    int     size;

    // fill: seven frames with two pieces of 1,992 bytes, one piece of 1,992
    // and one of 1,536
    for (int i = 0; i < 9; i++) begin
      ap = i % 4;
      frame_ids[ap] = frame_ids[ap] + 16'h1;
      if (i < 7) begin
        dot11 = cte_tb_stimulus::station_frame(4026, 0);
        send(cte_tb_stimulus::decap_piece(model, ap, dot11, 0, 1992, 0, frame_ids[ap]),
             AFTER_CYCLES, 0);
        send(cte_tb_stimulus::decap_piece(model, ap, dot11, 1992, 1992, 0, frame_ids[ap]),
             AFTER_CYCLES, 0);
        size = 3984;
      end else begin
        size = (i == 7) ? 1992 : 1536;
        dot11 = cte_tb_stimulus::station_frame(size + 40, 0);
        send(cte_tb_stimulus::decap_piece(model, ap, dot11, 0, size, 0, frame_ids[ap]),
             AFTER_CYCLES, 0);
      end
      tails.push_back(cte_tb_stimulus::decap_piece(model, ap, dot11, size, dot11.size() - size,
                                                   1, frame_ids[ap]));
    end
    drain(20000);

    // a dropped single-piece frame, then a whole frame after 0 to 20 cycles
    for (int gap = 0; gap <= 20; gap++) begin
      dot11 = cte_tb_stimulus::station_frame(130, 0);
      dot11.data[1] = 8'h02;
      frame_ids[3] = frame_ids[3] + 16'h1;
      send(cte_tb_stimulus::decap_piece(model, 3, dot11, 0, dot11.size(), 1, frame_ids[3]),
           AFTER_CYCLES, 0);
      send_paused(whole(2, 100), AFTER_CYCLES, gap, 5, AFTER_CYCLES, 36);
      drain(2000);
    end

    foreach (tails[i])
      send(tails[i], AFTER_CYCLES, 0);
    drain(40000);
  endtask

  // Mixed whole frames and fragments, each packet and each pause started
  // after a fixed gap or in the first cycle after a gate closes.
  task automatic test_gates();
    frame_c packets[$];
    frame_c other[$];
    int     ap;
    int     waits_before_frag;
    int     waits_before_pass;
    power_on();
    for (int round = 0; round < 160; round++) begin
      ap = random_range(0, 3);
      case (random_range(0, 5))
        0, 1: send_random(whole(ap, random_range(15, 400)));
        2: begin
          pieces(ap, random_range(40, 700), 8 * random_range(4, 40), packets);
          foreach (packets[i])
            send_random(packets[i]);
        end
        3: begin
          // a single-fragment frame
          pieces(ap, random_range(20, 500), 4096, packets);
          send_random(packets[0]);
        end
        4: begin
          // two access points interleaved, with whole frames between
          pieces(ap, random_range(100, 600), 128, packets);
          pieces((ap + 1) % 4, random_range(100, 600), 96, other);
          while (packets.size() > 0 || other.size() > 0) begin
            if (packets.size() > 0)
              send_random(packets.pop_front());
            if (random_percent(50))
              send_random(whole(ap, random_range(15, 120)));
            if (other.size() > 0)
              send_random(other.pop_front());
          end
        end
        default: begin
          // a whole frame stored behind a long readout, then one sent straight
          pieces(ap, random_range(900, 1500), 8 * random_range(30, 70), packets);
          foreach (packets[i])
            send(packets[i], AFTER_CYCLES, 0);
          send_random(whole(ap, random_range(15, 200)));
          send_random(whole((ap + 2) % 4, random_range(15, 200)));
        end
      endcase
      for (int waited_cycles = 0; pending.size() > 8; waited_cycles++) begin
        @(posedge clk);
        if (waited_cycles == 20000) begin
          fail("decap_in takes no beat for 20,000 cycles");
          break;
        end
      end
    end
    drain(40000);
    frame_turns();
    drain(40000);
    waits_before_frag = waits_frag;
    waits_before_pass = waits_pass;
    straight_turns();
    $display("NOTE straight first beats turned to the buffer: frag %0d, pass %0d",
             waits_frag - waits_before_frag, waits_pass - waits_before_pass);
    waits_before_frag = waits_frag;
    waits_before_pass = waits_pass;
    stored_turns();
    $display("NOTE unrouted first beats turned straight: frag %0d, pass %0d",
             waits_frag - waits_before_frag, waits_pass - waits_before_pass);
    check_counters("after the gate sweep");
    $display("NOTE offers in the first closed cycle: decap_in root %0d, decap_in ingress %0d, frag %0d, pass %0d, reasm %0d",
             offers_root, offers_ingress, offers_frag, offers_pass, offers_reasm);
    $display("NOTE %0d packets in, %0d frames out, %0d starts on a gate close not reached in 40 cycles",
             packets_in, frames_out, close_missed);
    if (offers_root == 0 || offers_ingress == 0)
      fail("no decap_in beat was offered in the first cycle after the root or ingress gate closed");
    $display("NOTE cycles with a beat offered to a closed consumer gate: frag %0d, pass %0d, reasm %0d",
             waits_frag, waits_pass, waits_reasm);
    if ($test$plusargs("require_unit_offers") && (waits_frag == 0 || waits_pass == 0))
      fail("no frag or pass beat was offered to its consumer with the consumer's gate closed");
  endtask

  // A packet offered in cycle k after rst_n rises, k from 0 to 7, each reset
  // cutting traffic in flight; then the first cycle after the synchronized
  // reset falls, found from the design.
  task automatic test_reset();
    frame_c packets[$];
    power_on();
    for (int trial = 0; trial < 12; trial++) begin
      // Traffic in flight when rst_n falls. In odd trials the source pauses
      // within a packet until the reset, so that the ingress can be asleep
      // with a frame in progress.
      pieces(trial % 4, 300, 128, packets);
      if (trial % 2 == 0) begin
        send(packets[0], AFTER_CYCLES, 0);
        send(whole(1, 200), AFTER_CYCLES, 0);
        wait_cycles(6 + trial);
      end else begin
        send_paused(packets[0], AFTER_CYCLES, 0, 3, AFTER_CYCLES, 100000);
        wait_cycles(40 + trial);
      end
      @(negedge clk);
      #0.1;
      rst_n = 1'b0;
      pending.delete();
      #50.0;
      model.reset_core();
      if (trial < 8)
        send(whole(2, 60 + trial), AFTER_CYCLES, trial);
      else
        send(whole(2, 60 + trial), ON_RESET_END, 0);
      pieces(3, 250 + trial, 4096, packets);
      send(packets[0], AFTER_CYCLES, 0);

      // rst_n rises just before a falling edge, at which the source offers
      @(posedge clk);
      #(period_ns / 2.0 - 0.05);
      rst_n = 1'b1;
      drain(4000);
    end
    wait_ready();
    check_counters("after the last reset");
    $display("NOTE offers in the first cycle after rst_n rose %0d, after the synchronized reset fell %0d",
             offers_after_port, offers_after_sync);
    if (offers_after_port == 0 || offers_after_sync == 0)
      fail("no beat was offered in the first cycle after rst_n rose or after the synchronized reset fell");
  endtask

  // ---------------------------------------------------------------------------
  // Review case U3: tvalid rises on an idle input one cycle before
  // CTRL.DECAP_EN falls, or before the MBIST drain rises
  // ---------------------------------------------------------------------------

  // trials by the cycles from the rise of tvalid to the closing, per variant
  int     lead_one[2] = '{0, 0};
  int     lead_two[2] = '{0, 0};
  longint valid_rise_cycle = -10;
  longint closing_cycle = -10;
  logic   valid_before = 1'b0;
  logic   closing_before = 1'b0;
  bit     closing_mbist = 0;

  always @(posedge clk) begin
    logic closing;
    closing = closing_mbist ? (dut.drain === 1'b1) : (dut.cfg.decap_en === 1'b0);
    if (decap_in_tvalid && !valid_before)
      valid_rise_cycle = cycle;
    if (closing && !closing_before)
      closing_cycle = cycle;
    valid_before   = decap_in_tvalid;
    closing_before = closing;
  end

  task automatic closing_trial(input bit mbist, input int offset, input int phase);
    logic [31:0] value;
    longint      packets_before;
    longint      lead;
    closing_mbist = mbist;
    apb_write(REG_COUNTER + 12'(4 * EV_DECAP_FRAMES_IN), 32'h0);
    apb_write(REG_COUNTER + 12'(4 * EV_DECAP_FRAMES_OUT), 32'h0);
    wait_cycles(40);
    repeat (phase)
      @(negedge pclk);
    packets_before = packets_in;
    fork
      begin
        if (mbist)
          apb_write(REG_MBIST_CTRL, 32'h1);
        else
          apb_write(REG_CTRL, 32'h0);
      end
      begin
        // the write's setup edge is the next rising pclk edge
        @(negedge pclk);
        #2.5;
        @(negedge clk);
        send(whole(offset % 4, 40), AFTER_CYCLES, offset);
      end
    join
    wait_cycles(80);
    lead = closing_cycle - valid_rise_cycle;
    lead_one[mbist] += (lead == 1);
    lead_two[mbist] += (lead == 2);
    if (mbist) begin
      for (int poll = 0; poll < 200; poll++) begin
        apb_read(REG_MBIST_STATUS, value);
        if (!value[0])
          break;
      end
      if (value[0])
        fail("MBIST does not end");
      if (!value[2])
        fail($sformatf("MBIST fails: status %h", value));
    end else begin
      apb_write(REG_CTRL, 32'h2);
    end
    drain(4000);
    apb_read(REG_COUNTER + 12'(4 * EV_DECAP_FRAMES_IN), value);
    $display("NOTE %s trial offset %0d phase %0d: tvalid rose in cycle %0d, closing in cycle %0d, DECAP_FRAMES_IN %0d",
             mbist ? "drain" : "DECAP_EN", offset, phase, valid_rise_cycle, closing_cycle, value);
    if (packets_in != packets_before + 1)
      fail($sformatf("%0d packets taken in the trial, expected 1", packets_in - packets_before));
    if (value !== 32'd1)
      fail($sformatf("%s trial offset %0d: DECAP_FRAMES_IN reads %0d for one packet",
                     mbist ? "drain" : "DECAP_EN", offset, value));
    apb_read(REG_COUNTER + 12'(4 * EV_DECAP_FRAMES_OUT), value);
    if (value !== 32'd1)
      fail($sformatf("DECAP_FRAMES_OUT reads %0d for one frame", value));
  endtask

  // The pclk edges take four phases against clk, so each offset is tried
  // after a wait of 0 to 3 pclk periods. Both variants must see tvalid rise one and two cycles
  // before the closing.
  task automatic test_enable();
    power_on();
    for (int mbist = 0; mbist < 2; mbist++) begin
      for (int phase = 0; phase < 4; phase++)
        for (int offset = 0; offset < 14; offset++)
          closing_trial(mbist, offset, phase);
      $display("NOTE %s: %0d trials with tvalid rising one cycle before the closing, %0d two cycles before",
               mbist ? "drain" : "DECAP_EN", lead_one[mbist], lead_two[mbist]);
      if (lead_one[mbist] == 0 || lead_two[mbist] == 0)
        fail($sformatf("%s: no trial with tvalid rising one or two cycles before the closing",
                       mbist ? "drain" : "DECAP_EN"));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Review case U2: a frame starts in the block that the readout before it
  // ended in, after that block's link has changed
  // ---------------------------------------------------------------------------

  // Blocks are taken lowest first. W leaves links 0 to 1 and 1 to 2. A's
  // last piece arrives first and takes block 0, a piece of H that never
  // completes holds block 1, and A's first piece takes block 2, so A's
  // readout ends in block 0. B then takes block 0 and block 2, which moves
  // link 0 from 1 to 2.
  task automatic test_reuse();
    frame_c dot11;
    frame_c w[$];
    frame_c a_low;
    frame_c a_high;
    frame_c h_piece;
    frame_c b[$];
    logic [6:0] ended_in;
    logic [6:0] link_before;
    logic [6:0] b_first;
    power_on();

    pieces(0, 582, 4096, w);
    send(w[0], AFTER_CYCLES, 0);
    drain(4000);

    dot11  = cte_tb_stimulus::station_frame(382, 0);
    a_low  = cte_tb_stimulus::decap_piece(model, 1, dot11, 0, 256, 0, 16'h0a0a);
    a_high = cte_tb_stimulus::decap_piece(model, 1, dot11, 256, dot11.size() - 256, 1, 16'h0a0a);
    h_piece = cte_tb_stimulus::decap_piece(model, 2, cte_tb_stimulus::station_frame(300, 0),
                                           0, 96, 0, 16'h0b0b);
    send(a_high, AFTER_CYCLES, 0);
    send(h_piece, AFTER_CYCLES, 4);
    send(a_low, AFTER_CYCLES, 4);
    drain(4000);
    ended_in    = dut.u_reasm.u_readout.block;
    link_before = dut.u_reasm.u_blocks.link[ended_in];

    pieces(3, 382, 4096, b);
    send(b[0], AFTER_CYCLES, 0);
    fork
      begin
        @(posedge clk iff (dut.reasm_valid === 1'b1 && dut.reasm_first === 1'b1));
        b_first = dut.u_reasm.u_readout.block;
      end
      drain(4000);
    join
    $display("NOTE readout of A ended in block %0d (link %0d); B starts in block %0d, link now %0d",
             ended_in, link_before, b_first, dut.u_reasm.u_blocks.link[b_first]);
    if (b_first !== ended_in || dut.u_reasm.u_blocks.link[b_first] === link_before)
      fail("the case did not reach a frame starting in the readout's last block with a changed link");
    check_counters("after the block reuse");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    case (test_name)
      "gates":  test_gates();
      "reset":  test_reset();
      "enable": test_enable();
      "reuse":  test_reuse();
      default:  fail({"unknown test ", test_name});
    endcase
    if (errors == 0)
      $display("PASS cte_decap_gates_tb %s", test_name);
    else
      $error("FAIL cte_decap_gates_tb %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #3_000_000;
    $error("time-out");
    $finish;
  end

endmodule
