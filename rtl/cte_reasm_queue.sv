// =============================================================================
// cte_reasm_queue.sv : descriptor sort and readout queue
// =============================================================================

module cte_reasm_queue
  import cte_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // Completed context, sampled on load
  input  logic                                 load,
  input  logic [2:0]                           load_count,
  input  logic [LEN_BITS-1:0]                  load_frame_length,
  input  logic [REASM_MAX_FRAGS-1:0][8:0]      load_start8,
  input  logic [REASM_MAX_FRAGS-1:0][11:0]     load_end,
  input  logic [REASM_MAX_FRAGS-1:0][6:0]      load_block,

  output logic                                 room,
  output logic                                 busy,

  // Stored whole frame, sampled on whole_load
  input  logic                                 whole_load,
  input  logic [LEN_BITS-1:0]                  whole_length,
  input  logic [6:0]                           whole_block,
  output logic                                 whole_room,

  // Queue head, fragments in offset order
  output logic                                 head_valid,
  output logic                                 head_whole,
  output logic [LEN_BITS-1:0]                  head_frame_length,
  output logic [1:0]                           head_last_index,
  output logic [REASM_MAX_FRAGS-1:0][9:0]      head_qwords,
  output logic [REASM_MAX_FRAGS-1:0][6:0]      head_block,
  input  logic                                 pop,

  input  logic                                 flush
);

  localparam int FRAGS       = REASM_MAX_FRAGS;
  localparam int DEPTH       = REASM_QUEUE_DEPTH;
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Sort stage 1: the context as it completed
  // ---------------------------------------------------------------------------

  logic                        sample_valid;
  logic [1:0]                  sample_last_index;
  logic [LEN_BITS-1:0]         sample_frame_length;
  logic [FRAGS-1:0][8:0]       sample_start8;
  logic [FRAGS-1:0][11:0]      sample_end;
  logic [FRAGS-1:0][6:0]       sample_block;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sample_last_index   <= 2'(load_count - 3'd1);
      sample_frame_length <= load_frame_length;
      sample_start8       <= load_start8;
      sample_end          <= load_end;
      sample_block        <= load_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Sort stage 2: ranks and lengths in 8-byte words
  // ---------------------------------------------------------------------------

  logic [FRAGS-1:0][1:0]  rank;
  logic [FRAGS-1:0][9:0]  qwords;

  // Fragment starts are multiples of 8, so the word count is the end rounded
  // up to a word less the start in words.
  always_comb begin
    for (int i = 0; i < FRAGS; i++) begin
      rank[i] = '0;
      for (int j = 0; j < FRAGS; j++) begin
        if (j != i && 2'(j) <= sample_last_index && sample_start8[j] < sample_start8[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
      qwords[i] = 10'((13'(sample_end[i]) + 13'd7) >> 3) - 10'(sample_start8[i]);
    end
  end

  logic                        sorted_valid;
  logic [1:0]                  sorted_last_index;
  logic [LEN_BITS-1:0]         sorted_frame_length;
  logic [FRAGS-1:0][1:0]       sorted_rank;
  logic [FRAGS-1:0][9:0]       sorted_qwords;
  logic [FRAGS-1:0][6:0]       sorted_block;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sorted_last_index   <= sample_last_index;
      sorted_frame_length <= sample_frame_length;
      sorted_rank         <= rank;
      sorted_qwords       <= qwords;
      sorted_block        <= sample_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Permute into offset order
  // ---------------------------------------------------------------------------

  logic [FRAGS-1:0][9:0]  ordered_qwords;
  logic [FRAGS-1:0][6:0]  ordered_block;

  always_comb begin
    for (int k = 0; k < FRAGS; k++) begin
      ordered_qwords[k] = '0;
      ordered_block[k]  = '0;
      for (int i = 0; i < FRAGS; i++) begin
        if (2'(i) <= sorted_last_index && sorted_rank[i] == 2'(k)) begin
          ordered_qwords[k] = ordered_qwords[k] | sorted_qwords[i];
          ordered_block[k]  = ordered_block[k] | sorted_block[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][LEN_BITS-1:0]         entry_frame_length;
  logic [DEPTH-1:0][1:0]                  entry_last_index;
  logic [DEPTH-1:0][FRAGS-1:0][9:0]       entry_qwords;
  logic [DEPTH-1:0][FRAGS-1:0][6:0]       entry_block;
  logic [INDEX_BITS-1:0]                  tail;
  logic [INDEX_BITS-1:0]                  head;
  logic [COUNT_BITS-1:0]                  count;
  logic                                   frame_pop;

  always_ff @(posedge clk) begin
    if (sorted_valid) begin
      entry_frame_length[tail] <= sorted_frame_length;
      entry_last_index[tail]   <= sorted_last_index;
      entry_qwords[tail]       <= ordered_qwords;
      entry_block[tail]        <= ordered_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tail  <= '0;
      head  <= '0;
      count <= '0;
    end else begin
      if (sorted_valid) begin
        tail <= (tail == INDEX_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (frame_pop) begin
        head <= (head == INDEX_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_BITS'(sorted_valid) - COUNT_BITS'(frame_pop);
    end
  end

  // Room for what the sort stages hold, a frame finishing, the next fragment
  // and one more, because the flag is a cycle late. The depth is the context
  // count plus these three, so fragments wait only while more frames are
  // queued than there are contexts.
  logic [COUNT_BITS:0] held;

  assign held = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(sample_valid) + (COUNT_BITS + 1)'(sorted_valid);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      room <= 1'b1;
    end else begin
      room <= held + (COUNT_BITS + 1)'(3) <= (COUNT_BITS + 1)'(DEPTH);
    end
  end
  assign busy = sample_valid || sorted_valid;

  // ---------------------------------------------------------------------------
  // Whole-frame queue
  // ---------------------------------------------------------------------------

  localparam int WHOLE_DEPTH      = WHOLE_QUEUE_DEPTH;
  localparam int WHOLE_INDEX_BITS = $clog2(WHOLE_DEPTH);
  localparam int WHOLE_COUNT_BITS = $clog2(WHOLE_DEPTH + 1);

  logic [WHOLE_DEPTH-1:0][LEN_BITS-1:0]   whole_entry_length;
  logic [WHOLE_DEPTH-1:0][6:0]            whole_entry_block;
  logic [WHOLE_INDEX_BITS-1:0]            whole_tail;
  logic [WHOLE_INDEX_BITS-1:0]            whole_head;
  logic [WHOLE_COUNT_BITS-1:0]            whole_count;
  logic                                   whole_pop;

  always_ff @(posedge clk) begin
    if (whole_load) begin
      whole_entry_length[whole_tail] <= whole_length;
      whole_entry_block[whole_tail]  <= whole_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      whole_tail  <= '0;
      whole_head  <= '0;
      whole_count <= '0;
    end else begin
      if (whole_load) begin
        whole_tail <= (whole_tail == WHOLE_INDEX_BITS'(WHOLE_DEPTH - 1)) ? '0 : whole_tail + 1'b1;
      end
      if (whole_pop) begin
        whole_head <= (whole_head == WHOLE_INDEX_BITS'(WHOLE_DEPTH - 1)) ? '0 : whole_head + 1'b1;
      end
      whole_count <= whole_count + WHOLE_COUNT_BITS'(whole_load) - WHOLE_COUNT_BITS'(whole_pop);
    end
  end

  // Room for a frame still being written and for the next one, with the flag
  // a cycle late. A frame is loaded in the cycle after its last beat, so at
  // most one has been taken and not yet loaded when the next one comes.
  logic [WHOLE_COUNT_BITS:0] whole_held;

  assign whole_held = (WHOLE_COUNT_BITS + 1)'(whole_count) + (WHOLE_COUNT_BITS + 1)'(whole_load);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      whole_room <= 1'b1;
    end else begin
      whole_room <= whole_held + (WHOLE_COUNT_BITS + 1)'(2) <= (WHOLE_COUNT_BITS + 1)'(WHOLE_DEPTH);
    end
  end

  // Neither queue is loaded when full, because both room flags count what
  // is on its way in.
  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!(sorted_valid && count == COUNT_BITS'(DEPTH)));
      assert (!(whole_load && whole_count == WHOLE_COUNT_BITS'(WHOLE_DEPTH)));
    end
  end

  // ---------------------------------------------------------------------------
  // Head: turns weighted by beats
  // ---------------------------------------------------------------------------

  // After a reassembled frame of n beats, whole frames may go until their
  // beats reach n, and the one that crosses n still goes. A turn of one frame
  // each lets short whole frames out slower than they arrive when one
  // follows every fragment. While the readout queue holds fragments back
  // (room 0), reassembled frames go first, because each one read frees an
  // entry for them.
  logic                   frame_ready;
  logic                   whole_ready;
  logic [8:0]             credit;
  logic [8:0]             frame_beats;
  logic [8:0]             whole_beats;
  logic [9:0]             whole_left;
  logic [LEN_BITS-1:0]    frame_length;
  logic [LEN_BITS-1:0]    whole_frame_length;
  logic [9:0]             whole_qwords;

  assign frame_ready = count != '0;
  assign whole_ready = whole_count != '0;
  assign head_valid  = frame_ready || whole_ready;
  assign head_whole  = whole_ready && (!frame_ready || (credit != '0 && room));
  assign frame_pop   = pop && !head_whole;
  assign whole_pop   = pop && head_whole;

  // Both heads are sized apart, so the choice only selects the result.
  assign frame_length = entry_frame_length[head];
  assign frame_beats  = 9'(frame_length[LEN_BITS-1:4]) + 9'(|frame_length[3:0]);
  assign whole_beats  = 9'(whole_frame_length[LEN_BITS-1:4]) + 9'(|whole_frame_length[3:0]);
  assign whole_left   = {1'b0, credit} - {1'b0, whole_beats};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      credit <= '0;
    end else if (frame_pop) begin
      credit <= frame_beats;
    end else if (whole_pop) begin
      credit <= whole_left[9] ? '0 : whole_left[8:0];
    end
  end

  assign whole_frame_length = whole_entry_length[whole_head];
  assign whole_qwords       = 10'((13'(whole_frame_length) + 13'd7) >> 3);

  // A whole frame is one piece from offset 0.
  always_comb begin
    if (head_whole) begin
      head_frame_length = whole_frame_length;
      head_last_index   = '0;
      head_qwords       = '0;
      head_block        = '0;
      head_qwords[0]    = whole_qwords;
      head_block[0]     = whole_entry_block[whole_head];
    end else begin
      head_frame_length = frame_length;
      head_last_index   = entry_last_index[head];
      head_qwords       = entry_qwords[head];
      head_block        = entry_block[head];
    end
  end

endmodule
