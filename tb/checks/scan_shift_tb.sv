// =============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain
// =============================================================================

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  PATTERN_BITS = 96;
  localparam time SHIFT_PERIOD = 10ns;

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

  cte dut (.*);

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  // One line a chain, written from the chain list by check_scan_shift.py:
  // index, length and inversion (1 when the chain inverts).
  int length    [CHAINS];
  bit inversion [CHAINS];
  int longest;

  initial begin
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inversion;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d %d", index, chain_length, chain_inversion) != 3 || index != i) begin
        $fatal(1, "chain table line %0d unreadable", i);
      end
      length[i]    = chain_length;
      inversion[i] = chain_inversion[0];
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  bit pattern [CHAINS][$];
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];

  initial begin
    static logic [31:0] state = 32'h1ace_b00c;

    rst_n            = 1'b1;
    presetn          = 1'b1;
    test_mode        = 1'b1;
    scan_en          = 1'b1;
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
    decap_out_tready = 1'b0;
    encap_out_tready = 1'b0;
    apb_paddr        = '0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_pwdata       = '0;

    #1ns;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
    end

    // Both test clocks pulse together at the shift period
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        bit value;
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        value = state[0];
        pattern[i].push_back(value);
        scan_in[i] = value;
      end
      #(SHIFT_PERIOD / 2);
      clk  = 1'b1;
      pclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk  = 1'b0;
      pclk = 1'b0;
      compare(cycle);
    end

    report();
    $finish;
  end

  // After edge k the chain output holds the bit shifted in at edge
  // k - length + 1, inverted once for each inverting flop.
  task automatic compare(int cycle);
    for (int i = 0; i < CHAINS; i++) begin
      int source;
      source = cycle - length[i] + 1;
      if (source >= 0 && checked[i] < PATTERN_BITS) begin
        bit expected;
        expected = pattern[i][source] ^ inversion[i];
        checked[i]++;
        if ($isunknown(scan_out[i])) begin
          unknowns[i]++;
        end else if (scan_out[i] !== expected) begin
          mismatches[i]++;
        end
        if ((scan_out[i] !== expected) && (mismatches[i] + unknowns[i] <= 2)) begin
          $display("SCAN_SHIFT_MISS chain %0d edge %0d scan_out %b expected %b", i, cycle, scan_out[i], expected);
        end
      end
    end
  endtask

  task automatic report();
    int failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN_SHIFT_CHAIN %0d length %0d inversion %0d checked %0d mismatches %0d unknown %0d",
               i, length[i], inversion[i], checked[i], mismatches[i], unknowns[i]);
      if (checked[i] != PATTERN_BITS || mismatches[i] != 0 || unknowns[i] != 0) begin
        failed++;
      end
    end
    $display("SCAN_SHIFT_RESULT chains %0d failed %0d", CHAINS, failed);
    if (failed != 0) begin
      $error("%0d scan chains failed to shift", failed);
    end
  endtask

endmodule
