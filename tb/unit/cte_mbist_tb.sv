// =============================================================================
// cte_mbist_tb.sv : smoke test of the March controller and wrappers
// =============================================================================

`timescale 1ps / 1ps

module cte_mbist_tb;
  import cte_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #455 clk = !clk;

  logic       start = 1'b0;
  logic       running;
  logic       done;
  logic       pass;
  logic [9:0] fail;
  logic       drain;
  logic       closed = 1'b0;
  logic       flush_request;
  logic       flush_done = 1'b0;
  bist_t      bist;
  logic [9:0] bist_fail;

  cte_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .running       (running),
    .done          (done),
    .pass          (pass),
    .fail          (fail),
    .drain         (drain),
    .encap_closed  (closed),
    .decap_closed  (closed),
    .encap_busy    (1'b0),
    .decap_busy    (1'b0),
    .table_busy    (1'b0),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Ten wrappers, functional ports idle
  // ---------------------------------------------------------------------------

  logic [255:0] bank_rdata    [4];
  logic [63:0]  small_rdata   [6];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cte_sram_256x256 u_sram (
      .clk       (clk),
      .ce        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .wdata     ('0),
      .rdata     (bank_rdata[b]),
      .bist      (bist),
      .bist_fail (bist_fail[b])
    );
  end

  for (genvar m = 0; m < 6; m++) begin : g_small
    cte_sram_256x64 u_sram (
      .clk       (clk),
      .ce        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .wdata     ('0),
      .rdata     (small_rdata[m]),
      .bist      (bist),
      .bist_fail (bist_fail[4 + m])
    );
  end

  // ---------------------------------------------------------------------------
  // Flush responder and bus checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    flush_done <= flush_request && !flush_done;
  end

  int accesses;
  int compares;

  always @(posedge clk) begin
    if (bist.ce) begin
      accesses <= accesses + 1;
    end
    if (bist.cmp) begin
      compares <= compares + 1;
    end
    if (bist.ce && !bist.sel) begin
      $error("macro enabled without the BIST selected");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int errors = 0;

  task automatic run_test(input logic [9:0] expected_fail);
    accesses = 0;
    compares = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (20) @(posedge clk);
    if (!drain || running !== 1'b1 || flush_request) begin
      $error("MBIST did not wait for the inputs to close");
      errors++;
    end
    closed <= 1'b1;
    wait (done);
    @(posedge clk);
    closed <= 1'b0;
    if (drain) begin
      $error("drain still set after done");
      errors++;
    end
    if (fail !== expected_fail || pass !== (expected_fail == '0)) begin
      $error("fail %b pass %b, expected fail %b", fail, pass, expected_fail);
      errors++;
    end
    if (accesses != 256 * 10 || compares != 256 * 5) begin
      $error("%0d accesses and %0d compares, expected 2560 and 1280", accesses, compares);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    run_test(10'd0);

    // A bit of tunnel macro 1 stuck at 0 must fail that macro alone
    force g_small[5].u_sram.rdata[17] = 1'b0;
    run_test(10'b10_0000_0000);
    release g_small[5].u_sram.rdata[17];

    // A bit of bank 2 stuck at 1
    force g_bank[2].u_sram.rdata[200] = 1'b1;
    run_test(10'b00_0000_0100);
    release g_bank[2].u_sram.rdata[200];

    if (errors == 0) begin
      $display("PASS cte_mbist_tb");
    end else begin
      $display("FAIL cte_mbist_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $error("time-out");
    $finish;
  end

endmodule
