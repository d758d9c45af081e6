// =============================================================================
// power_window_tb.sv : top bench with a switching dump window
// =============================================================================

module power_window_tb;

  timeunit 1ns;
  timeprecision 1ps;

  cte_tb bench ();

  real   from_ns;
  real   to_ns;
  string dump_file;

  // Power analysis matches the dump to cell pins, so the dump goes one level
  // into the cell instances of the netlist.
  initial begin : dump_window
    if (!$value$plusargs("window_from_ns=%f", from_ns) ||
        !$value$plusargs("window_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", dump_file)) begin
      $error("POWER_WINDOW missing +window_from_ns, +window_to_ns or +dump_file");
      $finish;
    end
    if (to_ns <= from_ns) begin
      $error("POWER_WINDOW empty window %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
    $dumpfile(dump_file);
    #(from_ns);
    $dumpvars(2, bench.dut);
    $display("POWER_WINDOW_START %0.3f", $realtime);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER_WINDOW_END %0.3f errors %0d", $realtime, cte_tb_pkg::cte_tb_report::errors);
    $finish;
  end

endmodule
