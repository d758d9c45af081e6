// =============================================================================
// cte_encap_ingress.sv : encap input skid buffer and header capture
// =============================================================================

module cte_encap_ingress
  import cte_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 active,
  output logic                 wake,
  // verilator lint_off UNUSEDSIGNAL
  // only ENCAP_EN is read here
  input  cfg_t                 cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 drain,
  output logic                 closed,

  // encap_in port
  input  logic [DATA_BITS-1:0] encap_in_tdata,
  input  logic [KEEP_BITS-1:0] encap_in_tkeep,
  input  logic                 encap_in_tlast,
  // verilator lint_off UNUSEDSIGNAL
  // the input flags of tuser are 0
  input  logic [USER_BITS-1:0] encap_in_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 encap_in_tvalid,
  output logic                 encap_in_tready,

  // payload to cte_encap_frag
  input  logic                 accept_ok,
  output logic                 payload_valid,
  input  logic                 payload_ready,
  output logic [DATA_BITS-1:0] payload_data,
  output logic [KEEP_BITS-1:0] payload_keep,
  output logic                 payload_last,
  output logic                 payload_first,

  // frame fields to cte_station_lookup
  output logic                 frame_next,
  output logic                 frame_valid,
  output encap_frame_t         frame,

  output logic [EVENTS-1:0]    events
);

  // ---------------------------------------------------------------------------
  // Port acceptance
  // ---------------------------------------------------------------------------

  logic       ready_q;
  logic       in_frame_q;
  logic [1:0] spacing_q;
  logic       closed_q;
  logic       open;
  logic       accept;
  logic       first_accept;

  assign open            = cfg.encap_en & ~drain;
  assign encap_in_tready = ready_q & active;
  assign accept          = encap_in_tvalid & encap_in_tready;
  assign first_accept    = accept & ~in_frame_q;

  // ---------------------------------------------------------------------------
  // Output register and skid register
  // ---------------------------------------------------------------------------

  logic                 payload_valid_q;
  logic [DATA_BITS-1:0] payload_data_q;
  logic [KEEP_BITS-1:0] payload_keep_q;
  logic                 payload_last_q;
  logic                 payload_first_q;

  logic                 skid_valid_q;
  logic [DATA_BITS-1:0] skid_data_q;
  logic [KEEP_BITS-1:0] skid_keep_q;
  logic                 skid_last_q;
  logic                 skid_first_q;

  logic                 output_free;
  logic                 output_load;
  logic                 skid_load;
  logic                 payload_valid_next;
  logic                 skid_valid_next;
  logic                 in_frame_next;
  logic [1:0]           spacing_next;
  logic                 first_allowed;

  assign output_free        = ~payload_valid_q | payload_ready;
  assign output_load        = output_free & (skid_valid_q | accept);
  assign skid_load          = accept & ~output_free;
  assign payload_valid_next = ~output_free | skid_valid_q | accept;
  assign skid_valid_next    = (skid_valid_q & ~output_free) | skid_load;
  assign in_frame_next      = accept ? ~encap_in_tlast : in_frame_q;

  // Keep first beats at least four edges apart, so the lookup stages can
  // hold a frame's fields in place even when a short frame breaks the rule
  // of at least 60 bytes.
  always_comb begin
    if (first_accept) begin
      spacing_next = 2'd3;
    end else if (spacing_q != 2'd0) begin
      spacing_next = spacing_q - 2'd1;
    end else begin
      spacing_next = 2'd0;
    end
  end

  // The ready register is loaded one cycle ahead, so accept_ok is sampled on
  // the edge before the one that takes a first beat. cte_encap_frag keeps
  // accept_ok at 1 from its rise until it takes a first beat.
  assign first_allowed = open & accept_ok & (spacing_next == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q         <= 1'b0;
      in_frame_q      <= 1'b0;
      spacing_q       <= 2'd0;
      closed_q        <= 1'b1;
      payload_valid_q <= 1'b0;
      skid_valid_q    <= 1'b0;
    end else begin
      ready_q         <= ~skid_valid_next & (in_frame_next | first_allowed);
      in_frame_q      <= in_frame_next;
      spacing_q       <= spacing_next;
      closed_q        <= ~open & ~in_frame_next & ~payload_valid_next;
      payload_valid_q <= payload_valid_next;
      skid_valid_q    <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      payload_data_q  <= skid_valid_q ? skid_data_q  : encap_in_tdata;
      payload_keep_q  <= skid_valid_q ? skid_keep_q  : encap_in_tkeep;
      payload_last_q  <= skid_valid_q ? skid_last_q  : encap_in_tlast;
      payload_first_q <= skid_valid_q ? skid_first_q : ~in_frame_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data_q  <= encap_in_tdata;
      skid_keep_q  <= encap_in_tkeep;
      skid_last_q  <= encap_in_tlast;
      skid_first_q <= ~in_frame_q;
    end
  end

  assign payload_valid = payload_valid_q;
  assign payload_data  = payload_data_q;
  assign payload_keep  = payload_keep_q;
  assign payload_last  = payload_last_q;
  assign payload_first = payload_first_q;

  // ---------------------------------------------------------------------------
  // Header capture
  // ---------------------------------------------------------------------------

  logic [13:0][7:0]          first_bytes;
  logic                      frame_valid_q;
  encap_frame_t              frame_q;

  assign first_bytes = encap_in_tdata[111:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid_q <= 1'b0;
    end else begin
      frame_valid_q <= first_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (first_accept) begin
      frame_q.da        <= {first_bytes[0], first_bytes[1], first_bytes[2],
                            first_bytes[3], first_bytes[4], first_bytes[5]};
      frame_q.sa        <= {first_bytes[6], first_bytes[7], first_bytes[8],
                            first_bytes[9], first_bytes[10], first_bytes[11]};
      frame_q.ethertype <= {first_bytes[12], first_bytes[13]};
      frame_q.length    <= encap_in_tuser[USER_LEN_LSB +: LEN_BITS];
    end
  end

  assign frame_valid = frame_valid_q;
  assign frame       = frame_q;

  // The lookup must run on the edge after a first beat, so it is woken while
  // the port can take one.
  assign frame_next = ready_q & ~in_frame_q & active;

  // ---------------------------------------------------------------------------
  // Status, events and wake
  // ---------------------------------------------------------------------------

  assign closed = closed_q;

  always_comb begin
    events                     = '0;
    events[EV_ENCAP_FRAMES_IN] = frame_valid_q;
  end

  // A change of open that closed_q has not followed yet also wakes the unit,
  // so closed and the ready register settle while no traffic is offered.
  assign wake = (encap_in_tvalid & (ready_q | in_frame_q | open))
              | payload_valid_q
              | frame_valid_q
              | (spacing_q != 2'd0)
              | (open == closed_q);

endmodule
