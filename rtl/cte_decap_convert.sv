// =============================================================================
// cte_decap_convert.sv : frame merge and 802.11 to 802.3 conversion
// =============================================================================

module cte_decap_convert
  import cte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 active,
  output logic                 wake,

  // whole frames from cte_decap_ingress
  input  logic                 pass_valid,
  output logic                 pass_ready,
  input  logic [DATA_BITS-1:0] pass_data,
  input  logic [KEEP_BITS-1:0] pass_keep,
  input  logic                 pass_last,
  input  logic                 pass_first,
  input  decap_meta_t          pass_meta,

  // reassembled frames from cte_reasm
  input  logic                 reasm_valid,
  output logic                 reasm_ready,
  input  logic [DATA_BITS-1:0] reasm_data,
  input  logic [KEEP_BITS-1:0] reasm_keep,
  input  logic                 reasm_last,
  input  logic                 reasm_first,
  input  decap_meta_t          reasm_meta,

  // decap_out port
  output logic [DATA_BITS-1:0] decap_out_tdata,
  output logic [KEEP_BITS-1:0] decap_out_tkeep,
  output logic                 decap_out_tlast,
  output logic [USER_BITS-1:0] decap_out_tuser,
  output logic                 decap_out_tvalid,
  input  logic                 decap_out_tready,

  // no reassembled or stored frame in the way and no beat held back
  output logic                 pass_open,

  output logic [EVENTS-1:0]    events
);

  // bytes 0..n-1 set, n = 1..16 coded as n[3:0] with 0 meaning 16
  function automatic logic [KEEP_BITS-1:0] keep_of(input logic [3:0] count);
    logic [KEEP_BITS-1:0] keep;
    for (int i = 0; i < KEEP_BITS; i++) begin
      keep[i] = (count == 4'd0) || (i < int'(count));
    end
    return keep;
  endfunction

  // ---------------------------------------------------------------------------
  // Merge at frame boundaries
  // ---------------------------------------------------------------------------

  // A whole frame is offered on pass only after pass_open showed the way
  // clear, so it goes first at a boundary, and a reassembled frame waits
  // for at most that one frame.
  logic                 locked_q;
  logic                 lock_reasm_q;
  logic [1:0]           in_index_q;

  logic                 grant_reasm;
  logic                 select_valid;
  logic                 select_last;
  logic                 stage_free;
  logic                 take;

  assign grant_reasm  = locked_q ? lock_reasm_q : (reasm_valid & ~pass_valid);
  assign select_valid = grant_reasm ? reasm_valid : pass_valid;
  assign select_last  = grant_reasm ? reasm_last  : pass_last;
  assign pass_ready   = active & stage_free & ~grant_reasm;
  assign reasm_ready  = active & stage_free & grant_reasm;
  assign take         = select_valid & active & stage_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_q     <= 1'b0;
      lock_reasm_q <= 1'b0;
      in_index_q   <= '0;
    end else if (take) begin
      locked_q     <= ~select_last;
      lock_reasm_q <= grant_reasm;
      if (select_last) begin
        in_index_q <= '0;
      end else if (in_index_q != 2'd3) begin
        in_index_q <= in_index_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic                 stage_valid_q;
  logic [DATA_BITS-1:0] stage_data_q;
  logic                 stage_last_q;
  logic                 stage_reasm_q;
  logic [1:0]           stage_index_q;
  logic [LEN_BITS-1:0]  stage_length_q;
  logic                 stage_take;

  assign stage_free = ~stage_valid_q | stage_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else if (stage_free) begin
      stage_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_data_q   <= grant_reasm ? reasm_data : pass_data;
      stage_last_q   <= select_last;
      stage_reasm_q  <= grant_reasm & reasm_meta.frag;
      stage_index_q  <= in_index_q;
      stage_length_q <= grant_reasm ? reasm_meta.length : pass_meta.length;
    end
  end

  logic [7:0] stage_byte [KEEP_BITS];

  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      stage_byte[i] = stage_data_q[8*i +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Header checks
  // ---------------------------------------------------------------------------

  logic                 beat0;
  logic                 beat1;
  logic                 qos;
  logic                 control_ok;
  logic [3:0]           end_lane;
  logic [LEN_BITS-1:0]  out_length;
  logic                 snap_ok;
  logic                 verdict_ok;

  logic                 qos_q;
  logic                 control_ok_q;
  logic                 reasm_q;
  logic [LEN_BITS-1:0]  out_length_q;
  logic                 flush_needed_q;
  logic [KEEP_BITS-1:0] last_keep_q;
  logic [47:0]          source_q;
  logic [47:0]          destination_q;
  logic                 ok_q;

  assign beat0            = stage_take & (stage_index_q == 2'd0);
  assign beat1            = stage_take & (stage_index_q == 2'd1);
  assign qos              = stage_byte[0] == 8'h88;
  assign end_lane         = stage_length_q[3:0] - 4'd1;
  assign out_length       = stage_length_q - (qos ? 12'd20 : 12'd18);

  // a station data frame, with at least one payload byte after LLC/SNAP
  assign control_ok = ((stage_byte[0] == 8'h08) | qos)
                    & (stage_byte[1][1:0] == 2'b01)
                    & (stage_length_q >= (qos ? 12'd35 : 12'd33));

  assign snap_ok = qos_q
                 ? ({stage_byte[10], stage_byte[11], stage_byte[12], stage_byte[13], stage_byte[14], stage_byte[15]} == 48'hAAAA_0300_0000)
                 : ({stage_byte[8],  stage_byte[9],  stage_byte[10], stage_byte[11], stage_byte[12], stage_byte[13]} == 48'hAAAA_0300_0000);

  assign verdict_ok = control_ok_q & snap_ok & ~stage_last_q;

  always_ff @(posedge clk) begin
    if (beat0) begin
      qos_q          <= qos;
      control_ok_q   <= control_ok;
      reasm_q        <= stage_reasm_q;
      out_length_q   <= out_length;
      flush_needed_q <= end_lane >= (qos ? 4'd4 : 4'd2);
      last_keep_q    <= keep_of(out_length[3:0]);
      source_q       <= {stage_byte[10], stage_byte[11], stage_byte[12], stage_byte[13], stage_byte[14], stage_byte[15]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat1) begin
      destination_q <= {stage_byte[0], stage_byte[1], stage_byte[2], stage_byte[3], stage_byte[4], stage_byte[5]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ok_q <= 1'b0;
    end else if (beat0) begin
      ok_q <= 1'b0;
    end else if (beat1) begin
      ok_q <= verdict_ok;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift by 18 or 20 bytes and header insert
  // ---------------------------------------------------------------------------

  logic [111:0]         previous_q;
  logic [DATA_BITS-1:0] shifted;
  logic [DATA_BITS-1:0] flush_data;
  logic [DATA_BITS-1:0] emit_data;
  logic                 flush_pending_q;

  logic                 out_space;
  logic                 emit;
  logic                 emit_first;
  logic                 emit_last;
  logic                 flush_emit;
  logic                 out_push;

  logic [DATA_BITS-1:0] push_data;
  logic [KEEP_BITS-1:0] push_keep;
  logic                 push_last;
  logic [USER_BITS-1:0] push_user;

  assign emit       = stage_valid_q & stage_index_q[1] & ok_q;
  assign emit_first = stage_index_q == 2'd2;
  assign emit_last  = stage_last_q & ~flush_needed_q;
  assign stage_take = stage_valid_q & ~(emit & flush_pending_q) & (~(emit | flush_pending_q) | out_space);
  assign flush_emit = flush_pending_q & out_space;
  assign out_push   = flush_emit | (stage_take & emit);

  assign shifted    = qos_q ? {stage_data_q[31:0], previous_q[111:16]}
                            : {stage_data_q[15:0], previous_q};
  assign flush_data = qos_q ? {32'd0, previous_q[111:16]}
                            : {16'd0, previous_q};

  // DA in lanes 0..5 and SA in lanes 6..11 of the first beat; the EtherType
  // already lands in lanes 12..13 with the shift.
  always_comb begin
    emit_data = shifted;
    if (emit_first) begin
      for (int i = 0; i < 6; i++) begin
        emit_data[8*i +: 8]     = destination_q[8*(5-i) +: 8];
        emit_data[8*(6+i) +: 8] = source_q[8*(5-i) +: 8];
      end
    end
  end

  always_comb begin
    if (flush_emit) begin
      push_data = flush_data;
      push_keep = last_keep_q;
      push_last = 1'b1;
      push_user = '0;
    end else begin
      push_data = emit_data;
      push_keep = emit_last ? last_keep_q : '1;
      push_last = emit_last;
      push_user = '0;
      if (emit_first) begin
        push_user[LEN_BITS-1:0]   = out_length_q;
        push_user[USER_REASM_BIT] = reasm_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_take) begin
      previous_q <= stage_data_q[DATA_BITS-1:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending_q <= 1'b0;
    end else if (stage_take && emit && stage_last_q && flush_needed_q) begin
      flush_pending_q <= 1'b1;
    end else if (flush_emit) begin
      flush_pending_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register and skid register
  // ---------------------------------------------------------------------------

  logic                 main_valid_q;
  logic [DATA_BITS-1:0] main_data_q;
  logic [KEEP_BITS-1:0] main_keep_q;
  logic                 main_last_q;
  logic [USER_BITS-1:0] main_user_q;

  logic                 skid_valid_q;
  logic [DATA_BITS-1:0] skid_data_q;
  logic [KEEP_BITS-1:0] skid_keep_q;
  logic                 skid_last_q;
  logic [USER_BITS-1:0] skid_user_q;

  logic                 out_pop;
  logic                 main_load;
  logic                 skid_load;

  assign out_space = ~skid_valid_q;
  assign out_pop   = main_valid_q & decap_out_tready;
  assign main_load = (~main_valid_q | out_pop) & (skid_valid_q | out_push);
  assign skid_load = out_push & main_valid_q & ~out_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (~main_valid_q | out_pop) begin
        main_valid_q <= skid_valid_q | out_push;
      end
      if (skid_load) begin
        skid_valid_q <= 1'b1;
      end else if (out_pop) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_q <= skid_valid_q ? skid_data_q : push_data;
      main_keep_q <= skid_valid_q ? skid_keep_q : push_keep;
      main_user_q <= skid_valid_q ? skid_user_q : push_user;
    end
  end

  // tlast is a control output, so it is reset like tvalid
  always_ff @(posedge clk) begin
    if (rst) begin
      main_last_q <= 1'b0;
    end else if (main_load) begin
      main_last_q <= skid_valid_q ? skid_last_q : push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q <= push_data;
      skid_keep_q <= push_keep;
      skid_last_q <= push_last;
      skid_user_q <= push_user;
    end
  end

  // Route flag for whole frames
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open <= 1'b1;
    end else begin
      pass_open <= ~reasm_valid & ~(locked_q & lock_reasm_q) & ~skid_valid_q;
    end
  end

  assign decap_out_tvalid = main_valid_q;
  assign decap_out_tdata  = main_data_q;
  assign decap_out_tkeep  = main_keep_q;
  assign decap_out_tlast  = main_last_q;
  assign decap_out_tuser  = main_user_q;

  // ---------------------------------------------------------------------------
  // Events and wake
  // ---------------------------------------------------------------------------

  logic frames_out_q;
  logic convert_bad_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_out_q  <= 1'b0;
      convert_bad_q <= 1'b0;
    end else begin
      frames_out_q  <= out_pop & main_last_q;
      convert_bad_q <= (beat0 & stage_last_q) | (beat1 & ~verdict_ok);
    end
  end

  always_comb begin
    events                       = '0;
    events[EV_DECAP_FRAMES_OUT]  = frames_out_q;
    events[EV_DECAP_CONVERT_BAD] = convert_bad_q;
  end

  assign wake = pass_valid | reasm_valid | stage_valid_q | flush_pending_q
              | main_valid_q | skid_valid_q | frames_out_q | convert_bad_q;

  // Frame boundaries are tracked here, keep follows from the length, and
  // only the length and the fragment flag are used from the metadata.
  logic unused;
  assign unused = ^{pass_keep, pass_first, pass_meta, reasm_keep, reasm_first, reasm_meta};

endmodule
