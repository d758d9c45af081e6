// =============================================================================
// cte_apb.sv : APB slave and handshake to the clk domain
// =============================================================================

module cte_apb
  import cte_pkg::*;
(
  // APB, pclk domain
  input  logic        pclk,
  input  logic        preset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Register access, clk domain
  input  logic        clk,
  input  logic        rst,
  output logic        access_request,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        irq_level
);

  // The access crosses as a four-phase handshake. request_p and
  // acknowledge_c each pass a cte_sync, and the data held beside them is
  // taken only once the synchronized flag is seen.
  //
  // A core reset sets link_reset_c, which keeps the clk half idle until the
  // pclk half has seen it, has ended any access in flight with an error and
  // has dropped its request (reset_seen_p, returned through a cte_sync).
  // Only then can the clk half take a request again, so no request from
  // before the reset is served after it.
  //
  // Minimum rst_n length: the returned reset_seen_c must not be left over
  // from an earlier reset when rst ends. From the fall of rst_n that takes
  // one clk edge to set link_reset_c, up to three pclk edges to reach the
  // pclk half, one more pclk edge for reset_seen_p after the request has
  // dropped and up to three clk edges back, 4 x 0.909 + 4 x 5.0 = 23.6 ns.
  // The specified 40 ns covers it. A single short reset is still safe,
  // because link_reset_c holds until the pclk half answers.
  //
  // presetn: a request that the clk half has already taken runs to its end
  // there. busy_c is set from the edge that sees request_c until the clk
  // half is idle again, and the pclk half starts no request while busy_p or
  // acknowledge_p is 1, so the answer to an abandoned write cannot complete
  // a later access. This holds for any clk period below the four pclk
  // periods of the shortest presetn.

  // ---------------------------------------------------------------------------
  // Crossing flags
  // ---------------------------------------------------------------------------

  logic request_p;
  logic request_c;
  logic acknowledge_c;
  logic acknowledge_p;
  logic busy_c;
  logic busy_p;
  logic link_reset_c;
  logic link_reset_p;
  logic reset_seen_p;
  logic reset_seen_c;

  cte_sync #(.WIDTH(2)) u_sync_to_clk (
    .clk (clk),
    .d   ({request_p, reset_seen_p}),
    .q   ({request_c, reset_seen_c})
  );

  cte_sync #(.WIDTH(4)) u_sync_to_pclk (
    .clk (pclk),
    .d   ({acknowledge_c, busy_c, link_reset_c, irq_level}),
    .q   ({acknowledge_p, busy_p, link_reset_p, irq})
  );

  // ---------------------------------------------------------------------------
  // pclk half
  // ---------------------------------------------------------------------------

  logic [11:2] hold_addr_p;
  logic        hold_write_p;
  logic [31:0] hold_wdata_p;
  logic [31:0] response_rdata_c;
  logic        response_error_c;
  logic        open_access;
  logic        launch;
  logic        refuse;

  // The core counts as in reset for four more pclk edges after link_reset_p
  // falls, so that every access starting within four pclk periods of the
  // rst_n release ends with pslverr, as the interface states, however the
  // synchronizers happen to fall.
  logic [2:0] reset_tail_p;
  logic       core_reset_p;

  always_ff @(posedge pclk) begin
    if (preset) begin
      reset_tail_p <= '0;
    end else if (link_reset_p) begin
      reset_tail_p <= 3'd4;
    end else if (reset_tail_p != 3'd0) begin
      reset_tail_p <= reset_tail_p - 3'd1;
    end
  end

  assign core_reset_p = link_reset_p || reset_tail_p != 3'd0;

  assign open_access = apb_psel && !apb_pready && !request_p;
  assign launch      = open_access && !core_reset_p && !acknowledge_p && !busy_p;
  assign refuse      = open_access && apb_penable && core_reset_p;

  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_addr_p  <= apb_paddr[11:2];
      hold_write_p <= apb_pwrite;
      hold_wdata_p <= apb_pwdata;
    end
  end

  // Response data from the clk half is steady while acknowledge_p is 1
  always_ff @(posedge pclk) begin
    if (preset) begin
      request_p    <= 1'b0;
      reset_seen_p <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      reset_seen_p <= link_reset_p && !request_p;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      if (request_p) begin
        if (link_reset_p) begin
          request_p   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (acknowledge_p) begin
          request_p   <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error_c;
          apb_prdata  <= response_rdata_c;
        end
      end else if (refuse) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (launch) begin
        request_p <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk half
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ANSWER
  } state_e;

  state_e state_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_reset_c <= 1'b1;
    end else if (reset_seen_c && !request_c) begin
      link_reset_c <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset_c) begin
      state_c        <= IDLE;
      access_request <= 1'b0;
      acknowledge_c  <= 1'b0;
      busy_c         <= 1'b0;
    end else begin
      access_request <= 1'b0;
      busy_c         <= request_c || state_c != IDLE;
      case (state_c)
        IDLE: begin
          if (request_c) begin
            state_c        <= ACCESS;
            access_request <= 1'b1;
          end
        end

        ACCESS: begin
          if (access_done) begin
            state_c       <= ANSWER;
            acknowledge_c <= 1'b1;
          end
        end

        ANSWER: begin
          if (!request_c) begin
            state_c       <= IDLE;
            acknowledge_c <= 1'b0;
          end
        end

        default: begin
          state_c <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_c == IDLE && request_c) begin
      access_addr  <= hold_addr_p;
      access_write <= hold_write_p;
      access_wdata <= hold_wdata_p;
    end
  end

  always_ff @(posedge clk) begin
    if (state_c == ACCESS && access_done) begin
      response_rdata_c <= access_rdata;
      response_error_c <= access_error;
    end
  end

endmodule
