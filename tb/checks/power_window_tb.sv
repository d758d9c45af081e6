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
  real   even_rate;

  // Power analysis matches the dump to cell pins, so the dump goes one level
  // into the cell instances of the netlist. Without a dump file the bench
  // runs to its own end, which gives the window of a variant run.
  initial begin : dump_window
    if (!$value$plusargs("dump_file=%s", dump_file))
      disable dump_window;
    if (!$value$plusargs("window_from_ns=%f", from_ns) ||
        !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $error("POWER_WINDOW missing +window_from_ns or +window_to_ns");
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

  // Partial load spread evenly over every cycle. The partial run sets frames
  // at line rate with gaps; this replaces them by the same mean rate as soon
  // as the run sets them, and leaves the run's final reset of the rate alone.
  initial begin : even_spread
    if (!$value$plusargs("even_rate=%f", even_rate))
      disable even_spread;
    $display("POWER_EVEN_RATE %0.3f", even_rate);
    forever begin
      @(bench.u_decap_source.gap_per_beat);
      if (bench.u_decap_source.gap_per_beat != 0.0) begin
        bench.u_decap_source.gap_per_beat = 0.0;
        bench.u_decap_source.rate         = even_rate;
      end
    end
  end

endmodule
