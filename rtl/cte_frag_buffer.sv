// =============================================================================
// cte_frag_buffer.sv : fragment buffer banks, line assembly, arbitration
// =============================================================================

module cte_frag_buffer
  import cte_pkg::*;
#(
  parameter int LINE_SLOTS = 2
) (
  input  logic                    clk,
  input  logic                    rst,

  // Beat writes, two beats to a line
  input  logic                    write_valid,
  input  logic [9:0]              write_line,
  input  logic                    write_upper,
  input  logic                    write_end,
  input  logic [DATA_BITS-1:0]    write_data,

  // Line reads
  input  logic                    read_valid,
  input  logic [9:0]              read_line,
  output logic                    read_grant,
  output logic                    line_valid,
  output logic [2*DATA_BITS-1:0]  line_data,
  input  logic                    line_pop,
  output logic                    busy,

  input  bist_t                   bist,
  output logic [3:0]              bist_fail
);

  localparam int BANKS      = 4;
  localparam int LINE_WIDTH = 2 * DATA_BITS;
  localparam int SLOT_BITS  = (LINE_SLOTS > 1) ? $clog2(LINE_SLOTS) : 1;
  localparam int COUNT_BITS = $clog2(LINE_SLOTS + 1);

  // ---------------------------------------------------------------------------
  // Line assembly
  // ---------------------------------------------------------------------------

  logic [DATA_BITS-1:0]  lower_half;
  logic [LINE_WIDTH-1:0] write_line_data;
  logic [9:0]            write_line_address;
  logic                  write_pending;

  always_ff @(posedge clk) begin
    if (write_valid && !write_upper) begin
      lower_half <= write_data;
    end
  end

  // A fragment that ends on a lower half writes its beat into both halves,
  // because the banks have no write mask and the upper half is never read.
  always_ff @(posedge clk) begin
    if (write_valid && write_end) begin
      write_line_data[LINE_WIDTH-1:DATA_BITS] <= write_data;
      write_line_data[DATA_BITS-1:0]          <= write_upper ? lower_half : write_data;
      write_line_address                      <= write_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid && write_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  // Writes always win, so the write side never stalls. A read that meets a
  // write on its bank waits one cycle, after which the two streams alternate.
  logic [COUNT_BITS-1:0] reserved;
  logic                  read_conflict;
  logic                  read_room;

  assign read_conflict = write_pending && (write_line_address[1:0] == read_line[1:0]);
  assign read_room     = reserved < COUNT_BITS'(LINE_SLOTS);
  assign read_grant    = read_valid && !read_conflict && read_room;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                 bank_ce;
  logic [BANKS-1:0]                 bank_we;
  logic [BANKS-1:0][7:0]            bank_address;
  logic [BANKS-1:0][LINE_WIDTH-1:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_we[b]      = write_pending && (write_line_address[1:0] == 2'(b));
      bank_ce[b]      = bank_we[b] || (read_grant && (read_line[1:0] == 2'(b)));
      bank_address[b] = bank_we[b] ? write_line_address[9:2] : read_line[9:2];
    end
  end

  cte_sram_256x256 u_bank0 (
    .clk       (clk),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_address[0]),
    .wdata     (write_line_data),
    .rdata     (bank_rdata[0]),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  cte_sram_256x256 u_bank1 (
    .clk       (clk),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_address[1]),
    .wdata     (write_line_data),
    .rdata     (bank_rdata[1]),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  cte_sram_256x256 u_bank2 (
    .clk       (clk),
    .ce        (bank_ce[2]),
    .we        (bank_we[2]),
    .addr      (bank_address[2]),
    .wdata     (write_line_data),
    .rdata     (bank_rdata[2]),
    .bist      (bist),
    .bist_fail (bist_fail[2])
  );

  cte_sram_256x256 u_bank3 (
    .clk       (clk),
    .ce        (bank_ce[3]),
    .we        (bank_we[3]),
    .addr      (bank_address[3]),
    .wdata     (write_line_data),
    .rdata     (bank_rdata[3]),
    .bist      (bist),
    .bist_fail (bist_fail[3])
  );

  // ---------------------------------------------------------------------------
  // Read data slots
  // ---------------------------------------------------------------------------

  logic                                 read_pending;
  logic [1:0]                           read_bank;
  logic [LINE_SLOTS-1:0][LINE_WIDTH-1:0] slot_data;
  logic [SLOT_BITS-1:0]                 slot_write;
  logic [SLOT_BITS-1:0]                 slot_read;
  logic [COUNT_BITS-1:0]                slot_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank <= read_line[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      slot_data[slot_write] <= bank_rdata[read_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= '0;
      slot_read  <= '0;
      slot_count <= '0;
      reserved   <= '0;
    end else begin
      if (read_pending) begin
        slot_write <= (slot_write == SLOT_BITS'(LINE_SLOTS - 1)) ? '0 : slot_write + 1'b1;
      end
      if (line_pop) begin
        slot_read <= (slot_read == SLOT_BITS'(LINE_SLOTS - 1)) ? '0 : slot_read + 1'b1;
      end
      slot_count <= slot_count + COUNT_BITS'(read_pending) - COUNT_BITS'(line_pop);
      reserved   <= reserved + COUNT_BITS'(read_grant) - COUNT_BITS'(line_pop);
    end
  end

  assign line_valid = slot_count != '0;
  assign line_data  = slot_data[slot_read];
  assign busy       = write_pending || (reserved != '0);

endmodule
