// =============================================================================
// cte_control_tb.sv : smoke test of the APB path and register file
// =============================================================================

`timescale 1ps / 1ps

module cte_control_tb #(
  parameter int CLK_HALF_PERIOD = 455
);
  import cte_pkg::*;

  logic clk   = 1'b0;
  logic pclk  = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // A run with clk slower than pclk checks that the handshake holds for any
  // clock ratio
  always #(CLK_HALF_PERIOD) clk = !clk;
  always #2500 pclk = !pclk;

  logic rst;
  logic preset;

  cte_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .reset     (rst)
  );

  cte_reset_sync u_preset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (1'b0),
    .reset     (preset)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [11:0]       paddr   = '0;
  logic              psel    = 1'b0;
  logic              penable = 1'b0;
  logic              pwrite  = 1'b0;
  logic [31:0]       pwdata  = '0;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;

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
  logic [EVENTS-1:0] events = '0;

  logic              table_request;
  logic              table_write;
  logic              table_tunnel;
  logic [7:0]        table_index;
  logic [1:0]        table_way;
  logic [127:0]      table_wdata;
  logic              table_done = 1'b0;
  logic [127:0]      table_rdata = '0;
  logic              mbist_start;

  cte_apb u_apb (
    .pclk           (pclk),
    .preset         (preset),
    .apb_paddr      (paddr),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_pwdata     (pwdata),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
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
    .test_enable    (1'b0),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .cfg            (cfg),
    .nexthop        (nexthop),
    .encap_busy     (1'b0),
    .decap_busy     (1'b0),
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
    .mbist_running  (1'b0),
    .mbist_done     (1'b0),
    .mbist_pass     (1'b0),
    .mbist_fail     (10'd0)
  );

  // ---------------------------------------------------------------------------
  // Table responder
  // ---------------------------------------------------------------------------

  // Answers a request after five cycles. A read returns the index and way
  // in every byte pair; a write is kept for the check.
  logic [127:0] written_entry;
  int           request_cycles;

  always @(posedge clk) begin
    table_done <= 1'b0;
    if (table_request && !table_done) begin
      request_cycles <= request_cycles + 1;
      if (request_cycles == 4) begin
        table_done     <= 1'b1;
        request_cycles <= 0;
        if (table_write) begin
          written_entry <= table_wdata;
        end else begin
          table_rdata <= {8{table_tunnel, 5'd0, table_way, table_index}};
        end
      end
    end else begin
      request_cycles <= 0;
    end
  end

  // The reset case must catch a request in flight
  logic aborted_in_flight = 1'b0;

  always @(posedge pclk) begin
    if (u_apb.request_p && u_apb.link_reset_p) begin
      aborted_in_flight <= 1'b1;
    end
  end

  // clk edges of the watched counter's latest event and of the latest counter
  // access, with the carry seen at that access
  localparam int WATCHED = EV_REASM_DONE;

  int   clk_count   = 0;
  int   event_edge  = -100;
  int   access_edge = -100;
  logic carry_at_access;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (u_regs.event_q[WATCHED]) begin
      event_edge <= clk_count;
    end
    if (u_regs.stage1_q && u_regs.in_counter_q) begin
      access_edge     <= clk_count;
      carry_at_access <= u_regs.count_carry_q[WATCHED];
    end
  end

  // ---------------------------------------------------------------------------
  // APB tasks
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    paddr   <= addr;
    pwrite  <= write;
    pwdata  <= wdata;
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    rdata   = prdata;
    error   = pslverr;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error !== expect_error) begin
      $error("write %h: pslverr %b, expected %b", addr, error, expect_error);
      errors++;
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, addr, '0, rdata, error);
    if (error !== 1'b0 || rdata !== expected) begin
      $error("read %h: %h (pslverr %b), expected %h", addr, rdata, error, expected);
      errors++;
    end
  endtask

  // Two reads with the second setup phase in the cycle after the first
  // completes, as a master without idle cycles drives them
  task automatic check_pair(input logic [11:0] first_addr, input logic [31:0] first_expected,
                            input logic [11:0] second_addr, input logic [31:0] second_expected);
    @(posedge pclk);
    paddr   <= first_addr;
    pwrite  <= 1'b0;
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    if (prdata !== first_expected) begin
      $error("first read %h: %h, expected %h", first_addr, prdata, first_expected);
      errors++;
    end
    paddr   <= second_addr;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    if (prdata !== second_expected) begin
      $error("second read %h: %h, expected %h", second_addr, prdata, second_expected);
      errors++;
    end
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Counter state and events
  // ---------------------------------------------------------------------------

  // The top bench cannot count to the top half, so the counter is loaded by
  // force between counter clock pulses.
  logic [31:0] load_value;

  task automatic load_counter(input logic [31:0] value);
    load_value = value;
    @(negedge clk);
    force u_regs.count_low_q[WATCHED]   = load_value[15:0];
    force u_regs.count_high_q[WATCHED]  = load_value[31:16];
    force u_regs.count_carry_q[WATCHED] = 1'b0;
    #10;
    release u_regs.count_low_q[WATCHED];
    release u_regs.count_high_q[WATCHED];
    release u_regs.count_carry_q[WATCHED];
  endtask

  task automatic pulse_events(input int n, input int count);
    repeat (count) begin
      @(posedge clk);
      events[n] <= 1'b1;
      @(posedge clk);
      events[n] <= 1'b0;
    end
    repeat (4) @(posedge clk);
  endtask

  // A read of the watched counter with one event placed the given number of
  // clk edges after the request crosses, then a second read. Returns both
  // values, the event's edge relative to the edge at which the first read
  // took the counter, and whether a carry was pending at that edge.
  task automatic read_with_event(input int offset, output logic [31:0] value,
                                 output logic [31:0] rest, output int position,
                                 output logic pending);
    logic error;
    fork
      apb_access(1'b0, REG_COUNTER + 12'(4 * WATCHED), '0, value, error);
      begin
        wait (u_apb.request_p);
        repeat (offset + 1) @(negedge clk);
        events[WATCHED] = 1'b1;
        @(negedge clk);
        events[WATCHED] = 1'b0;
      end
    join
    position = event_edge - access_edge;
    pending  = carry_at_access;
    repeat (4) @(posedge clk);
    apb_access(1'b0, REG_COUNTER + 12'(4 * WATCHED), '0, rest, error);
  endtask

  // Sweep of one event across the clear edge of a read with clear-on-read,
  // from the given start value. An event at the clear edge or after it is
  // left in the counter, one before it is in the value read, or dropped by a
  // full counter.
  task automatic clear_edge_sweep(input logic [31:0] start, input string name);
    logic [31:0] value;
    logic [31:0] rest;
    logic [31:0] want;
    int          position;
    logic        pending;
    bit          met;
    bit          carried;
    bit          need_carry;

    met        = 0;
    carried    = 0;
    need_carry = start[15:0] == 16'hFFFF && start != 32'hFFFF_FFFF;

    // The request crosses in a varying number of clk edges, so a pass can
    // step over the clear edge. Up to four passes are made.
    for (int step = 0; step < 8 || (step < 32 && !(met && (carried || !need_carry))); step++) begin
      int offset;
      offset = step % 8;
      load_counter(start);
      read_with_event(offset, value, rest, position, pending);
      if (position < 0) begin
        want = (start == 32'hFFFF_FFFF) ? start : start + 1;
        if (value !== want || rest !== 32'd0) begin
          $error("%s: event %0d edges before the clear edge, read %h then %h, expected %h then 0",
                 name, -position, value, rest, want);
          errors++;
        end
        if (position == -1 && pending) begin
          carried = 1;
        end
      end else begin
        if (value !== start || rest !== 32'd1) begin
          $error("%s: event %0d edges after the clear edge, read %h then %h, expected %h then 1",
                 name, position, value, rest, start);
          errors++;
        end
        if (position == 0) begin
          met = 1;
        end
      end
    end
    if (!met) begin
      $error("%s: no event met the clear edge", name);
      errors++;
    end
    if (need_carry && !carried) begin
      $error("%s: no read met a pending carry", name);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] rdata;
  logic        error;

  initial begin
    request_cycles = 0;
    repeat (4) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge pclk);

    // Reset values and plain registers
    check_reg(REG_ID, CTE_ID_VALUE);
    check_reg(REG_CTRL, 32'h0000_0002);
    check_reg(REG_TIMEOUT, 32'h0000_03E8);
    check_reg(REG_TICK_DIV, 32'h0000_044C);
    check_reg(REG_UDP_PORT, 32'h0000_147F);
    check_reg(REG_TTL, 32'h0000_0040);
    check_reg(12'h01C, 32'h0);
    write_reg(REG_TTL, 32'hFFFF_FF21);
    check_reg(REG_TTL, 32'h0000_0021);
    check_pair(REG_TTL, 32'h0000_0021, REG_UDP_PORT, 32'h0000_147F);
    write_reg(REG_SRC_MAC_LO, 32'hCCDD_EEFF);
    write_reg(REG_SRC_MAC_HI, 32'h1234_AABB);
    check_reg(REG_SRC_MAC_HI, 32'h0000_AABB);
    if (cfg.src_mac !== 48'hAABB_CCDD_EEFF || cfg.ttl !== 8'h21) begin
      $error("cfg %h %h", cfg.src_mac, cfg.ttl);
      errors++;
    end
    write_reg(REG_NEXTHOP + 12'h3C, 32'h0000_5566);
    write_reg(REG_NEXTHOP + 12'h38, 32'h7788_99AA);
    check_reg(REG_NEXTHOP + 12'h38, 32'h7788_99AA);
    check_reg(REG_NEXTHOP + 12'h3C, 32'h0000_5566);
    if (nexthop[7] !== 48'h5566_7788_99AA) begin
      $error("nexthop 7 %h", nexthop[7]);
      errors++;
    end

    // Counter and interrupt
    write_reg(REG_IRQ_ENABLE, 32'h0000_0001);
    repeat (3) begin
      @(posedge clk);
      events[EV_ENCAP_MISS] <= 1'b1;
      @(posedge clk);
      events[EV_ENCAP_MISS] <= 1'b0;
    end
    check_reg(REG_COUNTER + 12'(4 * EV_ENCAP_MISS), 32'd3);
    check_reg(REG_IRQ_STATUS, 32'h0000_0001);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1) begin
      $error("irq not raised");
      errors++;
    end
    write_reg(REG_IRQ_STATUS, 32'h0000_0001);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0) begin
      $error("irq not cleared");
      errors++;
    end
    write_reg(REG_COUNTER + 12'(4 * EV_ENCAP_MISS), 32'd0);
    check_reg(REG_COUNTER + 12'(4 * EV_ENCAP_MISS), 32'd0);

    // Table write and read
    write_reg(REG_TABLE_DATA + 12'h0, 32'h1111_1111);
    write_reg(REG_TABLE_DATA + 12'h4, 32'h2222_2222);
    write_reg(REG_TABLE_DATA + 12'h8, 32'h3333_3333);
    write_reg(REG_TABLE_DATA + 12'hC, 32'h4444_4444);
    write_reg(REG_TABLE_ADDR, 32'h0001_0042);
    write_reg(REG_TABLE_CMD, 32'd1);
    check_reg(REG_TABLE_CMD, 32'd0);
    if (written_entry !== 128'h4444_4444_3333_3333_2222_2222_1111_1111) begin
      $error("table write %h", written_entry);
      errors++;
    end
    write_reg(REG_TABLE_ADDR, 32'h0000_0243);
    write_reg(REG_TABLE_CMD, 32'd2);
    check_reg(REG_TABLE_CMD, 32'd0);
    check_reg(REG_TABLE_DATA + 12'h0, 32'h0243_0243);
    check_reg(REG_TABLE_DATA + 12'h4, 32'h0243_0243);
    check_reg(REG_TABLE_DATA + 12'h8, 32'h0);

    // Core reset during an access
    fork
      begin
        apb_access(1'b1, REG_TTL, 32'h0000_0099, rdata, error);
        if (error !== 1'b1 || rdata !== 32'd0) begin
          $error("access across core reset: pslverr %b prdata %h", error, rdata);
          errors++;
        end
      end
      begin
        wait (u_apb.request_p);
        #1200;
        rst_n = 1'b0;
        #40000;
        rst_n = 1'b1;
      end
    join

    // Accesses fail until the clk half has left reset
    error = 1'b1;
    for (int attempt = 0; attempt < 20 && error; attempt++) begin
      apb_access(1'b0, REG_ID, '0, rdata, error);
      if (error && rdata !== 32'd0) begin
        $error("read during core reset returned %h", rdata);
        errors++;
      end
    end
    if (!aborted_in_flight) begin
      $error("the core reset did not meet a request in flight");
      errors++;
    end
    if (error) begin
      $error("core reset never ended");
      errors++;
    end
    check_reg(REG_TTL, 32'h0000_0040);
    check_reg(REG_SRC_MAC_LO, 32'h0);

    // APB reset during a write that has reached the clk domain
    fork
      apb_access(1'b1, REG_TTL, 32'h0000_0077, rdata, error);
      begin
        wait (u_apb.access_request);
        #1000;
        presetn = 1'b0;
      end
    join_any
    disable fork;
    psel    <= 1'b0;
    penable <= 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    check_reg(REG_TTL, 32'h0000_0077);
    check_reg(REG_ID, CTE_ID_VALUE);

    // Clear-on-read
    check_reg(REG_ID, 32'h4354_4503);
    write_reg(REG_CTRL, 32'h0000_0006);
    check_reg(REG_CTRL, 32'h0000_0006);
    pulse_events(WATCHED, 3);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd3);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd0);
    clear_edge_sweep(32'd41, "low count");
    clear_edge_sweep(32'h0000_FFFF, "carry into bit 16");

    // Full counter and a carry at the top, from a forced state
    write_reg(REG_CTRL, 32'h0000_0002);
    load_counter(32'hFFFF_FFFF);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
    pulse_events(WATCHED, 2);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
    load_counter(32'hFFFF_FFFD);
    pulse_events(WATCHED, 3);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
    load_counter(32'hFFFE_FFFF);
    pulse_events(WATCHED, 1);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_0000);
    write_reg(REG_CTRL, 32'h0000_0006);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_0000);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd0);
    load_counter(32'hFFFF_FFFF);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'hFFFF_FFFF);
    check_reg(REG_COUNTER + 12'(4 * WATCHED), 32'd0);
    clear_edge_sweep(32'hFFFF_FFFF, "full counter");
    clear_edge_sweep(32'hFFFE_FFFF, "carry into the full top half");

    if (errors == 0) begin
      $display("PASS cte_control_tb");
    end else begin
      $display("FAIL cte_control_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $error("time-out");
    $finish;
  end

endmodule
