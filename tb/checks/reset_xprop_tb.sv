// =============================================================================
// reset_xprop_tb.sv : unknown control outputs after minimum resets
// =============================================================================

`timescale 1ps / 1ps

module reset_xprop_tb;

  localparam time CLK_PERIOD    = 909ps;
  localparam time PCLK_PERIOD   = 5000ps;
  localparam time RST_LENGTH    = 40ns;
  localparam time PRESET_LENGTH = 4 * PCLK_PERIOD;
  localparam time WATCH_LENGTH  = 2us;
  localparam int  APB_TIMEOUT   = 64;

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
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 9;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS] = '{
    "encap_in_tready", "decap_in_tready", "decap_out_tvalid", "decap_out_tlast",
    "encap_out_tvalid", "encap_out_tlast", "apb_pready", "apb_pslverr", "irq"};

  assign controls = {irq, apb_pslverr, apb_pready, encap_out_tlast, encap_out_tvalid,
                     decap_out_tlast, decap_out_tvalid, decap_in_tready, encap_in_tready};

  bit watching;
  int samples;
  int unknown_samples;
  int unknown_by_port [CONTROLS];

  task automatic sample(string edge_name);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknown_samples++;
        unknown_by_port[i]++;
        if (unknown_by_port[i] <= 3) begin
          $display("RESET_XPROP_UNKNOWN %s at %0t ps on %s", control_names[i], $time, edge_name);
        end
      end
    end
  endtask

  // Both edges of both clocks, just before each edge
  always @(posedge clk or negedge clk) if (watching) sample("clk");
  always @(posedge pclk or negedge pclk) if (watching) sample("pclk");

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Data inputs stay unknown throughout; only the handshake and mode inputs
  // are driven, as a system would during reset.
  initial begin
    rst_n            = 1'b0;
    presetn          = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = 'x;
    encap_in_tdata   = 'x;
    encap_in_tkeep   = 'x;
    encap_in_tlast   = 'x;
    encap_in_tuser   = 'x;
    encap_in_tvalid  = 1'b0;
    decap_in_tdata   = 'x;
    decap_in_tkeep   = 'x;
    decap_in_tlast   = 'x;
    decap_in_tuser   = 'x;
    decap_in_tvalid  = 1'b0;
    decap_out_tready = 1'b1;
    encap_out_tready = 1'b1;
    apb_paddr        = 'x;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 'x;
    apb_pwdata       = 'x;

    fork
      #(PRESET_LENGTH) presetn = 1'b1;
      #(RST_LENGTH) rst_n = 1'b1;
    join

    // Watch from the release of the longer reset
    watching = 1'b1;
    #(WATCH_LENGTH / 2);
    apb_read_id();
    #(WATCH_LENGTH / 2);
    watching = 1'b0;

    $display("RESET_XPROP_RESULT samples %0d unknown %0d", samples, unknown_samples);
    for (int i = 0; i < CONTROLS; i++) begin
      $display("RESET_XPROP_PORT %s unknown %0d", control_names[i], unknown_by_port[i]);
    end
    if (unknown_samples != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // First APB access
  // ---------------------------------------------------------------------------

  task automatic apb_read_id();
    int cycles;

    @(posedge pclk);
    apb_paddr   <= 12'h000;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    $display("RESET_XPROP_APB ready %b slverr %b prdata %h after %0d cycles",
             apb_pready, apb_pslverr, apb_prdata, cycles);
    if (apb_pready !== 1'b1) begin
      unknown_samples++;
      $display("RESET_XPROP_UNKNOWN apb_pready never rose on the first access");
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr   <= 'x;
    apb_pwrite  <= 'x;
  endtask

endmodule
