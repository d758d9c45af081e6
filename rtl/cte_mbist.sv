// =============================================================================
// cte_mbist.sv : March C- controller for the ten macros
// =============================================================================

module cte_mbist
  import cte_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  // Control from the register file
  input  logic       start,
  output logic       running,
  output logic       done,
  output logic       pass,
  output logic [9:0] fail,

  // Drain and flush
  output logic       drain,
  input  logic       encap_closed,
  input  logic       decap_closed,
  input  logic       encap_busy,
  input  logic       decap_busy,
  input  logic       table_busy,
  output logic       flush_request,
  input  logic       flush_done,

  // BIST bus to the SRAM wrappers
  output bist_t      bist,
  input  logic [9:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FLUSH,
    SETTLE,
    MARCH,
    FINISH
  } state_e;

  // March C- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0
  localparam int ELEMENTS = 6;

  // Both directions must look idle for this many cycles in a row, which
  // covers the registered busy flags and a beat handed between units.
  localparam int QUIET_CYCLES = 4;

  // Cycles with the BIST selected before the first access and after the last
  // compare. They cover the unit gate enables and the two-stage compare in
  // the wrappers.
  localparam int SETTLE_CYCLES = 6;

  state_e     state_q;
  logic [2:0] count_q;
  logic [2:0] element_q;
  logic       write_phase_q;
  logic [7:0] address_q;
  logic       quiet;
  logic       last_address;
  logic       element_end;
  logic       has_read;
  logic       has_write;
  logic       down;
  logic       read_value;
  logic       write_value;

  // ---------------------------------------------------------------------------
  // Element decode
  // ---------------------------------------------------------------------------

  assign has_read     = element_q != 3'd0;
  assign has_write    = element_q != 3'(ELEMENTS - 1);
  assign down         = element_q == 3'd3 || element_q == 3'd4;
  assign read_value   = element_q == 3'd2 || element_q == 3'd4;
  assign write_value  = element_q == 3'd1 || element_q == 3'd3;
  assign last_address = down ? address_q == 8'd0 : address_q == 8'd255;
  assign element_end  = last_address && (write_phase_q || !has_write);

  assign quiet = encap_closed && decap_closed && !encap_busy && !decap_busy && !table_busy;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= IDLE;
      count_q       <= '0;
      element_q     <= '0;
      write_phase_q <= 1'b0;
      address_q     <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            count_q <= '0;
          end
        end

        DRAIN: begin
          if (!quiet) begin
            count_q <= '0;
          end else if (count_q == 3'(QUIET_CYCLES - 1)) begin
            state_q <= FLUSH;
          end else begin
            count_q <= count_q + 3'd1;
          end
        end

        FLUSH: begin
          if (flush_done) begin
            state_q <= SETTLE;
            count_q <= '0;
          end
        end

        SETTLE: begin
          if (count_q == 3'(SETTLE_CYCLES - 1)) begin
            state_q       <= MARCH;
            element_q     <= '0;
            write_phase_q <= 1'b1;
            address_q     <= '0;
          end else begin
            count_q <= count_q + 3'd1;
          end
        end

        MARCH: begin
          if (element_end) begin
            if (element_q == 3'(ELEMENTS - 1)) begin
              state_q <= FINISH;
              count_q <= '0;
            end else begin
              element_q     <= element_q + 3'd1;
              write_phase_q <= 1'b0;
              address_q     <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (has_read && has_write && !write_phase_q) begin
            write_phase_q <= 1'b1;
          end else begin
            write_phase_q <= !has_read;
            address_q     <= down ? address_q - 8'd1 : address_q + 8'd1;
          end
        end

        FINISH: begin
          if (count_q == 3'(SETTLE_CYCLES - 1)) begin
            state_q <= IDLE;
          end else begin
            count_q <= count_q + 3'd1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // BIST bus
  // ---------------------------------------------------------------------------

  // The compare flags follow a read by one bus cycle, when its data is on
  // the wrapper's rdata.
  logic read_expect_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist <= '0;
    end else begin
      bist.sel   <= state_q == SETTLE || state_q == MARCH || state_q == FINISH;
      bist.clear <= state_q == SETTLE;
      bist.ce    <= state_q == MARCH;
      bist.we    <= state_q == MARCH && write_phase_q;
      bist.addr  <= address_q;
      bist.wbit  <= write_value;
      bist.cmp   <= bist.ce && !bist.we;
      bist.ebit  <= read_expect_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_expect_q <= 1'b0;
    end else if (state_q == MARCH) begin
      read_expect_q <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Status and handshakes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      done          <= 1'b0;
      pass          <= 1'b0;
      fail          <= '0;
      drain         <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      if (state_q == IDLE && start) begin
        running <= 1'b1;
        done    <= 1'b0;
        pass    <= 1'b0;
        fail    <= '0;
        drain   <= 1'b1;
      end
      if (state_q == FINISH && count_q == 3'(SETTLE_CYCLES - 1)) begin
        running <= 1'b0;
        done    <= 1'b1;
        pass    <= bist_fail == '0;
        fail    <= bist_fail;
        drain   <= 1'b0;
      end
      flush_request <= (state_q == DRAIN && quiet && count_q == 3'(QUIET_CYCLES - 1)) ||
                       (state_q == FLUSH && !flush_done);
    end
  end

endmodule
