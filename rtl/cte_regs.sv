// =============================================================================
// cte_regs.sv : register file, counters, table bus and interrupt
// =============================================================================

module cte_regs
  import cte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // Register access from the APB handshake
  input  logic                  access_request,
  input  logic                  access_write,
  input  logic [11:2]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,
  output logic                  access_error,

  // Configuration
  output cfg_t                  cfg,
  output logic [15:0][47:0]     nexthop,
  output logic                  config_settle,

  // Status, events and interrupt
  input  logic                  encap_busy,
  input  logic                  decap_busy,
  input  logic [EVENTS-1:0]     events,
  output logic                  irq,

  // Table bus
  output logic                  table_request,
  output logic                  table_write,
  output logic                  table_tunnel,
  output logic [7:0]            table_index,
  output logic [1:0]            table_way,
  output logic [127:0]          table_wdata,
  input  logic                  table_done,
  input  logic [127:0]          table_rdata,

  // Memory BIST
  output logic                  mbist_start,
  input  logic                  mbist_running,
  input  logic                  mbist_done,
  input  logic                  mbist_pass,
  input  logic [9:0]            mbist_fail
);

  localparam int IRQS = 7;

  // ---------------------------------------------------------------------------
  // Access pipeline
  // ---------------------------------------------------------------------------

  // An access is decoded at the request edge, written one edge later and
  // read back through three registered mux stages, so access_done follows
  // access_request by four cycles. The APB side holds the address and data
  // until access_done.
  logic [9:0] word_q;
  logic       write_q;
  logic       stage1_q;
  logic       stage2_q;
  logic       stage3_q;
  logic       in_nexthop_q;
  logic       in_counter_q;
  logic       write_stage;

  always_ff @(posedge clk) begin
    if (access_request) begin
      word_q       <= access_addr;
      write_q      <= access_write;
      in_nexthop_q <= access_addr[11:7] == REG_NEXTHOP[11:7];
      in_counter_q <= access_addr[11:6] == REG_COUNTER[11:6] && access_addr[5:2] < 4'(EVENTS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      stage1_q <= access_request;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  assign write_stage = stage1_q && write_q;

  // Register groups written only by APB run on a clock that pulses on write
  // edges and in reset, which keeps the register file within the gating share.
  logic config_clk;

  cte_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst || write_stage),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic        encap_en_q;
  logic        decap_en_q;
  logic        clear_on_read_q;
  logic [15:0] timeout_q;
  logic [15:0] tick_div_q;
  logic [47:0] src_mac_q;
  logic [31:0] src_ip_q;
  logic [15:0] udp_port_q;
  logic [7:0]  ttl_q;
  logic [7:0][5:0] dscp_map_q;
  logic        mbist_accept;

  assign mbist_accept = write_stage && word_q == REG_MBIST_CTRL[11:2] && access_wdata[0] && !mbist_running;

  always_ff @(posedge config_clk) begin
    if (rst) begin
      encap_en_q <= 1'b0;
      decap_en_q <= 1'b1;
    end else if (mbist_accept) begin
      encap_en_q <= 1'b0;
    end else if (write_stage && word_q == REG_CTRL[11:2]) begin
      encap_en_q <= access_wdata[0];
      decap_en_q <= access_wdata[1];
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      clear_on_read_q <= 1'b0;
    end else if (write_stage && word_q == REG_CTRL[11:2]) begin
      clear_on_read_q <= access_wdata[2];
    end
  end

  always_ff @(posedge config_clk) begin
    if (rst) begin
      timeout_q  <= 16'h03E8;
      tick_div_q <= 16'h044C;
      src_mac_q  <= '0;
      src_ip_q   <= '0;
      udp_port_q <= 16'h147F;
      ttl_q      <= 8'h40;
    end else if (write_stage) begin
      if (word_q == REG_TIMEOUT[11:2]) begin
        timeout_q <= access_wdata[15:0];
      end
      if (word_q == REG_TICK_DIV[11:2]) begin
        tick_div_q <= access_wdata[15:0];
      end
      if (word_q == REG_SRC_MAC_LO[11:2]) begin
        src_mac_q[31:0] <= access_wdata;
      end
      if (word_q == REG_SRC_MAC_HI[11:2]) begin
        src_mac_q[47:32] <= access_wdata[15:0];
      end
      if (word_q == REG_SRC_IP[11:2]) begin
        src_ip_q <= access_wdata;
      end
      if (word_q == REG_UDP_PORT[11:2]) begin
        udp_port_q <= access_wdata[15:0];
      end
      if (word_q == REG_TTL[11:2]) begin
        ttl_q <= access_wdata[7:0];
      end
    end
  end

  // DSCP of each user priority, 8 times the priority after reset
  always_ff @(posedge config_clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        dscp_map_q[p] <= 6'(8 * p);
      end
    end else if (write_stage) begin
      for (int p = 0; p < 4; p++) begin
        if (word_q == REG_DSCP_MAP0[11:2]) begin
          dscp_map_q[p] <= access_wdata[8*p +: 6];
        end
        if (word_q == REG_DSCP_MAP1[11:2]) begin
          dscp_map_q[p + 4] <= access_wdata[8*p +: 6];
        end
      end
    end
  end

  assign cfg.encap_en = encap_en_q;
  assign cfg.decap_en = decap_en_q;
  assign cfg.src_mac  = src_mac_q;
  assign cfg.src_ip   = src_ip_q;
  assign cfg.udp_port = udp_port_q;
  assign cfg.ttl      = ttl_q;
  assign cfg.timeout  = timeout_q;
  assign cfg.tick_div = tick_div_q;
  assign cfg.dscp_map = dscp_map_q;

  // A register write keeps the encap header clock running for three edges,
  // so that its IPv4 sum of the controller fields settles while encap is
  // idle and the next frame takes the new sum.
  logic [1:0] settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], write_stage};
    end
  end

  assign config_settle = write_stage || (|settle_q);

  // ---------------------------------------------------------------------------
  // Next-hop MACs
  // ---------------------------------------------------------------------------

  logic [15:0][47:0] nexthop_q;

  always_ff @(posedge config_clk) begin
    if (rst) begin
      nexthop_q <= '0;
    end else if (write_stage && in_nexthop_q) begin
      if (word_q[0]) begin
        nexthop_q[word_q[4:1]][47:32] <= access_wdata[15:0];
      end else begin
        nexthop_q[word_q[4:1]][31:0] <= access_wdata;
      end
    end
  end

  assign nexthop = nexthop_q;

  // ---------------------------------------------------------------------------
  // Events and interrupt
  // ---------------------------------------------------------------------------

  logic [EVENTS-1:0] event_q;
  logic [IRQS-1:0]   irq_status_q;
  logic [IRQS-1:0]   irq_enable_q;
  logic [IRQS-1:0]   irq_set;
  logic [IRQS-1:0]   irq_clear;
  logic              mbist_done_q;
  logic              irq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q      <= '0;
      mbist_done_q <= 1'b0;
    end else begin
      event_q      <= events;
      mbist_done_q <= mbist_done;
    end
  end

  assign irq_set[0] = event_q[EV_ENCAP_MISS];
  assign irq_set[1] = event_q[EV_DECAP_MALFORMED] || event_q[EV_DECAP_CONVERT_BAD];
  assign irq_set[2] = event_q[EV_REASM_TIMEOUT];
  assign irq_set[3] = event_q[EV_REASM_ERROR];
  assign irq_set[4] = event_q[EV_REASM_NO_CONTEXT];
  assign irq_set[5] = event_q[EV_REASM_NO_BLOCK];
  assign irq_set[6] = mbist_done && !mbist_done_q;

  assign irq_clear = (write_stage && word_q == REG_IRQ_STATUS[11:2]) ? access_wdata[IRQS-1:0] : '0;

  // A bit set and cleared on the same edge stays set, so no event is lost
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      if (write_stage && word_q == REG_IRQ_ENABLE[11:2]) begin
        irq_enable_q <= access_wdata[IRQS-1:0];
      end
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Each counter is two 16-bit halves with the carry registered between them.
  // The value is {high + carry, low}, which the read path adds after its mux.
  // A write, or a read with clear-on-read set, clears the counter at the edge
  // at which the read path takes its value, and counts an event of that edge.
  logic [15:0] count_low_q   [EVENTS];
  logic [15:0] count_high_q  [EVENTS];
  logic        count_carry_q [EVENTS];
  logic        counter_clk;
  logic        counter_carry;
  logic        counter_clear_stage;

  assign counter_clear_stage = stage1_q && in_counter_q && (write_q || clear_on_read_q);

  always_comb begin
    counter_carry = 1'b0;
    for (int n = 0; n < EVENTS; n++) begin
      counter_carry = counter_carry | count_carry_q[n];
    end
  end

  // Counters pulse only on an event, a pending carry, a counter clear or reset
  cte_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (rst || (|event_q) || counter_carry || counter_clear_stage),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  for (genvar n = 0; n < EVENTS; n++) begin : g_counter
    logic clear;
    logic full;

    assign clear = counter_clear_stage && word_q[3:0] == 4'(n);
    assign full  = &count_high_q[n] && &count_low_q[n];

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_low_q[n]   <= '0;
        count_carry_q[n] <= 1'b0;
      end else if (clear) begin
        count_low_q[n]   <= {15'd0, event_q[n]};
        count_carry_q[n] <= 1'b0;
      end else if (event_q[n] && !full) begin
        count_low_q[n]   <= count_low_q[n] + 16'd1;
        count_carry_q[n] <= &count_low_q[n];
      end else if (count_carry_q[n]) begin
        count_carry_q[n] <= 1'b0;
      end
    end

    always_ff @(posedge counter_clk) begin
      if (rst || clear) begin
        count_high_q[n] <= '0;
      end else if (count_carry_q[n]) begin
        count_high_q[n] <= count_high_q[n] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  logic [3:0][31:0] table_data_q;
  logic [7:0]       table_addr_index_q;
  logic [1:0]       table_addr_way_q;
  logic             table_addr_tunnel_q;
  logic             table_pending_q;
  logic             table_request_q;
  logic             table_read_q;
  logic             table_command;
  logic             table_command_error;
  logic             table_finish;

  assign table_command       = write_stage && word_q == REG_TABLE_CMD[11:2];
  assign table_command_error = table_command && table_pending_q;
  assign table_finish        = table_request_q && table_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_addr_index_q  <= '0;
      table_addr_way_q    <= '0;
      table_addr_tunnel_q <= 1'b0;
    end else if (write_stage && word_q == REG_TABLE_ADDR[11:2]) begin
      table_addr_index_q  <= access_wdata[7:0];
      table_addr_way_q    <= access_wdata[9:8];
      table_addr_tunnel_q <= access_wdata[16];
    end
  end

  // A read result overwrites a data word written on the same edge
  for (genvar w = 0; w < 4; w++) begin : g_table_data
    logic load_apb;

    assign load_apb = write_stage && word_q == REG_TABLE_DATA[11:2] + 10'(w);

    always_ff @(posedge clk) begin
      if (rst) begin
        table_data_q[w] <= '0;
      end else if (table_finish && table_read_q) begin
        table_data_q[w] <= (w < 2 || table_tunnel) ? table_rdata[w*32 +: 32] : 32'd0;
      end else if (load_apb) begin
        table_data_q[w] <= access_wdata;
      end
    end
  end

  // The entry is copied at the command so that later writes to TABLE_ADDR and
  // TABLE_DATA cannot change a request in flight. A command waits while the
  // MBIST runs, because the BIST owns the macros then.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_read_q <= 1'b0;
      table_write  <= 1'b0;
      table_tunnel <= 1'b0;
    end else if (table_command && !table_pending_q) begin
      table_read_q <= access_wdata[1:0] == 2'd2;
      table_write  <= access_wdata[1:0] == 2'd1;
      table_tunnel <= table_addr_tunnel_q;
    end
  end

  always_ff @(posedge clk) begin
    if (table_command && !table_pending_q) begin
      table_index  <= table_addr_index_q;
      table_way    <= table_addr_way_q;
      table_wdata  <= table_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending_q <= 1'b0;
      table_request_q <= 1'b0;
    end else if (table_finish) begin
      table_pending_q <= 1'b0;
      table_request_q <= 1'b0;
    end else if (table_command && !table_pending_q) begin
      table_pending_q <= access_wdata[1:0] == 2'd1 || access_wdata[1:0] == 2'd2;
    end else if (table_pending_q && !table_request_q && !mbist_running) begin
      table_request_q <= 1'b1;
    end
  end

  assign table_request = table_request_q;

  // ---------------------------------------------------------------------------
  // MBIST start
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= mbist_accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Read path
  // ---------------------------------------------------------------------------

  logic [31:0] misc_value;
  logic [31:0] misc_q;
  logic [31:0] nexthop_value_q;
  logic [15:0] count_low_sel_q;
  logic [15:0] count_high_sel_q;
  logic        count_carry_sel_q;
  logic [31:0] misc_2q;
  logic [31:0] nexthop_2q;
  logic [31:0] count_2q;
  logic        error_q;
  logic        error_2q;
  logic [31:0] rdata_q;
  logic        done_q;

  always_comb begin
    misc_value = '0;
    case (word_q)
      REG_ID[11:2]:               misc_value = CTE_ID_VALUE;
      REG_CTRL[11:2]:             misc_value = {29'd0, clear_on_read_q, decap_en_q, encap_en_q};
      REG_STATUS[11:2]:           misc_value = {28'd0, mbist_running, table_pending_q, decap_busy, encap_busy};
      REG_IRQ_STATUS[11:2]:       misc_value = 32'(irq_status_q);
      REG_IRQ_ENABLE[11:2]:       misc_value = 32'(irq_enable_q);
      REG_TIMEOUT[11:2]:          misc_value = {16'd0, timeout_q};
      REG_TICK_DIV[11:2]:         misc_value = {16'd0, tick_div_q};
      REG_SRC_MAC_LO[11:2]:       misc_value = src_mac_q[31:0];
      REG_SRC_MAC_HI[11:2]:       misc_value = {16'd0, src_mac_q[47:32]};
      REG_SRC_IP[11:2]:           misc_value = src_ip_q;
      REG_UDP_PORT[11:2]:         misc_value = {16'd0, udp_port_q};
      REG_TTL[11:2]:              misc_value = {24'd0, ttl_q};
      REG_DSCP_MAP0[11:2]:        misc_value = {2'd0, dscp_map_q[3], 2'd0, dscp_map_q[2], 2'd0, dscp_map_q[1], 2'd0, dscp_map_q[0]};
      REG_DSCP_MAP1[11:2]:        misc_value = {2'd0, dscp_map_q[7], 2'd0, dscp_map_q[6], 2'd0, dscp_map_q[5], 2'd0, dscp_map_q[4]};
      REG_TABLE_ADDR[11:2]:       misc_value = {15'd0, table_addr_tunnel_q, 6'd0, table_addr_way_q, table_addr_index_q};
      REG_TABLE_DATA[11:2]:       misc_value = table_data_q[0];
      REG_TABLE_DATA[11:2] + 1:   misc_value = table_data_q[1];
      REG_TABLE_DATA[11:2] + 2:   misc_value = table_data_q[2];
      REG_TABLE_DATA[11:2] + 3:   misc_value = table_data_q[3];
      REG_TABLE_CMD[11:2]:        misc_value = {31'd0, table_pending_q};
      REG_MBIST_STATUS[11:2]:     misc_value = {18'd0, mbist_fail, 1'b0, mbist_pass, mbist_done, mbist_running};
      default:                    misc_value = '0;
    endcase
  end

  // Counter words past the last counter read 0
  logic counter_mapped;

  assign counter_mapped = word_q[3:0] < 4'(EVENTS);

  // Stage 1: one mux for each group
  always_ff @(posedge clk) begin
    if (stage1_q) begin
      misc_q            <= misc_value;
      nexthop_value_q   <= word_q[0] ? {16'd0, nexthop_q[word_q[4:1]][47:32]} : nexthop_q[word_q[4:1]][31:0];
      count_low_sel_q   <= counter_mapped ? count_low_q[word_q[3:0]] : '0;
      count_high_sel_q  <= counter_mapped ? count_high_q[word_q[3:0]] : '0;
      count_carry_sel_q <= counter_mapped & count_carry_q[word_q[3:0]];
      error_q           <= table_command_error;
    end
  end

  // Stage 2: counter carry added
  always_ff @(posedge clk) begin
    if (stage2_q) begin
      misc_2q    <= misc_q;
      nexthop_2q <= nexthop_value_q;
      count_2q   <= {count_high_sel_q + 16'(count_carry_sel_q), count_low_sel_q};
      error_2q   <= error_q;
    end
  end

  // Stage 3: group select
  always_ff @(posedge clk) begin
    if (stage3_q) begin
      if (write_q) begin
        rdata_q <= '0;
      end else if (in_counter_q) begin
        rdata_q <= count_2q;
      end else if (in_nexthop_q) begin
        rdata_q <= nexthop_2q;
      end else begin
        rdata_q <= misc_2q;
      end
      access_error <= error_2q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= stage3_q;
    end
  end

  assign access_done  = done_q;
  assign access_rdata = rdata_q;

endmodule
