// =============================================================================
// cte_decap_ingress.sv : decap input, outer header checks, payload realign
// =============================================================================

module cte_decap_ingress
  import cte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 active,
  output logic                 wake,
  input  cfg_t                 cfg,
  input  logic                 drain,
  output logic                 closed,

  // decap_in port
  input  logic [DATA_BITS-1:0] decap_in_tdata,
  input  logic [KEEP_BITS-1:0] decap_in_tkeep,
  input  logic                 decap_in_tlast,
  input  logic [USER_BITS-1:0] decap_in_tuser,
  input  logic                 decap_in_tvalid,
  output logic                 decap_in_tready,

  // whole frames to cte_decap_convert
  output logic                 pass_valid,
  input  logic                 pass_ready,
  output logic [DATA_BITS-1:0] pass_data,
  output logic [KEEP_BITS-1:0] pass_keep,
  output logic                 pass_last,
  output logic                 pass_first,
  output decap_meta_t          pass_meta,

  // fragments to cte_reasm
  output logic                 frag_valid,
  input  logic                 frag_ready,
  output logic [DATA_BITS-1:0] frag_data,
  output logic [KEEP_BITS-1:0] frag_keep,
  output logic                 frag_last,
  output logic                 frag_first,
  output decap_meta_t          frag_meta,

  // Beats due on the outputs next, for the consumers' enables
  output logic                 frag_soon,
  output logic                 pass_soon,

  // Route flags for whole frames, each registered in its unit
  input  logic                 pass_open,
  input  logic                 whole_pending,
  input  logic                 whole_room,
  input  logic [7:0]           free_blocks,

  output logic [EVENTS-1:0]    events
);

  // ---------------------------------------------------------------------------
  // Sizes and descriptor
  // ---------------------------------------------------------------------------

  localparam int DEPTH      = 8;
  localparam int PTR_BITS   = 3;
  localparam int QUEUE      = 4;
  localparam int QPTR_BITS  = 2;
  localparam int BEAT_BYTES = KEEP_BITS;

  typedef struct packed {
    logic        drop;
    logic [3:0]  first_beat;
    logic [3:0]  shift;
    logic [7:0]  end_beat;
    logic        flush;
    decap_meta_t meta;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Carry-save add modulo 0xFFFF: the carry out of bit 15 wraps to bit 0.
  function automatic logic [31:0] csa(input logic [15:0] a,
                                      input logic [15:0] b,
                                      input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] majority;
    sum      = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {sum, majority[14:0], majority[15]};
  endfunction

  // bytes 0..n-1 set, n = 1..16 coded as n[3:0] with 0 meaning 16
  function automatic logic [KEEP_BITS-1:0] keep_of(input logic [3:0] count);
    logic [KEEP_BITS-1:0] keep;
    for (int i = 0; i < KEEP_BITS; i++) begin
      keep[i] = (count == 4'd0) || (i < int'(count));
    end
    return keep;
  endfunction

  // ---------------------------------------------------------------------------
  // Port acceptance
  // ---------------------------------------------------------------------------

  logic                 ready_q;
  logic                 in_frame_q;
  logic [2:0]           in_index_q;
  logic [PTR_BITS:0]    fifo_count_q;
  logic [PTR_BITS-1:0]  write_ptr_q;
  logic [PTR_BITS-1:0]  read_ptr_q;
  logic [2:0]           outstanding_q;

  logic                 open;
  logic                 push;
  logic                 push_first;
  logic                 pop;
  logic                 descriptor_pop;
  logic [PTR_BITS:0]    fifo_count_next;
  logic [2:0]           outstanding_next;
  logic                 in_frame_next;

  assign open            = cfg.decap_en & ~drain;
  assign decap_in_tready = ready_q & active;
  assign push            = decap_in_tvalid & decap_in_tready;
  assign push_first      = push & ~in_frame_q;

  assign fifo_count_next  = fifo_count_q + {{PTR_BITS{1'b0}}, push} - {{PTR_BITS{1'b0}}, pop};
  assign outstanding_next = outstanding_q + {2'b00, push_first} - {2'b00, descriptor_pop};
  assign in_frame_next    = push ? ~decap_in_tlast : in_frame_q;

  // A packet starts only with a free descriptor slot, so the parse never stalls.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      in_frame_q    <= 1'b0;
      in_index_q    <= '0;
      fifo_count_q  <= '0;
      write_ptr_q   <= '0;
      outstanding_q <= '0;
    end else begin
      ready_q       <= (fifo_count_next < (PTR_BITS+1)'(DEPTH))
                     & (in_frame_next | (open & (outstanding_next < 3'(QUEUE))));
      in_frame_q    <= in_frame_next;
      fifo_count_q  <= fifo_count_next;
      outstanding_q <= outstanding_next;
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
        if (decap_in_tlast) begin
          in_index_q <= '0;
        end else if (in_index_q != 3'd7) begin
          in_index_q <= in_index_q + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------

  logic [DATA_BITS:0] fifo_q [DEPTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_ptr_q == PTR_BITS'(i))) begin
        fifo_q[i] <= {decap_in_tlast, decap_in_tdata};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scan register
  // ---------------------------------------------------------------------------

  logic                 scan_valid_q;
  logic [DATA_BITS-1:0] scan_data_q;
  logic                 scan_last_q;
  logic                 scan_first_q;
  logic [2:0]           scan_index_q;
  logic [LEN_BITS-1:0]  scan_length_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid_q <= 1'b0;
    end else begin
      scan_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      scan_data_q   <= decap_in_tdata;
      scan_last_q   <= decap_in_tlast;
      scan_first_q  <= ~in_frame_q;
      scan_index_q  <= in_index_q;
      scan_length_q <= decap_in_tuser[LEN_BITS-1:0];
    end
  end

  logic [7:0] scan_byte [BEAT_BYTES];

  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      scan_byte[i] = scan_data_q[8*i +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Fixed-position fields of beats 0 and 1
  // ---------------------------------------------------------------------------

  logic                scan_beat0;
  logic                scan_beat1;
  logic [3:0]          ihl;
  logic [3:0]          ihl_clamped;
  logic [3:0]          ihl_extra;

  logic [LEN_BITS-1:0] frame_length_q;
  logic                ether_ok_q;
  logic                version_ok_q;
  logic [3:0]          ihl_q;
  logic [2:0]          extract_beat_q;
  logic [1:0]          extract_lane_q;
  logic [15:0]         total_length_q;
  logic                fragment_ok_q;
  logic                protocol_ok_q;
  logic [31:0]         source_ip_q;

  assign scan_beat0  = scan_valid_q & (scan_index_q == 3'd0);
  assign scan_beat1  = scan_valid_q & (scan_index_q == 3'd1);
  assign ihl         = scan_byte[14][3:0];
  assign ihl_clamped = (ihl < 4'd5) ? 4'd5 : ihl;
  assign ihl_extra   = ihl_clamped - 4'd5;

  // UDP starts at 14 + 4*IHL, so its 16 bytes with the CAPWAP fixed header
  // end in beat 3 + (IHL-5)/4 and start at lane 2 + 4*((IHL-5) mod 4).
  always_ff @(posedge clk) begin
    if (scan_beat0) begin
      frame_length_q <= scan_length_q;
      ether_ok_q     <= (scan_byte[12] == ETHERTYPE_IPV4[15:8]) && (scan_byte[13] == ETHERTYPE_IPV4[7:0]);
      version_ok_q   <= (scan_byte[14][7:4] == 4'd4) && (ihl >= 4'd5);
      ihl_q          <= ihl;
      extract_beat_q <= 3'd3 + {1'b0, ihl_extra[3:2]};
      extract_lane_q <= ihl_extra[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_beat1) begin
      total_length_q <= {scan_byte[0], scan_byte[1]};
      fragment_ok_q  <= ~scan_byte[4][5] && (scan_byte[4][4:0] == 5'd0) && (scan_byte[5] == 8'd0);
      protocol_ok_q  <= scan_byte[7] == IP_PROTO_UDP;
      source_ip_q    <= {scan_byte[10], scan_byte[11], scan_byte[12], scan_byte[13]};
    end
  end

  // ---------------------------------------------------------------------------
  // IPv4 header checksum
  // ---------------------------------------------------------------------------

  logic [4:0]  words_left_q;
  logic [7:0]  word_mask;
  logic [15:0] word [8];
  logic [31:0] level1a;
  logic [31:0] level1b;
  logic [31:0] level2a;
  logic [31:0] level2b;
  logic [31:0] level3;
  logic [31:0] level4;

  logic        sum_valid_q;
  logic        sum_first_q;
  logic [15:0] sum_s_q;
  logic [15:0] sum_c_q;
  logic [15:0] acc_s_q;
  logic [15:0] acc_c_q;
  logic [31:0] acc_partial;
  logic [31:0] acc_next;

  // Header words counted from beat 1: word i of beat k is in when 8k+i < 7+2*IHL.
  always_ff @(posedge clk) begin
    if (scan_valid_q && (scan_index_q <= 3'd4)) begin
      if (scan_index_q == 3'd0) begin
        words_left_q <= {ihl, 1'b0} - 5'd1;
      end else if (words_left_q > 5'd8) begin
        words_left_q <= words_left_q - 5'd8;
      end else begin
        words_left_q <= '0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (scan_index_q == 3'd0) begin
        word_mask[i] = (i == 7);
      end else begin
        word_mask[i] = 5'(i) < words_left_q;
      end
      word[i] = word_mask[i] ? {scan_byte[2*i], scan_byte[2*i+1]} : 16'd0;
    end
  end

  assign level1a = csa(word[0], word[1], word[2]);
  assign level1b = csa(word[3], word[4], word[5]);
  assign level2a = csa(level1a[31:16], level1a[15:0], level1b[31:16]);
  assign level2b = csa(level1b[15:0], word[6], word[7]);
  assign level3  = csa(level2a[31:16], level2a[15:0], level2b[31:16]);
  assign level4  = csa(level3[31:16], level3[15:0], level2b[15:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= scan_valid_q & (scan_index_q <= 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid_q && (scan_index_q <= 3'd4)) begin
      sum_first_q <= scan_index_q == 3'd0;
      sum_s_q     <= level4[31:16];
      sum_c_q     <= level4[15:0];
    end
  end

  assign acc_partial = csa(acc_s_q, acc_c_q, sum_s_q);
  assign acc_next    = csa(acc_partial[31:16], acc_partial[15:0], sum_c_q);

  always_ff @(posedge clk) begin
    if (sum_valid_q) begin
      if (sum_first_q) begin
        acc_s_q <= sum_s_q;
        acc_c_q <= sum_c_q;
      end else begin
        acc_s_q <= acc_next[31:16];
        acc_c_q <= acc_next[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // UDP and CAPWAP extraction
  // ---------------------------------------------------------------------------

  logic [111:0]         previous_data_q;
  logic                 parsed_q;
  logic                 parse_end;
  logic                 at_extract;
  logic [223:0]         window;
  logic [DATA_BITS-1:0] header;

  assign at_extract = ~scan_first_q & (scan_index_q == extract_beat_q);
  assign parse_end  = scan_valid_q & (scan_first_q | ~parsed_q) & (scan_last_q | at_extract);
  assign window     = {scan_data_q[111:0], previous_data_q};

  // window byte 0 is lane 2 of the beat before
  always_comb begin
    case (extract_lane_q)
      2'd0:    header = window[0  +: DATA_BITS];
      2'd1:    header = window[32 +: DATA_BITS];
      2'd2:    header = window[64 +: DATA_BITS];
      default: header = window[96 +: DATA_BITS];
    endcase
  end

  always_ff @(posedge clk) begin
    if (scan_valid_q && (scan_index_q <= 3'd4)) begin
      previous_data_q <= scan_data_q[DATA_BITS-1:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parsed_q <= 1'b0;
    end else if (scan_valid_q) begin
      parsed_q <= parse_end | (~scan_first_q & parsed_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Check stage 1
  // ---------------------------------------------------------------------------

  logic        check1_valid_q;
  logic        check1_runt_q;
  logic [15:0] udp_source_q;
  logic [15:0] udp_destination_q;
  logic [7:0]  preamble_q;
  logic [23:0] capwap_word_q;
  logic [15:0] fragment_id_q;
  logic [15:0] fragment_offset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check1_valid_q <= 1'b0;
    end else begin
      check1_valid_q <= parse_end;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_end) begin
      check1_runt_q     <= ~at_extract;
      udp_source_q      <= {header[7:0],     header[15:8]};
      udp_destination_q <= {header[23:16],   header[31:24]};
      preamble_q        <= header[71:64];
      capwap_word_q     <= {header[79:72],   header[87:80],   header[95:88]};
      fragment_id_q     <= {header[103:96],  header[111:104]};
      fragment_offset_q <= {header[119:112], header[127:120]};
    end
  end

  logic [4:0]  hlen;
  logic [4:0]  wbid;
  logic        fixed_ok;
  logic [7:0]  header_bytes;
  logic [7:0]  payload_start;
  logic [16:0] payload_length;
  logic [16:0] length_room;
  logic [11:0] end_minus_one;
  logic [16:0] checksum_sum;

  assign hlen          = capwap_word_q[23:19];
  assign wbid          = capwap_word_q[13:9];
  assign header_bytes  = {{2'b00, ihl_q} + {1'b0, hlen}, 2'b00} + 8'd8;
  assign payload_start = header_bytes + 8'd14;
  assign payload_length = {1'b0, total_length_q} - {9'd0, header_bytes};
  assign length_room   = {5'd0, frame_length_q} - 17'd14 - {1'b0, total_length_q};
  assign end_minus_one = total_length_q[11:0] + 12'd13;
  assign checksum_sum  = {1'b0, acc_s_q} + {1'b0, acc_c_q};

  assign fixed_ok = ether_ok_q & version_ok_q & protocol_ok_q & fragment_ok_q & ~check1_runt_q
                  & (udp_destination_q == cfg.udp_port)
                  & (preamble_q == 8'd0)
                  & (hlen >= CAPWAP_HLEN)
                  & (wbid == CAPWAP_WBID)
                  & capwap_word_q[8];

  // ---------------------------------------------------------------------------
  // Check stage 2 and descriptor
  // ---------------------------------------------------------------------------

  logic        check2_valid_q;
  logic        check2_fixed_ok_q;
  logic [16:0] check2_payload_q;
  logic        check2_room_ok_q;
  logic [7:0]  check2_start_q;
  logic [11:0] check2_end_q;
  logic [16:0] check2_checksum_q;
  logic        check2_frag_q;
  logic        check2_last_frag_q;
  logic [12:0] check2_offset8_q;
  logic [15:0] check2_fragment_id_q;
  logic [15:0] check2_source_port_q;
  logic [31:0] check2_source_ip_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check2_valid_q <= 1'b0;
    end else begin
      check2_valid_q <= check1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check1_valid_q) begin
      check2_fixed_ok_q    <= fixed_ok;
      check2_payload_q     <= payload_length;
      check2_room_ok_q     <= ~length_room[16] & (total_length_q[15:12] == 4'd0);
      check2_start_q       <= payload_start;
      check2_end_q         <= end_minus_one;
      check2_checksum_q    <= checksum_sum;
      check2_frag_q        <= capwap_word_q[7];
      check2_last_frag_q   <= capwap_word_q[6];
      check2_offset8_q     <= fragment_offset_q[15:3];
      check2_fragment_id_q <= fragment_id_q;
      check2_source_port_q <= udp_source_q;
      check2_source_ip_q   <= source_ip_q;
    end
  end

  // The folded sum of a good header is 0xFFFF; the two-row form may also read
  // 0x0000 or 0xFFFE plus carry for the same residue.
  logic        checksum_ok;
  logic        descriptor_drop;
  descriptor_t descriptor_in;

  assign checksum_ok = (~check2_checksum_q[16] & ((check2_checksum_q[15:0] == 16'hFFFF) | (check2_checksum_q[15:0] == 16'h0000)))
                     | ( check2_checksum_q[16] &  (check2_checksum_q[15:0] == 16'hFFFE));

  assign descriptor_drop = ~(check2_fixed_ok_q & check2_room_ok_q & checksum_ok
                             & ~check2_payload_q[16] & (check2_payload_q[15:0] != 16'd0));

  always_comb begin
    descriptor_in.drop           = descriptor_drop;
    descriptor_in.first_beat     = check2_start_q[7:4];
    descriptor_in.shift          = check2_start_q[3:0];
    descriptor_in.end_beat       = check2_end_q[11:4];
    descriptor_in.flush          = check2_end_q[3:0] >= check2_start_q[3:0];
    descriptor_in.meta.frag      = check2_frag_q;
    descriptor_in.meta.last_frag = check2_last_frag_q;
    descriptor_in.meta.offset8   = check2_offset8_q;
    descriptor_in.meta.frag_id   = check2_fragment_id_q;
    descriptor_in.meta.src_port  = check2_source_port_q;
    descriptor_in.meta.src_ip    = check2_source_ip_q;
    descriptor_in.meta.length    = check2_payload_q[LEN_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  descriptor_t          queue_q [QUEUE];
  logic [QPTR_BITS-1:0] queue_write_q;
  logic [QPTR_BITS-1:0] queue_read_q;
  logic [QPTR_BITS:0]   queue_count_q;
  logic                 descriptor_valid;
  descriptor_t          descriptor;

  assign descriptor_valid = queue_count_q != '0;
  assign descriptor       = queue_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (check2_valid_q) begin
        queue_write_q <= queue_write_q + 1'b1;
      end
      if (descriptor_pop) begin
        queue_read_q <= queue_read_q + 1'b1;
      end
      queue_count_q <= queue_count_q + {{QPTR_BITS{1'b0}}, check2_valid_q}
                                     - {{QPTR_BITS{1'b0}}, descriptor_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (check2_valid_q && (queue_write_q == QPTR_BITS'(i))) begin
        queue_q[i] <= descriptor_in;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head: discard headers and padding, first rotate step
  // ---------------------------------------------------------------------------

  logic [DATA_BITS:0]   head_word;
  logic                 head_last;
  logic [7:0]           head_index_q;
  logic                 need_descriptor;
  logic                 in_payload;
  logic                 hold_free;
  logic                 send;
  logic [DATA_BITS-1:0] head_rotated;

  assign head_word       = fifo_q[read_ptr_q];
  assign head_last       = head_word[DATA_BITS];
  assign need_descriptor = head_last | (head_index_q >= 8'd3);
  assign in_payload      = ~descriptor.drop
                         & (head_index_q >= {4'd0, descriptor.first_beat})
                         & (head_index_q <= descriptor.end_beat);
  assign send            = need_descriptor & descriptor_valid & in_payload;
  assign pop             = (fifo_count_q != '0)
                         & (~need_descriptor | descriptor_valid)
                         & (~send | hold_free);
  assign descriptor_pop  = pop & head_last;

  always_comb begin
    case (descriptor.shift[3:2])
      2'd0:    head_rotated = head_word[DATA_BITS-1:0];
      2'd1:    head_rotated = {head_word[31:0],  head_word[DATA_BITS-1:32]};
      2'd2:    head_rotated = {head_word[63:0],  head_word[DATA_BITS-1:64]};
      default: head_rotated = {head_word[95:0],  head_word[DATA_BITS-1:96]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q   <= '0;
      head_index_q <= '0;
    end else if (pop) begin
      read_ptr_q <= read_ptr_q + 1'b1;
      if (head_last) begin
        head_index_q <= '0;
      end else if (head_index_q != 8'hFF) begin
        head_index_q <= head_index_q + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold register
  // ---------------------------------------------------------------------------

  logic                 hold_valid_q;
  logic [DATA_BITS-1:0] hold_data_q;
  logic                 hold_first_q;
  logic                 hold_second_q;
  logic                 hold_last_q;
  logic                 hold_flush_q;
  logic                 hold_dest_q;
  logic [1:0]           hold_shift_q;
  logic [KEEP_BITS-1:0] hold_mask_q;
  logic [KEEP_BITS-1:0] hold_last_keep_q;
  decap_meta_t          meta_q;

  logic                 hold_take;
  logic                 hold_load;
  logic [KEEP_BITS-1:0] merge_mask;
  logic                 at_end;

  assign hold_load = pop & send;
  assign hold_free = ~hold_valid_q | hold_take;
  assign at_end    = head_index_q == descriptor.end_beat;

  // lane i of the output beat comes from the newer input beat when i + shift >= 16
  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      merge_mask[i] = (5'(i) + {1'b0, descriptor.shift}) >= 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
    end else if (hold_load) begin
      hold_valid_q <= 1'b1;
    end else if (hold_take) begin
      hold_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data_q      <= head_rotated;
      hold_first_q     <= head_index_q == {4'd0, descriptor.first_beat};
      hold_second_q    <= head_index_q == ({4'd0, descriptor.first_beat} + 8'd1);
      hold_last_q      <= at_end | head_last;
      hold_flush_q     <= ~at_end | descriptor.flush;
      hold_dest_q      <= descriptor.meta.frag;
      hold_shift_q     <= descriptor.shift[1:0];
      hold_mask_q      <= merge_mask;
      hold_last_keep_q <= keep_of(descriptor.meta.length[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load && (head_index_q == {4'd0, descriptor.first_beat})) begin
      meta_q <= descriptor.meta;
    end
  end

  // ---------------------------------------------------------------------------
  // Second rotate step and merge
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0] rotated;
  logic [DATA_BITS-1:0] pending_q;
  logic [DATA_BITS-1:0] merged;
  logic                 flush_pending_q;
  logic [KEEP_BITS-1:0] flush_keep_q;
  logic                 flush_dest_q;

  logic                 out_space;
  logic                 emit_merge;
  logic                 emit_single;
  logic                 merge_is_last;
  logic                 flush_emit;
  logic                 out_push;

  logic [DATA_BITS-1:0] push_data;
  logic [KEEP_BITS-1:0] push_keep;
  logic                 push_last;
  logic                 push_first_beat;
  logic                 push_dest;

  always_comb begin
    case (hold_shift_q)
      2'd0:    rotated = hold_data_q;
      2'd1:    rotated = {hold_data_q[7:0],  hold_data_q[DATA_BITS-1:8]};
      2'd2:    rotated = {hold_data_q[15:0], hold_data_q[DATA_BITS-1:16]};
      default: rotated = {hold_data_q[23:0], hold_data_q[DATA_BITS-1:24]};
    endcase
  end

  always_comb begin
    for (int i = 0; i < KEEP_BITS; i++) begin
      merged[8*i +: 8] = hold_mask_q[i] ? rotated[8*i +: 8] : pending_q[8*i +: 8];
    end
  end

  assign emit_merge    = hold_valid_q & ~hold_first_q;
  assign emit_single   = hold_valid_q & hold_first_q & hold_last_q & hold_flush_q;
  assign merge_is_last = hold_last_q & ~hold_flush_q;
  assign hold_take     = hold_valid_q & ~flush_pending_q & (~(emit_merge | emit_single) | out_space);
  assign flush_emit    = flush_pending_q & out_space;
  assign out_push      = flush_emit | (hold_take & (emit_merge | emit_single));

  always_comb begin
    if (flush_emit) begin
      push_data       = pending_q;
      push_keep       = flush_keep_q;
      push_last       = 1'b1;
      push_first_beat = 1'b0;
      push_dest       = flush_dest_q;
    end else if (emit_single) begin
      push_data       = rotated;
      push_keep       = hold_last_keep_q;
      push_last       = 1'b1;
      push_first_beat = 1'b1;
      push_dest       = hold_dest_q;
    end else begin
      push_data       = merged;
      push_keep       = merge_is_last ? hold_last_keep_q : '1;
      push_last       = merge_is_last;
      push_first_beat = hold_second_q;
      push_dest       = hold_dest_q;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      pending_q <= rotated;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending_q <= 1'b0;
    end else if (hold_take && emit_merge && hold_last_q && hold_flush_q) begin
      flush_pending_q <= 1'b1;
    end else if (flush_emit) begin
      flush_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take && emit_merge && hold_last_q && hold_flush_q) begin
      flush_keep_q <= hold_last_keep_q;
      flush_dest_q <= hold_dest_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid register
  // ---------------------------------------------------------------------------

  logic                 main_valid_q;
  logic [DATA_BITS-1:0] main_data_q;
  logic [KEEP_BITS-1:0] main_keep_q;
  logic                 main_last_q;
  logic                 main_first_q;
  logic                 main_reasm_q;
  logic                 main_straight_q;
  decap_meta_t          main_meta_q;

  logic                 skid_valid_q;
  logic [DATA_BITS-1:0] skid_data_q;
  logic [KEEP_BITS-1:0] skid_keep_q;
  logic                 skid_last_q;
  logic                 skid_first_q;
  logic                 skid_dest_q;
  decap_meta_t          skid_meta_q;

  logic                 out_pop;
  logic                 main_load;
  logic                 skid_load;
  logic                 soon_frag;
  logic                 soon_whole;

  assign out_space = ~skid_valid_q;
  assign out_pop   = main_valid_q & ((main_reasm_q & frag_ready) | (main_straight_q & pass_ready));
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
      if (skid_valid_q) begin
        main_data_q  <= skid_data_q;
        main_keep_q  <= skid_keep_q;
        main_last_q  <= skid_last_q;
        main_first_q <= skid_first_q;
      end else begin
        main_data_q  <= push_data;
        main_keep_q  <= push_keep;
        main_last_q  <= push_last;
        main_first_q <= push_first_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_valid_q ? skid_first_q : push_first_beat)) begin
      main_meta_q <= skid_valid_q ? skid_meta_q : meta_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q  <= push_data;
      skid_keep_q  <= push_keep;
      skid_last_q  <= push_last;
      skid_first_q <= push_first_beat;
      skid_dest_q  <= push_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load && push_first_beat) begin
      skid_meta_q <= meta_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Route of whole frames
  // ---------------------------------------------------------------------------

  // bytes rounded up to blocks of 256, plus the margin for the count's lag
  function automatic logic [4:0] blocks_of(input logic [LEN_BITS-1:0] length);
    return {1'b0, length[11:8]} + {4'd0, |length[7:0]};
  endfunction

  function automatic logic room_for(input logic [LEN_BITS-1:0] length);
    return free_blocks >= 8'(blocks_of(length)) + 8'(WHOLE_BLOCK_MARGIN);
  endfunction

  // The route is set when the first beat enters the output register and
  // again in each cycle that it waits, from registered flags only. At entry
  // the frame leaving the register may itself be going to the buffer, which
  // the pending flag shows only a cycle later.
  logic                 load_first;
  logic                 load_fragment;
  logic [LEN_BITS-1:0]  load_length;
  logic                 load_pending;
  logic                 load_straight;
  logic                 held_whole;
  logic                 held_straight;

  assign load_first    = skid_valid_q ? skid_first_q : push_first_beat;
  assign load_fragment = skid_valid_q ? skid_dest_q : push_dest;
  assign load_length   = skid_valid_q ? skid_meta_q.length : meta_q.length;
  assign load_pending  = whole_pending | (main_valid_q & main_reasm_q & ~main_meta_q.frag);
  assign load_straight = pass_open & ~load_pending;
  assign held_whole    = main_valid_q & main_first_q & ~main_meta_q.frag & ~out_pop;
  assign held_straight = pass_open & ~whole_pending;

  // The forward terms read the route before the first frame sets it, so it
  // is reset to straight, the route of a whole frame after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_reasm_q    <= 1'b0;
      main_straight_q <= 1'b1;
    end else if (main_load && load_first) begin
      main_reasm_q    <= load_fragment | (~load_straight & whole_room & room_for(load_length));
      main_straight_q <= ~load_fragment & load_straight;
    end else if (held_whole) begin
      main_reasm_q    <= ~held_straight & whole_room & room_for(main_meta_q.length);
      main_straight_q <= held_straight;
    end
  end

  // ---------------------------------------------------------------------------
  // Forward terms
  // ---------------------------------------------------------------------------

  // A whole frame's first beat takes the route that load_straight gives in
  // the cycle it loads, and its later beats keep main_straight_q. Its beats
  // are announced to each side that either can name, so that the consumer is
  // open on the edge after the load.
  assign soon_frag  = (hold_valid_q & hold_dest_q) | (flush_pending_q & flush_dest_q)
                    | (skid_valid_q & skid_dest_q);
  assign soon_whole = (hold_valid_q & ~hold_dest_q) | (flush_pending_q & ~flush_dest_q)
                    | (skid_valid_q & ~skid_dest_q);
  assign frag_soon  = soon_frag | (soon_whole & ~(main_straight_q & load_straight));
  assign pass_soon  = soon_whole & (main_straight_q | load_straight);

  assign pass_valid = main_valid_q & main_straight_q;
  assign pass_data  = main_data_q;
  assign pass_keep  = main_keep_q;
  assign pass_last  = main_last_q;
  assign pass_first = main_first_q;
  assign pass_meta  = main_meta_q;

  // A frame is offered straight only with no stored whole frame ahead of it.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pass_valid && whole_pending));
    end
  end

  assign frag_valid = main_valid_q & main_reasm_q;
  assign frag_data  = main_data_q;
  assign frag_keep  = main_keep_q;
  assign frag_last  = main_last_q;
  assign frag_first = main_first_q;
  assign frag_meta  = main_meta_q;

  // ---------------------------------------------------------------------------
  // Events, wake and closed
  // ---------------------------------------------------------------------------

  logic frames_in_q;
  logic malformed_q;
  logic busy;
  logic ready_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_in_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      frames_in_q <= push_first;
      malformed_q <= check2_valid_q & descriptor_drop;
    end
  end

  always_comb begin
    events                     = '0;
    events[EV_DECAP_FRAMES_IN] = frames_in_q;
    events[EV_DECAP_MALFORMED] = malformed_q;
  end

  // A descriptor waiting for its beats changes nothing until they arrive,
  // so it keeps the input from closing but does not wake the unit.
  assign busy = (fifo_count_q != '0) | scan_valid_q | sum_valid_q | check1_valid_q | check2_valid_q
              | hold_valid_q | flush_pending_q | main_valid_q | skid_valid_q
              | frames_in_q | malformed_q;

  // The settle term lets ready_q follow DECAP_EN and the drain with no beat
  // offered. It compares without push and pop, which wake the unit anyway.
  assign ready_settled = (fifo_count_q < (PTR_BITS+1)'(DEPTH))
                       & (in_frame_q | (open & (outstanding_q < 3'(QUEUE))));

  // tvalid with ready_q also wakes the unit: a beat taken on the edge at
  // which open falls must still see frames_in_q cleared on the next edge.
  assign wake   = busy | (decap_in_tvalid & (ready_q | open | in_frame_q)) | (ready_q != ready_settled);
  assign closed = ~open & ~in_frame_q & ~busy & ~descriptor_valid;

  // Input keep is implied by the IPv4 total length. The UDP length and
  // checksum and the CAPWAP RID, W, M, K and flags are not checked.
  logic unused;
  assign unused = ^{decap_in_tkeep, decap_in_tuser[USER_BITS-1:LEN_BITS], cfg,
                    header[63:32], capwap_word_q[18:14], capwap_word_q[5:0],
                    fragment_offset_q[2:0], length_room[15:0]};

endmodule
