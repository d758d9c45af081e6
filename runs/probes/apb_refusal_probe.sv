// =============================================================================
// apb_refusal_probe.sv : refusal of APB accesses after a core reset
// =============================================================================

// A probe of the run record, not a test: make and CI do not run it. Each trial
// holds rst_n and presetn low together for 60 ns, releases presetn `lead` ns
// before rst_n (after it where negative), and sets up one read of TTL on a
// pclk edge `k` periods after the first pclk edge after the rise of rst_n. It
// prints whether the read was refused, with the setup edge's distance from
// both rises.
module apb_refusal_probe;
  timeunit 1ns;
  timeprecision 1ps;
  import cte_pkg::*;

  logic clk = 1'b0, pclk = 1'b0, rst_n = 1'b0, presetn = 1'b0;
  real  clk_phase, pclk_phase;

  initial begin
    if (!$value$plusargs("clk_phase=%f", clk_phase)) clk_phase = 0.25;
    #(clk_phase);
    forever begin clk = 1'b1; #0.4; clk = 1'b0; #0.4; end
  end
  initial begin
    if (!$value$plusargs("pclk_phase=%f", pclk_phase)) pclk_phase = 1.337;
    #(pclk_phase);
    forever begin pclk = 1'b1; #2.5; pclk = 1'b0; #2.5; end
  end

  logic [127:0] decap_out_tdata, encap_out_tdata;
  logic [15:0]  decap_out_tkeep, decap_out_tuser, encap_out_tkeep, encap_out_tuser;
  logic         decap_out_tlast, decap_out_tvalid, encap_out_tlast, encap_out_tvalid;
  logic         encap_in_tready, decap_in_tready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0, apb_prdata;
  logic         apb_pready, apb_pslverr, irq;
  logic [15:0]  scan_out;

  cte dut (
    .clk(clk), .rst_n(rst_n),
    .encap_in_tdata(128'h0), .encap_in_tkeep(16'h0), .encap_in_tlast(1'b0),
    .encap_in_tuser(16'h0), .encap_in_tvalid(1'b0), .encap_in_tready(encap_in_tready),
    .decap_out_tdata(decap_out_tdata), .decap_out_tkeep(decap_out_tkeep),
    .decap_out_tlast(decap_out_tlast), .decap_out_tuser(decap_out_tuser),
    .decap_out_tvalid(decap_out_tvalid), .decap_out_tready(1'b1),
    .decap_in_tdata(128'h0), .decap_in_tkeep(16'h0), .decap_in_tlast(1'b0),
    .decap_in_tuser(16'h0), .decap_in_tvalid(1'b0), .decap_in_tready(decap_in_tready),
    .encap_out_tdata(encap_out_tdata), .encap_out_tkeep(encap_out_tkeep),
    .encap_out_tlast(encap_out_tlast), .encap_out_tuser(encap_out_tuser),
    .encap_out_tvalid(encap_out_tvalid), .encap_out_tready(1'b1),
    .pclk(pclk), .presetn(presetn),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  realtime last_pclk_edge;
  always @(posedge pclk) last_pclk_edge = $realtime;

  // one trial: reset, release, one read set up on edge k after the rise
  task automatic trial(input real lead, input real offset, input int k);
    realtime rst_rise, preset_rise, setup_at;
    logic    error;
    logic [31:0] data;
    // reset both for 60 ns, away from the access
    @(negedge pclk);
    rst_n = 1'b0; presetn = 1'b0;
    #60.0;
    #(offset);
    if (lead >= 0.0) begin
      presetn = 1'b1; preset_rise = $realtime;
      #(lead);
      rst_n = 1'b1; rst_rise = $realtime;
    end else begin
      rst_n = 1'b1; rst_rise = $realtime;
      #(-lead);
      presetn = 1'b1; preset_rise = $realtime;
    end
    // edge k after the rise of rst_n (k = 1 is the first edge after it)
    @(posedge pclk);
    repeat (k - 1) @(posedge pclk);
    // psel now, so that the next edge is the setup edge
    #0.1;
    apb_paddr = REG_TTL; apb_pwrite = 0; apb_psel = 1; apb_penable = 0;
    @(posedge pclk);
    setup_at = $realtime;
    #0.1;
    apb_penable = 1;
    do @(posedge pclk); while (!apb_pready);
    error = apb_pslverr;
    data  = apb_prdata;
    #0.1;
    apb_psel = 0; apb_penable = 0;
    $display("TRIAL lead=%0.3f setup_after_rst=%0.3f setup_after_preset=%0.3f refused=%0d data=%h",
             lead, setup_at - rst_rise, setup_at - preset_rise, error, data);
    repeat (4) @(posedge pclk);
  endtask

  int unsigned rs = 1;
  function automatic real frand(input real lo, input real hi);
    rs = rs * 1103515245 + 12345;
    return lo + (hi - lo) * real'((rs >> 8) & 32'hffff) / 65535.0;
  endfunction

  initial begin
    int count, seed;
    if (!$value$plusargs("count=%d", count)) count = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rs = seed;
    #20.0;
    for (int t = 0; t < count; t++) begin
      real lead;
      lead = frand(-12.0, 25.0);
      for (int k = 4; k <= 11; k++)
        trial(lead, frand(0.0, 5.0), k);
    end
    $display("PROBE DONE");
    $finish;
  end
endmodule
