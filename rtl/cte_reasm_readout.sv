// =============================================================================
// cte_reasm_readout.sv : frame readout, word packing and output stage
// =============================================================================

module cte_reasm_readout
  import cte_pkg::*;
#(
  parameter int LINE_SLOTS = 2
) (
  input  logic                              clk,
  input  logic                              rst,

  // Queue head
  input  logic                              head_valid,
  input  logic                              head_whole,
  input  logic [LEN_BITS-1:0]               head_frame_length,
  input  logic [1:0]                        head_last_index,
  input  logic [REASM_MAX_FRAGS-1:0][9:0]   head_qwords,
  input  logic [REASM_MAX_FRAGS-1:0][6:0]   head_block,
  output logic                              pop,

  // Block links and returns
  output logic [6:0]                        link_block,
  input  logic [6:0]                        link_next,
  output logic                              return_valid,
  output logic [6:0]                        return_block,

  // Fragment buffer
  output logic                              read_valid,
  output logic [9:0]                        read_line,
  input  logic                              read_grant,
  input  logic                              line_valid,
  input  logic [2*DATA_BITS-1:0]            line_data,
  output logic                              line_pop,

  // Reassembled frames
  output logic                              reasm_valid,
  input  logic                              reasm_ready,
  output logic [DATA_BITS-1:0]              reasm_data,
  output logic [KEEP_BITS-1:0]              reasm_keep,
  output logic                              reasm_last,
  output logic                              reasm_first,
  output decap_meta_t                       reasm_meta,

  output logic                              reading,
  output logic                              busy
);

  localparam int FRAGS     = REASM_MAX_FRAGS;
  localparam int SLOT_BITS = (LINE_SLOTS > 1) ? $clog2(LINE_SLOTS) : 1;
  localparam int TAG_COUNT_BITS = $clog2(LINE_SLOTS + 1);

  // ---------------------------------------------------------------------------
  // Line reader
  // ---------------------------------------------------------------------------

  logic [FRAGS-1:0][9:0]   frag_qwords;
  logic [FRAGS-1:0][6:0]   frag_block;
  logic [1:0]              frags_left;
  logic [LEN_BITS-1:0]     frame_length;
  logic                    frame_whole;
  logic [9:0]              qwords_left;
  logic [2:0]              line;
  logic [6:0]              block;
  logic [6:0]              next_block;
  logic                    first_line;

  logic                    frag_end_line;
  logic                    frame_end_line;
  logic [2:0]              line_qwords;

  assign pop            = head_valid && !reading;
  assign frag_end_line  = qwords_left <= 10'd4;
  assign frame_end_line = frag_end_line && frags_left == 2'd0;
  assign line_qwords    = frag_end_line ? qwords_left[2:0] : 3'd4;

  assign read_valid = reading;
  assign read_line  = {block, line};
  assign link_block = block;

  assign return_valid = read_grant && (frag_end_line || line == 3'd7);
  assign return_block = block;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (pop) begin
      reading <= 1'b1;
    end else if (read_grant && frame_end_line) begin
      reading <= 1'b0;
    end
  end

  // The link of a block is final before its frame is popped, so it is
  // read once, in the cycle after each load of block, even of the same value.
  logic                    block_moved_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_moved_q <= 1'b0;
    end else begin
      block_moved_q <= pop || (read_grant && (frag_end_line || line == 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (block_moved_q) begin
      next_block <= link_next;
    end
  end

  // Fragments shift down as they finish, so slot 0 is always the next one.
  always_ff @(posedge clk) begin
    if (pop) begin
      frag_qwords  <= head_qwords;
      frag_block   <= head_block;
      frags_left   <= head_last_index;
      frame_length <= head_frame_length;
      frame_whole  <= head_whole;
      qwords_left  <= head_qwords[0];
      block        <= head_block[0];
      line         <= '0;
      first_line   <= 1'b1;
    end else if (read_grant) begin
      first_line <= 1'b0;
      if (frag_end_line) begin
        for (int k = 0; k < FRAGS - 1; k++) begin
          frag_qwords[k] <= frag_qwords[k+1];
          frag_block[k]  <= frag_block[k+1];
        end
        frags_left  <= frags_left - 2'd1;
        qwords_left <= frag_qwords[1];
        block       <= frag_block[1];
        line        <= '0;
      end else begin
        qwords_left <= qwords_left - 10'd4;
        line        <= line + 3'd1;
        if (line == 3'd7) begin
          block <= next_block;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line tags, in step with the buffer's read slots
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                 first;
    logic                 last;
    logic                 two_beats;
    logic                 odd;
    logic                 whole;
    logic [LEN_BITS-1:0]  frame_length;
  } line_tag_t;

  line_tag_t [LINE_SLOTS-1:0] tag_entry;
  line_tag_t                  tag_in;
  line_tag_t                  tag;
  logic [SLOT_BITS-1:0]       tag_write;
  logic [SLOT_BITS-1:0]       tag_read;
  logic [TAG_COUNT_BITS-1:0]  tag_count;

  assign tag_in.first        = first_line;
  assign tag_in.last         = frame_end_line;
  assign tag_in.two_beats    = line_qwords > 3'd2;
  assign tag_in.odd          = line_qwords[0];
  assign tag_in.whole        = frame_whole;
  assign tag_in.frame_length = frame_length;

  always_ff @(posedge clk) begin
    if (read_grant) begin
      tag_entry[tag_write] <= tag_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (read_grant) begin
        tag_write <= (tag_write == SLOT_BITS'(LINE_SLOTS - 1)) ? '0 : tag_write + 1'b1;
      end
      if (line_pop) begin
        tag_read <= (tag_read == SLOT_BITS'(LINE_SLOTS - 1)) ? '0 : tag_read + 1'b1;
      end
      tag_count <= tag_count + TAG_COUNT_BITS'(read_grant) - TAG_COUNT_BITS'(line_pop);
    end
  end

  assign tag = tag_entry[tag_read];

  // ---------------------------------------------------------------------------
  // Word packer
  // ---------------------------------------------------------------------------

  // Every fragment but the last in offset order is a whole number of 8-byte
  // words, so joining fragments needs only a one-word carry.
  logic                  beat_index;
  logic                  carry_valid;
  logic [63:0]           carry;
  logic                  carry_flush;
  logic                  first_pending;
  logic [LEN_BITS-1:0]   out_length;
  logic                  out_whole;

  logic [DATA_BITS-1:0]  beat;
  logic                  beat_line_end;
  logic                  beat_single;
  logic                  beat_frame_end;
  logic                  beat_frame_start;
  logic                  out_free;
  logic                  consume;
  logic                  emit;
  logic [DATA_BITS-1:0]  emit_data;
  logic                  emit_last;
  logic                  emit_first;
  logic [LEN_BITS-1:0]   emit_length;
  logic                  emit_whole;
  logic [KEEP_BITS-1:0]  final_keep;

  assign beat             = beat_index ? line_data[2*DATA_BITS-1:DATA_BITS] : line_data[DATA_BITS-1:0];
  assign beat_line_end    = beat_index || !tag.two_beats;
  assign beat_single      = beat_line_end && tag.odd;
  assign beat_frame_end   = beat_line_end && tag.last;
  assign beat_frame_start = !beat_index && tag.first;

  assign out_free = !reasm_valid || reasm_ready;
  assign consume  = line_valid && out_free && !carry_flush;
  assign line_pop = consume && beat_line_end;

  always_comb begin
    emit        = 1'b0;
    emit_data   = beat;
    emit_last   = beat_frame_end;
    emit_first  = first_pending || beat_frame_start;
    emit_length = beat_frame_start ? tag.frame_length : out_length;
    emit_whole  = beat_frame_start ? tag.whole : out_whole;
    if (carry_flush) begin
      emit        = out_free;
      emit_data   = {64'd0, carry};
      emit_last   = 1'b1;
      emit_first  = 1'b0;
      emit_length = out_length;
      emit_whole  = out_whole;
    end else if (consume) begin
      if (carry_valid) begin
        emit      = 1'b1;
        emit_data = {beat[63:0], carry};
        emit_last = beat_frame_end && beat_single;
      end else if (!beat_single) begin
        emit = 1'b1;
      end else if (beat_frame_end) begin
        emit      = 1'b1;
        emit_data = {64'd0, beat[63:0]};
      end
    end
  end

  always_comb begin
    final_keep = '1;
    if (emit_length[3:0] != 4'd0) begin
      final_keep = KEEP_BITS'((17'd1 << emit_length[3:0]) - 17'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index    <= 1'b0;
      carry_valid   <= 1'b0;
      carry_flush   <= 1'b0;
      first_pending <= 1'b0;
    end else if (carry_flush) begin
      if (out_free) begin
        carry_flush <= 1'b0;
        carry_valid <= 1'b0;
      end
    end else if (consume) begin
      beat_index    <= !beat_line_end;
      first_pending <= emit ? 1'b0 : emit_first;
      if (carry_valid) begin
        carry_valid <= !beat_single;
        carry_flush <= !beat_single && beat_frame_end;
      end else begin
        carry_valid <= beat_single && !beat_frame_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      carry <= carry_valid ? beat[127:64] : beat[63:0];
      if (beat_frame_start) begin
        out_length <= tag.frame_length;
        out_whole  <= tag.whole;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      reasm_valid <= 1'b0;
    end else if (emit) begin
      reasm_valid <= 1'b1;
    end else if (reasm_ready) begin
      reasm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      reasm_data  <= emit_data;
      reasm_last  <= emit_last;
      reasm_first <= emit_first;
      reasm_keep  <= emit_last ? final_keep : '1;
      if (emit_first) begin
        reasm_meta        <= '0;
        reasm_meta.frag   <= !emit_whole;
        reasm_meta.length <= emit_length;
      end
    end
  end

  assign busy = reading || (tag_count != '0) || reasm_valid || carry_valid || carry_flush;

endmodule
