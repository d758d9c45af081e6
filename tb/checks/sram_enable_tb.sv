// =============================================================================
// sram_enable_tb.sv : macro enables in idle and traffic periods
// =============================================================================

`timescale 1ps / 1ps

module sram_enable_tb;

  localparam time CLK_PERIOD   = 909ps;
  localparam time PCLK_PERIOD  = 5000ps;
  localparam int  IDLE_CYCLES  = 2000;
  localparam int  DRAIN_CYCLES = 3000;
  localparam int  MACROS       = 10;
  localparam int  WAIT_LIMIT   = 20000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;

  logic [127:0] encap_in_tdata;
  logic [15:0]  encap_in_tkeep;
  logic         encap_in_tlast;
  logic [15:0]  encap_in_tuser;
  logic         encap_in_tvalid;
  logic         encap_in_tready;
  logic [127:0] decap_out_tdata;
  logic [15:0]  decap_out_tkeep;
  logic         decap_out_tlast;
  logic [15:0]  decap_out_tuser;
  logic         decap_out_tvalid;
  logic         decap_out_tready;
  logic [127:0] decap_in_tdata;
  logic [15:0]  decap_in_tkeep;
  logic         decap_in_tlast;
  logic [15:0]  decap_in_tuser;
  logic         decap_in_tvalid;
  logic         decap_in_tready;
  logic [127:0] encap_out_tdata;
  logic [15:0]  encap_out_tkeep;
  logic         encap_out_tlast;
  logic [15:0]  encap_out_tuser;
  logic         encap_out_tvalid;
  logic         encap_out_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  cte dut (.*);

  // ---------------------------------------------------------------------------
  // Enable counters, one for each macro
  // ---------------------------------------------------------------------------

  string macro_names [MACROS] = '{
    "u_bank0", "u_bank1", "u_bank2", "u_bank3",
    "u_station0", "u_station1", "u_station2", "u_station3",
    "u_tunnel0", "u_tunnel1"};

  logic [MACROS-1:0] macro_clk;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;

  assign macro_clk = {dut.u_tunnel_read.u_tunnel1.u_macro.clk, dut.u_tunnel_read.u_tunnel0.u_macro.clk,
                      dut.u_station_lookup.u_station3.u_macro.clk, dut.u_station_lookup.u_station2.u_macro.clk,
                      dut.u_station_lookup.u_station1.u_macro.clk, dut.u_station_lookup.u_station0.u_macro.clk,
                      dut.u_reasm.u_buffer.u_bank3.u_macro.clk, dut.u_reasm.u_buffer.u_bank2.u_macro.clk,
                      dut.u_reasm.u_buffer.u_bank1.u_macro.clk, dut.u_reasm.u_buffer.u_bank0.u_macro.clk};
  assign macro_ce  = {dut.u_tunnel_read.u_tunnel1.u_macro.ce_in, dut.u_tunnel_read.u_tunnel0.u_macro.ce_in,
                      dut.u_station_lookup.u_station3.u_macro.ce_in, dut.u_station_lookup.u_station2.u_macro.ce_in,
                      dut.u_station_lookup.u_station1.u_macro.ce_in, dut.u_station_lookup.u_station0.u_macro.ce_in,
                      dut.u_reasm.u_buffer.u_bank3.u_macro.ce_in, dut.u_reasm.u_buffer.u_bank2.u_macro.ce_in,
                      dut.u_reasm.u_buffer.u_bank1.u_macro.ce_in, dut.u_reasm.u_buffer.u_bank0.u_macro.ce_in};
  assign macro_we  = {dut.u_tunnel_read.u_tunnel1.u_macro.we_in, dut.u_tunnel_read.u_tunnel0.u_macro.we_in,
                      dut.u_station_lookup.u_station3.u_macro.we_in, dut.u_station_lookup.u_station2.u_macro.we_in,
                      dut.u_station_lookup.u_station1.u_macro.we_in, dut.u_station_lookup.u_station0.u_macro.we_in,
                      dut.u_reasm.u_buffer.u_bank3.u_macro.we_in, dut.u_reasm.u_buffer.u_bank2.u_macro.we_in,
                      dut.u_reasm.u_buffer.u_bank1.u_macro.we_in, dut.u_reasm.u_buffer.u_bank0.u_macro.we_in};

  bit counting;
  int enables  [MACROS];
  int writes   [MACROS];
  int unknowns [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_count
    always @(posedge macro_clk[m]) begin
      if (counting) begin
        if ($isunknown(macro_ce[m])) begin
          unknowns[m]++;
        end else if (macro_ce[m]) begin
          enables[m]++;
          if (macro_we[m] === 1'b1) begin
            writes[m]++;
          end
        end
      end
    end
  end

  task automatic clear_counts();
    for (int m = 0; m < MACROS; m++) begin
      enables[m]  = 0;
      writes[m]   = 0;
      unknowns[m] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expected accesses, counted from the stimulus
  // ---------------------------------------------------------------------------

  int expected_reads  [MACROS];
  int expected_writes [MACROS];
  int failures;

  task automatic report_period(string period);
    for (int m = 0; m < MACROS; m++) begin
      int reads;
      reads = enables[m] - writes[m];
      $display("SRAM_ENABLE_COUNT %s %s enables %0d writes %0d reads %0d unknown %0d expected_writes %0d expected_reads %0d",
               period, macro_names[m], enables[m], writes[m], reads, unknowns[m],
               expected_writes[m], expected_reads[m]);
      if (unknowns[m] != 0 || writes[m] != expected_writes[m] || reads != expected_reads[m]) begin
        failures++;
        $display("SRAM_ENABLE_MISS %s %s", period, macro_names[m]);
      end
    end
  endtask

  task automatic expect_nothing();
    for (int m = 0; m < MACROS; m++) begin
      expected_reads[m]  = 0;
      expected_writes[m] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(posedge pclk);
    apb_paddr   <= address;
    apb_pwrite  <= write;
    apb_pwdata  <= data;
    apb_psel    <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 200);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $fatal(1, "APB access to %h failed (ready %b, error %b)", address, apb_pready, apb_pslverr);
    end
    rdata = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  task automatic table_write(input bit tunnel, input logic [7:0] index, input logic [1:0] way,
                             input logic [127:0] entry);
    logic [31:0] status;
    int polls = 0;
    for (int w = 0; w < 4; w++) begin
      apb_write(12'h104 + 12'(4 * w), entry[32*w +: 32]);
    end
    apb_write(12'h100, {15'd0, tunnel, 6'd0, way, index});
    apb_write(12'h114, 32'd1);
    do begin
      apb_read(12'h114, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) begin
      $fatal(1, "table write did not complete");
    end
    if (tunnel) begin
      expected_writes[8]++;
      expected_writes[9]++;
    end else begin
      expected_writes[4 + way]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Encap frames
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] hash(input logic [47:0] mac);
    return mac[7:0] ^ mac[15:8] ^ mac[23:16] ^ mac[31:24] ^ mac[39:32] ^ mac[47:40];
  endfunction

  task automatic send_encap(input logic [47:0] da, input int length);
    byte unsigned bytes [$];
    for (int i = 5; i >= 0; i--) bytes.push_back(da[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(8'h20 + 8'(i));
    bytes.push_back(8'h08);
    bytes.push_back(8'h00);
    while (bytes.size() < length) bytes.push_back(8'(bytes.size()));
    send_beats(1'b0, bytes);
    for (int w = 0; w < 4; w++) begin
      expected_reads[4 + w]++;
    end
  endtask

  task automatic send_beats(input bit decap, input byte unsigned bytes [$]);
    int beats = (bytes.size() + 15) / 16;
    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] data = '0;
      logic [15:0]  keep = '0;
      int waited = 0;
      for (int lane = 0; lane < 16; lane++) begin
        if (16 * beat + lane < bytes.size()) begin
          data[8*lane +: 8] = bytes[16 * beat + lane];
          keep[lane]        = 1'b1;
        end
      end
      if (decap) begin
        decap_in_tdata  <= data;
        decap_in_tkeep  <= keep;
        decap_in_tlast  <= (beat == beats - 1);
        decap_in_tuser  <= (beat == 0) ? 16'(bytes.size()) : 16'd0;
        decap_in_tvalid <= 1'b1;
        do begin
          @(posedge clk);
          waited++;
        end while (decap_in_tready !== 1'b1 && waited < WAIT_LIMIT);
        decap_in_tvalid <= 1'b0;
      end else begin
        encap_in_tdata  <= data;
        encap_in_tkeep  <= keep;
        encap_in_tlast  <= (beat == beats - 1);
        encap_in_tuser  <= (beat == 0) ? 16'(bytes.size()) : 16'd0;
        encap_in_tvalid <= 1'b1;
        do begin
          @(posedge clk);
          waited++;
        end while (encap_in_tready !== 1'b1 && waited < WAIT_LIMIT);
        encap_in_tvalid <= 1'b0;
      end
      if (waited >= WAIT_LIMIT) begin
        $fatal(1, "%s input never ready at beat %0d", decap ? "decap" : "encap", beat);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Decap fragments
  // ---------------------------------------------------------------------------

  // One CAPWAP fragment of `payload` bytes at byte `offset` of its frame.
  // Each fragment is stored from a block boundary in lines of 32 bytes, and
  // a block of 8 lines starts on bank 0, so line i of a fragment is in bank
  // i mod 4. Every line is written once and read once on readout.
  task automatic send_fragment(input logic [15:0] fragment_id, input int offset, input int payload,
                               input bit last);
    byte unsigned bytes [$];
    int total = 20 + 8 + 8 + payload;
    logic [31:0] sum = 0;
    byte unsigned ip [20];
    logic [23:0] word0;

    for (int i = 0; i < 6; i++) bytes.push_back(8'h02);
    for (int i = 0; i < 6; i++) bytes.push_back(8'h04);
    bytes.push_back(8'h08);
    bytes.push_back(8'h00);
    ip = '{8'h45, 8'h00, 8'(total >> 8), 8'(total), 8'h00, 8'h01, 8'h40, 8'h00, 8'h40, 8'd17,
           8'h00, 8'h00, 8'd10, 8'd0, 8'd0, 8'd7, 8'd10, 8'd0, 8'd0, 8'd1};
    for (int i = 0; i < 20; i += 2) sum += {ip[i], ip[i + 1]};
    sum = (sum & 32'hffff) + (sum >> 16);
    sum = (sum & 32'hffff) + (sum >> 16);
    ip[10] = ~sum[15:8];
    ip[11] = ~sum[7:0];
    foreach (ip[i]) bytes.push_back(ip[i]);
    bytes.push_back(8'h30);
    bytes.push_back(8'h00);
    bytes.push_back(8'h14);
    bytes.push_back(8'h7f);
    bytes.push_back(8'((16 + payload) >> 8));
    bytes.push_back(8'(16 + payload));
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    word0 = {5'd2, 5'd0, 5'd1, 1'b1, 1'b1, last, 6'd0};
    bytes.push_back(8'h00);
    bytes.push_back(word0[23:16]);
    bytes.push_back(word0[15:8]);
    bytes.push_back(word0[7:0]);
    bytes.push_back(fragment_id[15:8]);
    bytes.push_back(fragment_id[7:0]);
    bytes.push_back(8'(offset >> 8));
    bytes.push_back(8'(offset));
    for (int i = 0; i < payload; i++) bytes.push_back(8'(offset + i));
    send_beats(1'b1, bytes);

    for (int line = 0; line < (payload + 31) / 32; line++) begin
      expected_writes[line % 4]++;
      expected_reads[line % 4]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    static logic [47:0] stations [4] = '{48'h00_11_22_33_44_01, 48'h00_11_22_33_44_02,
                                  48'h00_11_22_33_44_03, 48'h00_11_22_33_44_04};

    rst_n            = 1'b0;
    presetn          = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    encap_in_tdata   = '0;
    encap_in_tkeep   = '0;
    encap_in_tlast   = 1'b0;
    encap_in_tuser   = '0;
    encap_in_tvalid  = 1'b0;
    decap_in_tdata   = '0;
    decap_in_tkeep   = '0;
    decap_in_tlast   = 1'b0;
    decap_in_tuser   = '0;
    decap_in_tvalid  = 1'b0;
    decap_out_tready = 1'b1;
    encap_out_tready = 1'b1;
    apb_paddr        = '0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_pwdata       = '0;

    #40ns;
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (10) @(posedge clk);

    // Idle, then register writes that touch no table
    clear_counts();
    expect_nothing();
    counting = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    apb_write(12'h020, 32'h0a0b_0c0d);
    apb_write(12'h024, 32'h0000_0e0f);
    apb_write(12'h028, 32'h0a00_0001);
    apb_write(12'h080, 32'h1111_2222);
    apb_write(12'h084, 32'h0000_3333);
    repeat (100) @(posedge clk);
    report_period("idle");

    // Table loads and traffic
    clear_counts();
    for (int s = 0; s < 4; s++) begin
      table_write(1'b0, hash(stations[s]), 2'(s), {64'd0, 3'd0, 4'd1, 1'b1, 8'(s), stations[s]});
    end
    for (int t = 0; t < 4; t++) begin
      table_write(1'b1, 8'(t), 2'd0, {7'd0, 5'd1, 4'd0, 48'h00aa_bbcc_dd00 + 48'(t), 2'd0, 14'd1500,
                                      16'd5247, 32'h0a00_0100 + 32'(t)});
    end
    apb_write(12'h004, 32'h0000_0003);
    repeat (20) @(posedge clk);

    // The failing run of the check forces one macro's enable during lookups
    if ($test$plusargs("force_ce")) begin
      fork
        begin
          repeat (5) @(posedge clk);
          force dut.u_station_lookup.u_station2.u_macro.ce_in = 1'b1;
          repeat (20) @(posedge clk);
          release dut.u_station_lookup.u_station2.u_macro.ce_in;
        end
      join_none
    end

    foreach (stations[s]) begin
      send_encap(stations[s], 64 + 16 * s);
      expected_reads[8]++;
      expected_reads[9]++;
    end
    send_encap(48'h00_99_99_99_99_99, 80);
    send_encap(48'h00_99_99_99_99_98, 64);
    send_fragment(16'd1, 0, 64, 1'b0);
    send_fragment(16'd2, 0, 136, 1'b0);
    send_fragment(16'd1, 64, 40, 1'b1);
    send_fragment(16'd2, 136, 72, 1'b1);
    send_fragment(16'd3, 0, 200, 1'b0);
    send_fragment(16'd3, 200, 8, 1'b1);
    repeat (DRAIN_CYCLES) @(posedge clk);
    report_period("traffic");

    // Idle again after the traffic has drained
    clear_counts();
    expect_nothing();
    repeat (IDLE_CYCLES) @(posedge clk);
    report_period("drained");
    counting = 1'b0;

    for (int n = 0; n < 14; n++) begin
      apb_read(12'h200 + 12'(4 * n), value);
      $display("SRAM_ENABLE_COUNTER %0d %0d", n, value);
    end
    $display("SRAM_ENABLE_RESULT failures %0d", failures);
    if (failures != 0) begin
      $error("%0d macro enable counts differ from the accesses", failures);
    end
    $finish;
  end

endmodule
