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
  bit             hold        = 0;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  frame_c current;
  int     beat;
  real    credit;
  int     idle_cycles;
  longint accepted_beats;
  longint accepted_frames;

  initial begin
    tdata           = '0;
    tkeep           = '0;
    tlast           = 1'b0;
    tuser           = '0;
    tvalid          = 1'b0;
    beat            = 0;
    credit          = 0.0;
    idle_cycles     = 0;
    accepted_beats  = 0;
    accepted_frames = 0;
  end

  function automatic bit busy();
    return current != null || pending.size() > 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat driver
  // ---------------------------------------------------------------------------

  // The beat is chosen at the rising edge and driven at the falling edge, so
  // no clock derived inside the engine can see it change on its own edge.
  logic [127:0] next_data;
  logic [15:0]  next_keep;
  logic         next_last;
  logic [15:0]  next_user;
  logic         next_valid = 1'b0;

  always @(negedge clk) begin
    tdata  = next_data;
    tkeep  = next_keep;
    tlast  = next_last;
    tuser  = next_user;
    tvalid = next_valid;
  end

  always @(posedge clk) begin
    bit fire;
    bit offer;

    fire = tvalid && tready && rst_n;
    if (fire) begin
      accepted_beats++;
      beat++;
      if (tlast) begin
        accepted_frames++;
        current     = null;
        beat        = 0;
        idle_cycles = 0;
      end
    end

    // A frame cut by a reset is offered again from its first beat.
    if (!rst_n && current != null)
      beat = 0;

    if (current == null && pending.size() > 0 && !hold && idle_cycles >= frame_gap) begin
      current = pending.pop_front();
      beat    = 0;
    end
    if (current == null)
      idle_cycles++;

    credit += rate;
    if (credit > 1.0)
      credit = 1.0;

    if (current == null) begin
      offer = 0;
    end else if (tvalid && !fire) begin
      offer = 1;
    end else begin
      offer = (credit >= 0.999) && !draws.percent(gap_percent);
      if (offer)
        credit -= 1.0;
    end

    if (offer) begin
      current.get_beat(beat, next_data, next_keep, next_last, next_user);
      next_valid = 1'b1;
    end else begin
      next_data  = '0;
      next_keep  = '0;
      next_last  = 1'b0;
      next_user  = '0;
      next_valid = 1'b0;
    end
  end

endmodule
