// =============================================================================
// cte_reasm.sv : fragment reassembly contexts, buffer and readout
// =============================================================================

module cte_reasm
  import cte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  active,
  output logic                  wake,
  output logic                  busy,

  // Only cfg.timeout and cfg.tick_div are used. The fragment length in
  // frag_meta gives the valid bytes, and the beat after frag_last is always
  // a first beat.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                  cfg,
  input  logic                  tick,

  // Fragments and stored whole frames (frag_meta.frag 0) from the decap ingress
  input  logic                  frag_valid,
  output logic                  frag_ready,
  input  logic [DATA_BITS-1:0]  frag_data,
  input  logic [KEEP_BITS-1:0]  frag_keep,
  input  logic                  frag_last,
  input  logic                  frag_first,
  input  decap_meta_t           frag_meta,
  /* verilator lint_on UNUSEDSIGNAL */

  // Reassembled frames to the decap convert
  output logic                  reasm_valid,
  input  logic                  reasm_ready,
  output logic [DATA_BITS-1:0]  reasm_data,
  output logic [KEEP_BITS-1:0]  reasm_keep,
  output logic                  reasm_last,
  output logic                  reasm_first,
  output decap_meta_t           reasm_meta,
  output logic                  reasm_soon,

  output logic [EVENTS-1:0]     events,

  // Route flags for whole frames, registered
  output logic                  whole_pending,
  output logic                  whole_room,
  output logic [7:0]            free_blocks,

  input  logic                  flush_request,
  output logic                  flush_done,

  input  bist_t                 bist,
  output logic [3:0]            bist_fail
);

  localparam int CTX        = REASM_CONTEXTS;
  localparam int CTX_BITS   = REASM_CTX_BITS;
  localparam int FRAGS      = REASM_MAX_FRAGS;
  localparam int LINE_SLOTS = 2;

  typedef enum logic [1:0] {
    CTX_FREE = 2'd0,
    CTX_OPEN = 2'd1,
    CTX_DONE = 2'd2
  } ctx_state_e;

  typedef enum logic [1:0] {
    WRITE_HOLD  = 2'd0,
    WRITE_STORE = 2'd1,
    WRITE_DROP  = 2'd2
  } write_mode_e;

  // ---------------------------------------------------------------------------
  // Context table
  // ---------------------------------------------------------------------------

  ctx_state_e [CTX-1:0]                  ctx_state;
  logic [CTX-1:0][31:0]                  ctx_ip;
  logic [CTX-1:0][15:0]                  ctx_port;
  logic [CTX-1:0][15:0]                  ctx_id;
  logic [CTX-1:0][15:0]                  ctx_timer;
  logic [CTX-1:0][2:0]                   ctx_count;
  logic [CTX-1:0]                        ctx_has_last;
  logic [CTX-1:0][LEN_BITS-1:0]          ctx_frame_length;
  logic [CTX-1:0][12:0]                  ctx_stored;
  logic [CTX-1:0][FRAGS-1:0][8:0]        ctx_start8;
  logic [CTX-1:0][FRAGS-1:0][11:0]       ctx_end;
  logic [CTX-1:0][FRAGS-1:0][6:0]        ctx_block;

  logic [CTX-1:0]                        ctx_open;
  logic [CTX-1:0]                        ctx_live;
  logic [CTX-1:0]                        ctx_expired;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      ctx_open[c] = ctx_state[c] == CTX_OPEN;
      ctx_live[c] = ctx_state[c] != CTX_FREE;
    end
  end

  // ---------------------------------------------------------------------------
  // Input acceptance
  // ---------------------------------------------------------------------------

  logic                   accept;
  logic                   first_beat;
  logic                   in_fragment;
  logic                   decide_busy;
  logic                   flushing;
  logic                   queue_room;
  logic                   queue_busy;
  logic                   first_room;
  logic                   whole_packet;
  logic                   head_valid;
  logic                   reading;
  logic                   finish_now;
  logic                   finish_frame;
  logic                   finish_whole;
  logic                   can_free;

  logic                   free_valid;
  logic [6:0]             free_block;
  logic                   free_refill;

  write_mode_e            write_mode;
  logic [CTX_BITS-1:0]    write_ctx;
  logic [CTX-1:0]         write_select;
  logic [6:0]             write_block;
  logic [2:0]             write_line;
  logic                   write_upper;
  logic                   write_need_block;
  logic                   write_no_block;
  logic                   write_ended;
  logic                   write_decided;
  logic                   write_complete;
  logic                   write_finished;
  logic                   write_whole;

  logic                   need_block;
  logic                   block_stall;
  logic                   block_short;

  // A block comes back from the readout or the refill, so wait for it. A
  // whole frame always waits, since it is routed here only with its blocks
  // free.
  assign whole_packet = in_fragment ? write_whole : !frag_meta.frag;
  assign can_free     = head_valid || reading || queue_busy || finish_now;
  assign need_block   = !in_fragment || (write_need_block && write_mode != WRITE_DROP);
  assign block_stall  = need_block && !free_valid && (free_refill || can_free || whole_packet);
  assign block_short  = need_block && !free_valid && !free_refill && !can_free && !whole_packet;
  assign first_room   = frag_meta.frag ? queue_room : whole_room;

  assign frag_ready = active && !flushing && !block_stall
                   && (in_fragment || (!decide_busy && first_room));
  assign accept     = frag_valid && frag_ready;
  assign first_beat = accept && !in_fragment;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_fragment <= 1'b0;
    end else if (accept) begin
      in_fragment <= !frag_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Release port
  // ---------------------------------------------------------------------------

  logic                   release_valid;
  logic                   release_free;
  logic [CTX_BITS-1:0]    release_ctx;
  logic                   write_release;
  logic                   decide_release;
  logic [CTX_BITS-1:0]    decide_release_ctx;
  logic                   timeout_fire;
  logic [CTX_BITS-1:0]    timeout_ctx;
  logic                   release_hits_writer;

  always_comb begin
    release_valid = 1'b1;
    release_free  = 1'b1;
    release_ctx   = timeout_ctx;
    if (write_release) begin
      release_ctx = write_ctx;
    end else if (decide_release) begin
      release_ctx = decide_release_ctx;
    end else if (finish_frame) begin
      release_free = 1'b0;
      release_ctx  = write_ctx;
    end else if (!timeout_fire) begin
      release_valid = 1'b0;
    end
  end

  assign release_hits_writer = release_valid && release_free && in_fragment && !write_whole
                            && write_mode == WRITE_STORE && release_ctx == write_ctx;

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  logic                   store_beat;
  logic                   take;
  logic [2:0]             beat_line;
  logic                   beat_upper;
  logic [6:0]             beat_block;
  logic                   write_valid;
  logic                   decide_apply;
  logic                   decide_store;
  logic                   decide_drop;
  logic                   decide_complete;
  logic [CTX_BITS-1:0]    decide_ctx;
  logic [CTX-1:0]         apply_select;

  assign beat_line  = in_fragment ? write_line : 3'd0;
  assign beat_upper = in_fragment && write_upper;

  always_comb begin
    take       = 1'b0;
    store_beat = 1'b0;
    if (accept) begin
      if (!in_fragment) begin
        take       = free_valid;
        store_beat = free_valid;
      end else if (write_mode != WRITE_DROP && !release_hits_writer) begin
        take       = write_need_block && free_valid;
        store_beat = !write_need_block || free_valid;
      end
    end
  end

  assign beat_block  = take ? free_block : write_block;
  assign write_valid = store_beat;

  // Mid-fragment shortage with nothing left to read frees the context.
  assign write_release = accept && in_fragment && block_short && write_mode == WRITE_STORE;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      write_mode       <= WRITE_DROP;
      write_need_block <= 1'b0;
      write_no_block   <= 1'b0;
      write_ended      <= 1'b0;
      write_decided    <= 1'b0;
      write_complete   <= 1'b0;
      write_finished   <= 1'b0;
      write_whole      <= 1'b0;
      write_line       <= '0;
      write_upper      <= 1'b0;
    end else begin
      if (accept) begin
        write_upper      <= !beat_upper;
        write_line       <= beat_upper ? beat_line + 3'd1 : beat_line;
        write_need_block <= beat_upper && beat_line == 3'd7;
        write_ended      <= frag_last;
      end
      // A whole frame needs no decision: it is stored and complete at once.
      if (first_beat) begin
        write_whole    <= !frag_meta.frag;
        write_finished <= 1'b0;
        if (frag_meta.frag) begin
          write_mode     <= free_valid ? WRITE_HOLD : WRITE_DROP;
          write_no_block <= !free_valid;
          write_decided  <= 1'b0;
          write_complete <= 1'b0;
        end else begin
          write_mode     <= WRITE_STORE;
          write_no_block <= 1'b0;
          write_decided  <= 1'b1;
          write_complete <= 1'b1;
        end
      end else begin
        if (write_release || release_hits_writer) begin
          write_mode <= WRITE_DROP;
        end
        if (decide_apply) begin
          write_decided  <= 1'b1;
          write_complete <= decide_complete;
          if (decide_store) begin
            write_mode <= WRITE_STORE;
          end else if (decide_drop) begin
            write_mode <= WRITE_DROP;
          end
        end
        if (finish_now) begin
          write_finished <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_block <= free_block;
    end
    if (decide_apply && decide_store) begin
      write_ctx    <= decide_ctx;
      write_select <= apply_select;
    end
  end

  assign finish_now = write_ended && write_decided && write_complete && !write_finished
                   && write_mode == WRITE_STORE;

  logic [LEN_BITS-1:0]    whole_length;
  logic [6:0]             whole_block;

  assign finish_frame = finish_now && !write_whole;
  assign finish_whole = finish_now && write_whole;

  always_ff @(posedge clk) begin
    if (first_beat && !frag_meta.frag) begin
      whole_length <= frag_meta.length;
      whole_block  <= free_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage 0: fragment header
  // ---------------------------------------------------------------------------

  logic                   stage0_valid;
  logic [31:0]            stage0_ip;
  logic [15:0]            stage0_port;
  logic [15:0]            stage0_id;
  logic [8:0]             stage0_start8;
  logic                   stage0_far;
  logic [LEN_BITS-1:0]    stage0_length;
  logic                   stage0_last;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= first_beat && frag_meta.frag;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat && frag_meta.frag) begin
      stage0_ip     <= frag_meta.src_ip;
      stage0_port   <= frag_meta.src_port;
      stage0_id     <= frag_meta.frag_id;
      stage0_start8 <= frag_meta.offset8[8:0];
      stage0_far    <= |frag_meta.offset8[12:9];
      stage0_length <= frag_meta.length;
      stage0_last   <= frag_meta.last_frag;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage 1: key match
  // ---------------------------------------------------------------------------

  logic [CTX-1:0]         key_hit;
  logic [12:0]            stage0_end;

  assign stage0_end = {1'b0, stage0_start8, 3'b000} + 13'(stage0_length);

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      key_hit[c] = ctx_open[c] && !ctx_expired[c]
                && ctx_ip[c] == stage0_ip && ctx_port[c] == stage0_port && ctx_id[c] == stage0_id;
    end
  end

  logic                   stage1_valid;
  logic [CTX-1:0]         stage1_hit;
  logic [31:0]            stage1_ip;
  logic [15:0]            stage1_port;
  logic [15:0]            stage1_id;
  logic [8:0]             stage1_start8;
  logic [12:0]            stage1_end;
  logic                   stage1_bad;
  logic [LEN_BITS-1:0]    stage1_length;
  logic                   stage1_last;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  // A frame ends at 4,095 bytes at most, so a fragment past that is bad.
  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage1_hit    <= key_hit;
      stage1_ip     <= stage0_ip;
      stage1_port   <= stage0_port;
      stage1_id     <= stage0_id;
      stage1_start8 <= stage0_start8;
      stage1_end    <= stage0_end;
      stage1_bad    <= stage0_far || stage0_end[12];
      stage1_length <= stage0_length;
      stage1_last   <= stage0_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Context read port
  // ---------------------------------------------------------------------------

  // Stage 1 and a finishing context never need the port in the same cycle,
  // because a fragment's first beat waits for the previous decision.
  logic [CTX-1:0]                 read_select;
  logic [2:0]                     read_count;
  logic                           read_has_last;
  logic [LEN_BITS-1:0]            read_frame_length;
  logic [12:0]                    read_stored;
  logic [FRAGS-1:0][8:0]          read_start8;
  logic [FRAGS-1:0][11:0]         read_end;
  logic [FRAGS-1:0][6:0]          read_block;

  always_comb begin
    read_select = stage1_valid ? stage1_hit : write_select;
    read_count        = '0;
    read_has_last     = 1'b0;
    read_frame_length = '0;
    read_stored       = '0;
    read_start8       = '0;
    read_end          = '0;
    read_block        = '0;
    for (int c = 0; c < CTX; c++) begin
      if (read_select[c]) begin
        read_count        = read_count | ctx_count[c];
        read_has_last     = read_has_last | ctx_has_last[c];
        read_frame_length = read_frame_length | ctx_frame_length[c];
        read_stored       = read_stored | ctx_stored[c];
        read_start8       = read_start8 | ctx_start8[c];
        read_end          = read_end | ctx_end[c];
        read_block        = read_block | ctx_block[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage 2: checks against the matched context
  // ---------------------------------------------------------------------------

  logic [FRAGS-1:0]       frag_stored;
  logic                   overlap;
  logic                   beyond_new_end;
  logic                   join_error;

  always_comb begin
    overlap        = 1'b0;
    beyond_new_end = 1'b0;
    for (int k = 0; k < FRAGS; k++) begin
      frag_stored[k] = 3'(k) < read_count;
      if (frag_stored[k]
          && {1'b0, stage1_start8, 3'b000} < {1'b0, read_end[k]}
          && {1'b0, read_start8[k], 3'b000} < stage1_end) begin
        overlap = 1'b1;
      end
      if (frag_stored[k] && {1'b0, read_end[k]} > stage1_end) begin
        beyond_new_end = 1'b1;
      end
    end
    join_error = overlap
              || read_count == 3'd4
              || (read_has_last && stage1_last)
              || (read_has_last && stage1_end > {1'b0, read_frame_length})
              || (stage1_last && beyond_new_end)
              || stage1_bad;
  end

  logic                   stage2_valid;
  logic [CTX-1:0]         stage2_hit;
  logic [31:0]            stage2_ip;
  logic [15:0]            stage2_port;
  logic [15:0]            stage2_id;
  logic [8:0]             stage2_start8;
  logic [11:0]            stage2_end;
  logic                   stage2_bad;
  logic [LEN_BITS-1:0]    stage2_length;
  logic                   stage2_last;
  logic                   stage2_join_error;
  logic [2:0]             stage2_count;
  logic                   stage2_has_last;
  logic [LEN_BITS-1:0]    stage2_frame_length;
  logic [12:0]            stage2_stored;
  logic                   stage2_fresh_complete;

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_hit            <= stage1_hit;
      stage2_ip             <= stage1_ip;
      stage2_port           <= stage1_port;
      stage2_id             <= stage1_id;
      stage2_start8         <= stage1_start8;
      stage2_end            <= stage1_end[11:0];
      stage2_bad            <= stage1_bad;
      stage2_length         <= stage1_length;
      stage2_last           <= stage1_last;
      stage2_join_error     <= join_error;
      stage2_count          <= read_count;
      stage2_has_last       <= read_has_last || stage1_last;
      stage2_frame_length   <= stage1_last ? stage1_end[11:0] : read_frame_length;
      stage2_stored         <= read_stored + 13'(stage1_length);
      stage2_fresh_complete <= stage1_last && stage1_start8 == 9'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage 3: action
  // ---------------------------------------------------------------------------

  logic [CTX-1:0]         free_ctx_select;
  logic                   free_ctx_valid;
  logic [CTX_BITS-1:0]    free_ctx;
  logic                   target_ok;
  logic [CTX_BITS-1:0]    target_ctx;
  logic                   join_complete;
  logic [1:0]             apply_slot;
  logic [2:0]             apply_count;
  logic                   apply_has_last;
  logic [12:0]            apply_stored;
  logic                   event_error;
  logic                   event_no_context;
  logic                   event_no_block_decide;

  // Where the matched context timed out since stage 1, the fragment is
  // handled as one without a match.
  assign target_ok = |(stage2_hit & ctx_open & ~ctx_expired);

  always_comb begin
    target_ctx = '0;
    for (int c = 0; c < CTX; c++) begin
      if (stage2_hit[c]) begin
        target_ctx = target_ctx | CTX_BITS'(c);
      end
    end
  end

  assign join_complete = stage2_has_last && stage2_stored == {1'b0, stage2_frame_length};

  always_comb begin
    decide_apply          = stage2_valid;
    decide_store          = 1'b0;
    decide_drop           = 1'b0;
    decide_complete       = 1'b0;
    decide_ctx            = target_ctx;
    decide_release        = 1'b0;
    decide_release_ctx    = target_ctx;
    event_error           = 1'b0;
    event_no_context      = 1'b0;
    event_no_block_decide = 1'b0;
    if (stage2_valid) begin
      if (target_ok) begin
        if (write_no_block) begin
          decide_release        = 1'b1;
          event_no_block_decide = 1'b1;
        end else if (stage2_join_error) begin
          decide_release = 1'b1;
          decide_drop    = 1'b1;
          event_error    = 1'b1;
        end else begin
          decide_store    = 1'b1;
          decide_complete = join_complete;
        end
      end else begin
        decide_ctx = free_ctx;
        if (write_no_block) begin
          event_no_block_decide = 1'b1;
        end else if (stage2_bad) begin
          decide_drop = 1'b1;
          event_error = 1'b1;
        end else if (free_ctx_valid) begin
          decide_store    = 1'b1;
          decide_complete = stage2_fresh_complete;
        end else begin
          decide_drop      = 1'b1;
          event_no_context = 1'b1;
        end
      end
    end
  end

  assign apply_select   = decide_store ? (CTX'(1) << decide_ctx) : '0;
  assign apply_slot     = target_ok ? stage2_count[1:0] : 2'd0;
  assign apply_count    = target_ok ? stage2_count + 3'd1 : 3'd1;
  assign apply_has_last = target_ok ? stage2_has_last : stage2_last;
  assign apply_stored   = target_ok ? stage2_stored : 13'(stage2_length);

  // ---------------------------------------------------------------------------
  // Free context search
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      free_ctx_select[c] = !ctx_live[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      free_ctx_valid <= 1'b0;
    end else begin
      free_ctx_valid <= |free_ctx_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = CTX - 1; c >= 0; c--) begin
      if (free_ctx_select[c]) begin
        free_ctx <= CTX_BITS'(c);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Timeouts
  // ---------------------------------------------------------------------------

  logic [CTX-1:0]         timeout_select;
  logic                   timeout_valid;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      timeout_select[c] = ctx_open[c] && ctx_expired[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flushing) begin
      timeout_valid <= 1'b0;
    end else begin
      timeout_valid <= |timeout_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = CTX - 1; c >= 0; c--) begin
      if (timeout_select[c]) begin
        timeout_ctx <= CTX_BITS'(c);
      end
    end
  end

  // The registered choice is checked again, because the context may have
  // been released in the cycle it was chosen.
  assign timeout_fire = timeout_valid && !flushing && timeout_select[timeout_ctx]
                     && !write_release && !decide_release && !finish_frame;

  // ---------------------------------------------------------------------------
  // Context updates
  // ---------------------------------------------------------------------------

  logic                   flush_start;
  logic [CTX_BITS-1:0]    flush_index;
  logic                   flush_last;
  logic                   flush_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_state <= '{default: CTX_FREE};
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (release_valid && release_ctx == CTX_BITS'(c)) begin
          ctx_state[c] <= CTX_FREE;
        end
        if (apply_select[c]) begin
          ctx_state[c] <= decide_complete ? CTX_DONE : CTX_OPEN;
        end
        if (flushing && flush_index == CTX_BITS'(c)) begin
          ctx_state[c] <= CTX_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (apply_select[c]) begin
        ctx_count[c]                  <= apply_count;
        ctx_has_last[c]               <= apply_has_last;
        ctx_frame_length[c]           <= stage2_frame_length;
        ctx_stored[c]                 <= apply_stored;
        ctx_start8[c][apply_slot]     <= stage2_start8;
        ctx_end[c][apply_slot]        <= stage2_end;
        ctx_block[c][apply_slot]      <= write_block;
      end
      if (apply_select[c] && !target_ok) begin
        ctx_ip[c]   <= stage2_ip;
        ctx_port[c] <= stage2_port;
        ctx_id[c]   <= stage2_id;
      end
    end
  end

  logic tick_seen;
  logic tick_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_seen <= 1'b0;
    end else begin
      tick_seen <= tick;
    end
  end

  assign tick_event = tick ^ tick_seen;

  // The expired flag is kept beside each timer, so the matches and the
  // decision see it without a 16-bit zero test.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (apply_select[c] && !target_ok) begin
        ctx_timer[c]   <= cfg.timeout;
        ctx_expired[c] <= 1'b0;
      end else if (tick_event && ctx_open[c] && !ctx_expired[c]) begin
        ctx_timer[c]   <= ctx_timer[c] - 16'd1;
        ctx_expired[c] <= ctx_timer[c] == 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  assign decide_busy = stage0_valid || stage1_valid || stage2_valid;

  logic readout_busy;

  assign flush_start = flush_request && !flushing && !flush_seen && !decide_busy && !in_fragment
                    && !finish_now && !queue_busy && !head_valid && !readout_busy && !whole_pending;
  assign flush_last  = flush_index == CTX_BITS'(CTX - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing    <= 1'b0;
      flush_index <= '0;
      flush_seen  <= 1'b0;
      flush_done  <= 1'b0;
    end else begin
      flush_done <= flushing && flush_last;
      if (flush_start) begin
        flushing    <= 1'b1;
        flush_index <= '0;
        flush_seen  <= 1'b1;
      end else if (flushing) begin
        flush_index <= flush_index + 1'b1;
        if (flush_last) begin
          flushing <= 1'b0;
        end
      end else if (!flush_request) begin
        flush_seen <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events                      <= '0;
      events[EV_REASM_DONE]       <= finish_frame;
      events[EV_REASM_TIMEOUT]    <= timeout_fire;
      events[EV_REASM_ERROR]      <= event_error;
      events[EV_REASM_NO_CONTEXT] <= event_no_context;
      events[EV_REASM_NO_BLOCK]   <= event_no_block_decide || write_release;
      events[EV_REASM_FLUSH]      <= flushing && ctx_live[flush_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Blocks
  // ---------------------------------------------------------------------------

  logic                   return_valid;
  logic [6:0]             return_block;
  logic [6:0]             link_block;
  logic [6:0]             link_next;
  logic                   blocks_busy;

  cte_reasm_blocks u_blocks (
    .clk           (clk),
    .rst           (rst),
    .free_valid    (free_valid),
    .free_block    (free_block),
    .free_refill   (free_refill),
    .take          (take),
    .take_bound    (in_fragment && write_mode == WRITE_STORE && !write_whole),
    .take_owner    (write_ctx),
    .take_link     (in_fragment),
    .take_previous (write_block),
    .bind_valid    (decide_store),
    .bind_block    (write_block),
    .bind_owner    (decide_ctx),
    .drop_valid    (decide_drop),
    .drop_block    (write_block),
    .return_valid  (return_valid),
    .return_block  (return_block),
    .release_valid (release_valid),
    .release_free  (release_free),
    .release_ctx   (release_ctx),
    .link_block    (link_block),
    .link_next     (link_next),
    .free_count    (free_blocks),
    .busy          (blocks_busy),
    .flush         (flushing && flush_last)
  );

  // ---------------------------------------------------------------------------
  // Readout queue
  // ---------------------------------------------------------------------------

  logic                           head_whole;
  logic [LEN_BITS-1:0]            head_frame_length;
  logic [1:0]                     head_last_index;
  logic [FRAGS-1:0][9:0]          head_qwords;
  logic [FRAGS-1:0][6:0]          head_block;
  logic                           pop;

  cte_reasm_queue u_queue (
    .clk               (clk),
    .rst               (rst),
    .load              (finish_frame),
    .load_count        (read_count),
    .load_frame_length (read_frame_length),
    .load_start8       (read_start8),
    .load_end          (read_end),
    .load_block        (read_block),
    .room              (queue_room),
    .busy              (queue_busy),
    .whole_load        (finish_whole),
    .whole_length      (whole_length),
    .whole_block       (whole_block),
    .whole_room        (whole_room),
    .head_valid        (head_valid),
    .head_whole        (head_whole),
    .head_frame_length (head_frame_length),
    .head_last_index   (head_last_index),
    .head_qwords       (head_qwords),
    .head_block        (head_block),
    .pop               (pop),
    .flush             (flushing)
  );

  // ---------------------------------------------------------------------------
  // Fragment buffer and readout
  // ---------------------------------------------------------------------------

  logic                           read_valid;
  logic [9:0]                     read_line;
  logic                           read_grant;
  logic                           line_valid;
  logic [2*DATA_BITS-1:0]         line_data;
  logic                           line_pop;
  logic                           buffer_busy;

  cte_frag_buffer #(
    .LINE_SLOTS (LINE_SLOTS)
  ) u_buffer (
    .clk         (clk),
    .rst         (rst),
    .write_valid (write_valid),
    .write_line  ({beat_block, beat_line}),
    .write_upper (beat_upper),
    .write_end   (beat_upper || frag_last),
    .write_data  (frag_data),
    .read_valid  (read_valid),
    .read_line   (read_line),
    .read_grant  (read_grant),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_pop    (line_pop),
    .busy        (buffer_busy),
    .bist        (bist),
    .bist_fail   (bist_fail)
  );

  cte_reasm_readout #(
    .LINE_SLOTS (LINE_SLOTS)
  ) u_readout (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_whole        (head_whole),
    .head_frame_length (head_frame_length),
    .head_last_index   (head_last_index),
    .head_qwords       (head_qwords),
    .head_block        (head_block),
    .pop               (pop),
    .link_block        (link_block),
    .link_next         (link_next),
    .return_valid      (return_valid),
    .return_block      (return_block),
    .read_valid        (read_valid),
    .read_line         (read_line),
    .read_grant        (read_grant),
    .line_valid        (line_valid),
    .line_data         (line_data),
    .line_pop          (line_pop),
    .reasm_valid       (reasm_valid),
    .reasm_ready       (reasm_ready),
    .reasm_data        (reasm_data),
    .reasm_keep        (reasm_keep),
    .reasm_last        (reasm_last),
    .reasm_first       (reasm_first),
    .reasm_meta        (reasm_meta),
    .reading           (reading),
    .busy              (readout_busy)
  );

  // ---------------------------------------------------------------------------
  // Exclusive users of the release and read ports, whole frames never short
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage1_valid && finish_frame));
      assert (!((in_fragment || frag_valid) && whole_packet && need_block && !free_valid && !free_refill));
      assert (!(write_release && (decide_release || finish_frame)));
      assert (!(decide_release && finish_frame));
      assert (!(in_fragment && write_need_block && write_mode == WRITE_HOLD));
    end
  end

  // ---------------------------------------------------------------------------
  // Stored whole frames not yet started on the output
  // ---------------------------------------------------------------------------

  localparam int PENDING_BITS = $clog2(WHOLE_QUEUE_DEPTH + 4);

  logic [PENDING_BITS-1:0] pending_count;
  logic                    whole_in;
  logic                    whole_out;

  assign whole_in  = first_beat && !frag_meta.frag;
  assign whole_out = reasm_valid && reasm_ready && reasm_first && !reasm_meta.frag;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + PENDING_BITS'(whole_in) - PENDING_BITS'(whole_out);
    end
  end

  assign whole_pending = pending_count != '0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(whole_out && pending_count == '0));
    end
  end

  // ---------------------------------------------------------------------------
  // Wake
  // ---------------------------------------------------------------------------

  // A context waiting for fragments, or a fragment waiting for its next
  // beat, needs the clock only for a tick or a beat, so the unit sleeps in
  // between. finish_now covers the edge that completes a fragment.
  assign busy = frag_valid || flush_request || bist.sel || (|timeout_select)
             || finish_now || decide_busy || queue_busy || head_valid || readout_busy
             || buffer_busy || blocks_busy || flushing || flush_done || (|events);

  // The gate opens two edges after the wake that asks for it, so a tick
  // level that toggles every cycle would be read only at every other edge
  // and lose its ticks in pairs. At TICK_DIV 1 the unit therefore stays
  // awake while a context is open. A write of 1 reaches the register at
  // least one cycle before the period in progress ends, which is early enough.
  logic tick_every_cycle;

  assign tick_every_cycle = cfg.tick_div == 16'd1;

  assign wake = busy || ((tick_event || tick_every_cycle) && |ctx_open);

  // The readout announces its beats to the conversion a cycle ahead.
  assign reasm_soon = readout_busy;

endmodule
