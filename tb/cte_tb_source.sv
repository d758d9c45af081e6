// =============================================================================
// cte_tb_source.sv : AXI-Stream frame source with gaps and rate
// =============================================================================

module cte_tb_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic         tlast,
  output logic [15:0]  tuser,
  output logic         tvalid,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import cte_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  frame_c         pending[$];
  random_stream_c draws       = new(1);
  real            rate        = 1.0;
  int             gap_percent = 0;
  int             frame_gap   = 0;
  real            gap_per_beat = 0.0;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  frame_c current;
  bit     sending;
  bit     fire;
  int     beat;
  real    credit;
  int     idle_cycles;
  int     idle_target;
  longint accepted_beats;
  longint accepted_frames;

  initial begin
    tdata           = '0;
    tkeep           = '0;
    tlast           = 1'b0;
    tuser           = '0;
    tvalid          = 1'b0;
    sending         = 0;
    fire            = 0;
    beat            = 0;
    credit          = 0.0;
    idle_cycles     = 0;
    idle_target     = 0;
    accepted_beats  = 0;
    accepted_frames = 0;
  end

  function automatic bit busy();
    return sending || pending.size() > 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake sample
  // ---------------------------------------------------------------------------

  // The rising edge only samples the handshake, as the engine and the
  // monitors see it. All source state changes at the falling edge, so no
  // process of the rising edge can see it half updated.
  always @(posedge clk)
    fire = tvalid && tready && rst_n;

  // ---------------------------------------------------------------------------
  // Beat driver
  // ---------------------------------------------------------------------------

  // The frame in progress is tracked by the sending bit rather than by a null
  // test of the frame handle, because the coverage build of the sign-off
  // bench drops such a test from a condition joined to another bit by &&.
  always @(negedge clk) begin
    bit offer;

    if (fire) begin
      accepted_beats++;
      beat++;
      if (tlast) begin
        accepted_frames++;
        idle_target = int'(gap_per_beat * beat);
        sending     = 0;
        beat        = 0;
        idle_cycles = 0;
      end
    end

    // A frame cut by a reset is offered again from its first beat.
    if (!rst_n && sending)
      beat = 0;

    // A gap in proportion to the last frame's beats spaces frames sent at
    // line rate to a lower mean rate.
    if (!sending && pending.size() > 0 && idle_cycles >= frame_gap + idle_target) begin
      current = pending.pop_front();
      sending = 1;
      beat    = 0;
    end
    if (!sending)
      idle_cycles++;

    credit += rate;

    if (!sending) begin
      offer = 0;
    end else if (tvalid && !fire) begin
      offer = 1;
    end else begin
      offer = (credit >= 0.999) && !draws.percent(gap_percent);
      if (offer)
        credit -= 1.0;
    end

    // Credit is capped after the offer, not before it: a cap ahead of the
    // offer turns every rate between 0.5 and 1 into one beat in two.
    if (credit > 1.0)
      credit = 1.0;

    if (offer) begin
      current.get_beat(beat, tdata, tkeep, tlast, tuser);
      tvalid = 1'b1;
    end else begin
      tdata  = '0;
      tkeep  = '0;
      tlast  = 1'b0;
      tuser  = '0;
      tvalid = 1'b0;
    end
  end

endmodule
