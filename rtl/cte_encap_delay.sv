// =============================================================================
// cte_encap_delay.sv : encap payload delay FIFO with head register
// =============================================================================

module cte_encap_delay
  import cte_pkg::*;
#(
  parameter int DEPTH = 16
)
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic                 in_last,

  output logic                 head_valid,
  output logic [DATA_BITS-1:0] head_data,
  output logic                 head_last,
  input  logic                 pop,

  output logic                 busy
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][DATA_BITS:0] store_q;
  logic [POINTER_BITS-1:0]       write_q;
  logic [POINTER_BITS-1:0]       read_q;
  logic [POINTER_BITS:0]         count_q;
  logic                          head_valid_q;
  logic [DATA_BITS:0]            head_q;

  logic take;
  logic stored;
  logic bypass;
  logic write;
  logic read;

  // in_valid is an accepted beat, so in_ready must not depend on pop
  assign in_ready = count_q != (POINTER_BITS+1)'(DEPTH);
  assign take     = ~head_valid_q | pop;
  assign stored   = count_q != '0;
  assign read     = take & stored;
  assign bypass   = take & ~stored;
  assign write    = in_valid & ~bypass;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q      <= '0;
      read_q       <= '0;
      count_q      <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (write) begin
        write_q <= write_q + 1'b1;
      end
      if (read) begin
        read_q <= read_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(read);
      if (take) begin
        head_valid_q <= stored | in_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage and head
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (write) begin
      store_q[write_q] <= {in_last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      head_q <= store_q[read_q];
    end else if (bypass & in_valid) begin
      head_q <= {in_last, in_data};
    end
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_q[DATA_BITS-1:0];
  assign head_last  = head_q[DATA_BITS];
  assign busy       = head_valid_q | stored;

endmodule
