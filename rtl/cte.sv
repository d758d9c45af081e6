// =============================================================================
// cte.sv : Kowmung-CTE top level
// =============================================================================

module cte
  import cte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Encap in
  input  logic [DATA_BITS-1:0] encap_in_tdata,
  input  logic [KEEP_BITS-1:0] encap_in_tkeep,
  input  logic                 encap_in_tlast,
  input  logic [USER_BITS-1:0] encap_in_tuser,
  input  logic                 encap_in_tvalid,
  output logic                 encap_in_tready,

  // Decap out
  output logic [DATA_BITS-1:0] decap_out_tdata,
  output logic [KEEP_BITS-1:0] decap_out_tkeep,
  output logic                 decap_out_tlast,
  output logic [USER_BITS-1:0] decap_out_tuser,
  output logic                 decap_out_tvalid,
  input  logic                 decap_out_tready,

  // Decap in
  input  logic [DATA_BITS-1:0] decap_in_tdata,
  input  logic [KEEP_BITS-1:0] decap_in_tkeep,
  input  logic                 decap_in_tlast,
  input  logic [USER_BITS-1:0] decap_in_tuser,
  input  logic                 decap_in_tvalid,
  output logic                 decap_in_tready,

  // Encap out
  output logic [DATA_BITS-1:0] encap_out_tdata,
  output logic [KEEP_BITS-1:0] encap_out_tkeep,
  output logic                 encap_out_tlast,
  output logic [USER_BITS-1:0] encap_out_tuser,
  output logic                 encap_out_tvalid,
  input  logic                 encap_out_tready,

  // APB and interrupt
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  // Test
  input  logic                 test_mode,
  input  logic                 scan_en,
  // The chains are stitched by placement, which drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  // rst_n must be low across two clk edges for the units: the first sets the
  // gate enable flops, and with the two release edges of the synchronizer
  // every unit then sees at least three gated edges in reset. The APB
  // handshake needs 23.6 ns (see cte_apb), so the specified 40 ns governs.
  logic rst;
  logic preset;

  cte_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  cte_reset_sync u_preset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (preset)
  );

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  logic encap_ingress_wake;
  logic station_lookup_wake;
  logic tunnel_read_wake;
  logic encap_header_wake;
  logic encap_frag_wake;
  logic decap_ingress_wake;
  logic reasm_wake;
  logic reasm_busy;
  logic decap_convert_wake;
  logic config_settle;
  logic frag_soon;
  logic pass_soon;
  logic reasm_soon;

  logic encap_enable_q;
  logic decap_enable_q;
  logic encap_ingress_enable_q;
  logic station_lookup_enable_q;
  logic tunnel_read_enable_q;
  logic encap_header_enable_q;
  logic encap_frag_enable_q;
  logic decap_ingress_enable_q;
  logic reasm_enable_q;
  logic decap_convert_enable_q;

  // Enable flops on the ungated clock, each placed beside its gate. A decap
  // consumer is opened by the forward term of its producer, not by all of
  // the producer's wake.
  always_ff @(posedge clk) begin
    encap_enable_q          <= rst || encap_ingress_wake || station_lookup_wake || tunnel_read_wake ||
                               encap_header_wake || encap_frag_wake || config_settle;
    decap_enable_q          <= rst || decap_ingress_wake || reasm_wake || decap_convert_wake;
    encap_ingress_enable_q  <= rst || encap_ingress_wake;
    station_lookup_enable_q <= rst || station_lookup_wake || encap_ingress_wake;
    tunnel_read_enable_q    <= rst || tunnel_read_wake || station_lookup_wake;
    encap_header_enable_q   <= rst || encap_header_wake || tunnel_read_wake || config_settle;
    encap_frag_enable_q     <= rst || encap_frag_wake || encap_header_wake || encap_ingress_wake;
    decap_ingress_enable_q  <= rst || decap_ingress_wake;
    reasm_enable_q          <= rst || reasm_wake || frag_soon;
    decap_convert_enable_q  <= rst || decap_convert_wake || pass_soon || reasm_soon;
  end

  logic encap_clk;
  logic decap_clk;
  logic encap_ingress_clk;
  logic station_lookup_clk;
  logic tunnel_read_clk;
  logic encap_header_clk;
  logic encap_frag_clk;
  logic decap_ingress_clk;
  logic reasm_clk;
  logic decap_convert_clk;

  // Level 1
  cte_clock_gate u_gate_encap (
    .clk         (clk),
    .enable      (encap_enable_q),
    .test_enable (scan_en),
    .gated_clk   (encap_clk)
  );

  cte_clock_gate u_gate_decap (
    .clk         (clk),
    .enable      (decap_enable_q),
    .test_enable (scan_en),
    .gated_clk   (decap_clk)
  );

  // Level 2, encap
  cte_clock_gate u_gate_encap_ingress (
    .clk         (encap_clk),
    .enable      (encap_ingress_enable_q),
    .test_enable (scan_en),
    .gated_clk   (encap_ingress_clk)
  );

  cte_clock_gate u_gate_station_lookup (
    .clk         (encap_clk),
    .enable      (station_lookup_enable_q),
    .test_enable (scan_en),
    .gated_clk   (station_lookup_clk)
  );

  cte_clock_gate u_gate_tunnel_read (
    .clk         (encap_clk),
    .enable      (tunnel_read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (tunnel_read_clk)
  );

  cte_clock_gate u_gate_encap_header (
    .clk         (encap_clk),
    .enable      (encap_header_enable_q),
    .test_enable (scan_en),
    .gated_clk   (encap_header_clk)
  );

  cte_clock_gate u_gate_encap_frag (
    .clk         (encap_clk),
    .enable      (encap_frag_enable_q),
    .test_enable (scan_en),
    .gated_clk   (encap_frag_clk)
  );

  // Level 2, decap
  cte_clock_gate u_gate_decap_ingress (
    .clk         (decap_clk),
    .enable      (decap_ingress_enable_q),
    .test_enable (scan_en),
    .gated_clk   (decap_ingress_clk)
  );

  cte_clock_gate u_gate_reasm (
    .clk         (decap_clk),
    .enable      (reasm_enable_q),
    .test_enable (scan_en),
    .gated_clk   (reasm_clk)
  );

  cte_clock_gate u_gate_decap_convert (
    .clk         (decap_clk),
    .enable      (decap_convert_enable_q),
    .test_enable (scan_en),
    .gated_clk   (decap_convert_clk)
  );

  // ===========================================================================
  // Control: APB, registers, MBIST, tick
  // ===========================================================================

  logic              access_request;
  logic              access_write;
  logic [11:2]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;
  logic              access_error;
  logic              irq_level;

  cfg_t              cfg;
  logic [15:0][47:0] nexthop;
  logic [EVENTS-1:0] events;

  logic              table_request;
  logic              table_write;
  logic              table_tunnel;
  logic [7:0]        table_index;
  logic [1:0]        table_way;
  logic [127:0]      table_wdata;
  logic              table_done;
  logic [127:0]      table_rdata;

  logic              mbist_start;
  logic              mbist_running;
  logic              mbist_done;
  logic              mbist_pass;
  logic [9:0]        mbist_fail;
  logic              drain;
  logic              encap_closed;
  logic              decap_closed;
  logic              flush_request;
  logic              flush_done;
  bist_t             bist;
  logic [9:0]        bist_fail;
  logic              tick;

  cte_apb u_apb (
    .pclk           (pclk),
    .preset         (preset),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .clk            (clk),
    .rst            (rst),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .irq_level      (irq_level)
  );

  cte_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .cfg            (cfg),
    .nexthop        (nexthop),
    .config_settle  (config_settle),
    .encap_busy     (encap_enable_q),
    .decap_busy     (decap_enable_q),
    .events         (events),
    .irq            (irq_level),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_tunnel   (table_tunnel),
    .table_index    (table_index),
    .table_way      (table_way),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .mbist_start    (mbist_start),
    .mbist_running  (mbist_running),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_fail     (mbist_fail)
  );

  // Direction busy for the MBIST drain: every wake but the ingress's, which
  // stays up while the fabric offers a frame to a closed input. The
  // reassembly's flag leaves out the timeout tick, which comes every cycle
  // at TICK_DIV 1 while a context is open, because the flush frees such a
  // context anyway.
  logic encap_busy_q;
  logic decap_busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      encap_busy_q <= 1'b0;
      decap_busy_q <= 1'b0;
    end else begin
      encap_busy_q <= station_lookup_wake || tunnel_read_wake || encap_header_wake || encap_frag_wake;
      decap_busy_q <= reasm_busy || decap_convert_wake;
    end
  end

  cte_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .start         (mbist_start),
    .running       (mbist_running),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .fail          (mbist_fail),
    .drain         (drain),
    .encap_closed  (encap_closed),
    .decap_closed  (decap_closed),
    .encap_busy    (encap_busy_q),
    .decap_busy    (decap_busy_q),
    .table_busy    (table_request),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  cte_timeout_tick u_timeout_tick (
    .clk      (clk),
    .rst      (rst),
    .tick_div (cfg.tick_div),
    .tick     (tick)
  );

  // ===========================================================================
  // Encap direction
  // ===========================================================================

  logic [EVENTS-1:0]    encap_ingress_events;
  logic [EVENTS-1:0]    station_lookup_events;
  logic [EVENTS-1:0]    tunnel_read_events;
  logic [EVENTS-1:0]    encap_header_events;
  logic [EVENTS-1:0]    encap_frag_events;

  logic                 encap_ingress_tready;
  logic                 accept_ok;
  logic                 payload_valid;
  logic                 payload_ready;
  logic [DATA_BITS-1:0] payload_data;
  logic [KEEP_BITS-1:0] payload_keep;
  logic                 payload_last;
  logic                 payload_first;
  logic                 frame_next;
  logic                 frame_valid;
  encap_frame_t         frame;

  cte_encap_ingress u_encap_ingress (
    .clk             (encap_ingress_clk),
    .rst             (rst),
    .active          (encap_ingress_enable_q),
    .wake            (encap_ingress_wake),
    .cfg             (cfg),
    .drain           (drain),
    .closed          (encap_closed),
    .encap_in_tdata  (encap_in_tdata),
    .encap_in_tkeep  (encap_in_tkeep),
    .encap_in_tlast  (encap_in_tlast),
    .encap_in_tuser  (encap_in_tuser),
    .encap_in_tvalid (encap_in_tvalid),
    .encap_in_tready (encap_ingress_tready),
    .accept_ok       (accept_ok),
    .payload_valid   (payload_valid),
    .payload_ready   (payload_ready),
    .payload_data    (payload_data),
    .payload_keep    (payload_keep),
    .payload_last    (payload_last),
    .payload_first   (payload_first),
    .frame_next      (frame_next),
    .frame_valid     (frame_valid),
    .frame           (frame),
    .events          (encap_ingress_events)
  );

  logic                 station_next;
  logic                 station_valid;
  logic                 station_hit;
  logic [7:0]           station_tunnel;
  logic [3:0]           station_wlan;
  logic [2:0]           station_priority;
  encap_frame_t         station_frame;
  logic                 station_table_done;
  logic [127:0]         station_table_rdata;
  logic [3:0]           station_bist_fail;

  cte_station_lookup u_station_lookup (
    .clk              (station_lookup_clk),
    .rst              (rst),
    .active           (station_lookup_enable_q),
    .wake             (station_lookup_wake),
    .frame_next       (frame_next),
    .frame_valid      (frame_valid),
    .frame            (frame),
    .station_next     (station_next),
    .station_valid    (station_valid),
    .station_hit      (station_hit),
    .station_tunnel   (station_tunnel),
    .station_wlan     (station_wlan),
    .station_priority (station_priority),
    .station_frame    (station_frame),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_tunnel     (table_tunnel),
    .table_index      (table_index),
    .table_way        (table_way),
    .table_wdata      (table_wdata[63:0]),
    .table_done       (station_table_done),
    .table_rdata      (station_table_rdata),
    .bist             (bist),
    .bist_fail        (station_bist_fail),
    .events           (station_lookup_events)
  );

  logic                 token_valid;
  encap_token_t         token;
  logic                 tunnel_table_done;
  logic [127:0]         tunnel_table_rdata;
  logic [1:0]           tunnel_bist_fail;

  // token_next has no reader: the header takes the token as a pulse
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 token_next;
  /* verilator lint_on UNUSEDSIGNAL */

  cte_tunnel_read u_tunnel_read (
    .clk              (tunnel_read_clk),
    .rst              (rst),
    .active           (tunnel_read_enable_q),
    .wake             (tunnel_read_wake),
    .station_next     (station_next),
    .station_valid    (station_valid),
    .station_hit      (station_hit),
    .station_tunnel   (station_tunnel),
    .station_wlan     (station_wlan),
    .station_priority (station_priority),
    .station_frame    (station_frame),
    .token_next       (token_next),
    .token_valid      (token_valid),
    .token            (token),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_tunnel     (table_tunnel),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (tunnel_table_done),
    .table_rdata      (tunnel_table_rdata),
    .bist             (bist),
    .bist_fail        (tunnel_bist_fail),
    .events           (tunnel_read_events)
  );

  logic                 frame_pending;
  logic                 header_valid;
  logic                 frame_pop;
  logic                 frame_spare;
  logic                 frame_hit;
  logic                 frame_split;
  logic [47:0]          frame_outer_da;
  logic [7:0]           frame_tos;
  logic [31:0]          frame_ap_ip;
  logic [15:0]          frame_ap_port;
  logic [4:0]           frame_radio_id;
  logic [15:0]          frame_id;
  logic [47:0]          frame_da;
  logic [47:0]          frame_bssid;
  logic [47:0]          frame_sa;
  logic [15:0]          frame_ethertype;
  logic [17:0]          frame_sum;
  logic [12:0]          frame_dot11_length;
  logic [13:0]          frame_piece;
  logic [12:0]          frame_whole_length;
  logic [12:0]          frame_first_length;
  logic                 steps_valid;
  logic [11:0]          steps;

  cte_encap_header u_encap_header (
    .clk                (encap_header_clk),
    .rst                (rst),
    .active             (encap_header_enable_q),
    .wake               (encap_header_wake),
    .cfg                (cfg),
    .nexthop            (nexthop),
    .events             (encap_header_events),
    .token_valid        (token_valid),
    .token              (token),
    .frame_pending      (frame_pending),
    .frame_valid        (header_valid),
    .frame_pop          (frame_pop),
    .frame_spare        (frame_spare),
    .frame_hit          (frame_hit),
    .frame_split        (frame_split),
    .frame_outer_da     (frame_outer_da),
    .frame_tos          (frame_tos),
    .frame_ap_ip        (frame_ap_ip),
    .frame_ap_port      (frame_ap_port),
    .frame_radio_id     (frame_radio_id),
    .frame_id           (frame_id),
    .frame_da           (frame_da),
    .frame_bssid        (frame_bssid),
    .frame_sa           (frame_sa),
    .frame_ethertype    (frame_ethertype),
    .frame_sum          (frame_sum),
    .frame_dot11_length (frame_dot11_length),
    .frame_piece        (frame_piece),
    .frame_whole_length (frame_whole_length),
    .frame_first_length (frame_first_length),
    .steps_valid        (steps_valid),
    .steps              (steps)
  );

  logic encap_frag_tvalid;

  cte_encap_frag u_encap_frag (
    .clk                (encap_frag_clk),
    .rst                (rst),
    .active             (encap_frag_enable_q),
    .wake               (encap_frag_wake),
    .cfg                (cfg),
    .nexthop            (nexthop),
    .events             (encap_frag_events),
    .payload_valid      (payload_valid),
    .payload_ready      (payload_ready),
    .payload_data       (payload_data),
    .payload_keep       (payload_keep),
    .payload_last       (payload_last),
    .payload_first      (payload_first),
    .accept_ok          (accept_ok),
    .frame_pending      (frame_pending),
    .frame_valid        (header_valid),
    .frame_pop          (frame_pop),
    .frame_spare        (frame_spare),
    .frame_hit          (frame_hit),
    .frame_split        (frame_split),
    .frame_outer_da     (frame_outer_da),
    .frame_tos          (frame_tos),
    .frame_ap_ip        (frame_ap_ip),
    .frame_ap_port      (frame_ap_port),
    .frame_radio_id     (frame_radio_id),
    .frame_id           (frame_id),
    .frame_da           (frame_da),
    .frame_bssid        (frame_bssid),
    .frame_sa           (frame_sa),
    .frame_ethertype    (frame_ethertype),
    .frame_sum          (frame_sum),
    .frame_dot11_length (frame_dot11_length),
    .frame_piece        (frame_piece),
    .frame_whole_length (frame_whole_length),
    .frame_first_length (frame_first_length),
    .steps_valid        (steps_valid),
    .steps              (steps),
    .encap_out_tdata    (encap_out_tdata),
    .encap_out_tkeep    (encap_out_tkeep),
    .encap_out_tlast    (encap_out_tlast),
    .encap_out_tuser    (encap_out_tuser),
    .encap_out_tvalid   (encap_frag_tvalid),
    .encap_out_tready   (encap_out_tready)
  );

  // ===========================================================================
  // Decap direction
  // ===========================================================================

  logic [EVENTS-1:0]    decap_ingress_events;
  logic [EVENTS-1:0]    reasm_events;
  logic [EVENTS-1:0]    decap_convert_events;

  logic                 decap_ingress_tready;
  logic                 pass_valid;
  logic                 pass_ready;
  logic [DATA_BITS-1:0] pass_data;
  logic [KEEP_BITS-1:0] pass_keep;
  logic                 pass_last;
  logic                 pass_first;
  decap_meta_t          pass_meta;
  logic                 frag_valid;
  logic                 frag_ready;
  logic [DATA_BITS-1:0] frag_data;
  logic [KEEP_BITS-1:0] frag_keep;
  logic                 frag_last;
  logic                 frag_first;
  decap_meta_t          frag_meta;
  logic                 pass_open;
  logic                 whole_pending;
  logic                 whole_room;
  logic [7:0]           free_blocks;

  cte_decap_ingress u_decap_ingress (
    .clk             (decap_ingress_clk),
    .rst             (rst),
    .active          (decap_ingress_enable_q),
    .wake            (decap_ingress_wake),
    .cfg             (cfg),
    .drain           (drain),
    .closed          (decap_closed),
    .decap_in_tdata  (decap_in_tdata),
    .decap_in_tkeep  (decap_in_tkeep),
    .decap_in_tlast  (decap_in_tlast),
    .decap_in_tuser  (decap_in_tuser),
    .decap_in_tvalid (decap_in_tvalid),
    .decap_in_tready (decap_ingress_tready),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_data       (pass_data),
    .pass_keep       (pass_keep),
    .pass_last       (pass_last),
    .pass_first      (pass_first),
    .pass_meta       (pass_meta),
    .frag_valid      (frag_valid),
    .frag_ready      (frag_ready),
    .frag_data       (frag_data),
    .frag_keep       (frag_keep),
    .frag_last       (frag_last),
    .frag_first      (frag_first),
    .frag_meta       (frag_meta),
    .frag_soon       (frag_soon),
    .pass_soon       (pass_soon),
    .pass_open       (pass_open),
    .whole_pending   (whole_pending),
    .whole_room      (whole_room),
    .free_blocks     (free_blocks),
    .events          (decap_ingress_events)
  );

  logic                 reasm_valid;
  logic                 reasm_ready;
  logic [DATA_BITS-1:0] reasm_data;
  logic [KEEP_BITS-1:0] reasm_keep;
  logic                 reasm_last;
  logic                 reasm_first;
  decap_meta_t          reasm_meta;
  logic [3:0]           bank_bist_fail;

  cte_reasm u_reasm (
    .clk           (reasm_clk),
    .rst           (rst),
    .active        (reasm_enable_q),
    .wake          (reasm_wake),
    .busy          (reasm_busy),
    .cfg           (cfg),
    .tick          (tick),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_keep     (frag_keep),
    .frag_last     (frag_last),
    .frag_first    (frag_first),
    .frag_meta     (frag_meta),
    .reasm_valid   (reasm_valid),
    .reasm_ready   (reasm_ready),
    .reasm_data    (reasm_data),
    .reasm_keep    (reasm_keep),
    .reasm_last    (reasm_last),
    .reasm_first   (reasm_first),
    .reasm_meta    (reasm_meta),
    .reasm_soon    (reasm_soon),
    .events        (reasm_events),
    .whole_pending (whole_pending),
    .whole_room    (whole_room),
    .free_blocks   (free_blocks),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .bist          (bist),
    .bist_fail     (bank_bist_fail)
  );

  logic decap_convert_tvalid;

  cte_decap_convert u_decap_convert (
    .clk              (decap_convert_clk),
    .rst              (rst),
    .active           (decap_convert_enable_q),
    .wake             (decap_convert_wake),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_data        (pass_data),
    .pass_keep        (pass_keep),
    .pass_last        (pass_last),
    .pass_first       (pass_first),
    .pass_meta        (pass_meta),
    .reasm_valid      (reasm_valid),
    .reasm_ready      (reasm_ready),
    .reasm_data       (reasm_data),
    .reasm_keep       (reasm_keep),
    .reasm_last       (reasm_last),
    .reasm_first      (reasm_first),
    .reasm_meta       (reasm_meta),
    .decap_out_tdata  (decap_out_tdata),
    .decap_out_tkeep  (decap_out_tkeep),
    .decap_out_tlast  (decap_out_tlast),
    .decap_out_tuser  (decap_out_tuser),
    .decap_out_tvalid (decap_convert_tvalid),
    .decap_out_tready (decap_out_tready),
    .pass_open        (pass_open),
    .events           (decap_convert_events)
  );

  // ===========================================================================
  // Shared buses and ports
  // ===========================================================================

  assign events = encap_ingress_events | station_lookup_events | tunnel_read_events | encap_header_events |
                  encap_frag_events | decap_ingress_events | reasm_events | decap_convert_events;

  assign table_done  = station_table_done || tunnel_table_done;
  assign table_rdata = table_tunnel ? tunnel_table_rdata : station_table_rdata;

  assign bist_fail = {tunnel_bist_fail, station_bist_fail, bank_bist_fail};

  // The port handshakes close as soon as rst_n falls, not at the next edge.
  // This path is bounded by a set_max_delay.
  assign encap_in_tready  = encap_ingress_tready && !rst;
  assign decap_in_tready  = decap_ingress_tready && !rst;
  assign encap_out_tvalid = encap_frag_tvalid && !rst;
  assign decap_out_tvalid = decap_convert_tvalid && !rst;

  assign scan_out = '0;

endmodule
