// =============================================================================
// cte_apb_reset_tb.sv : presetn swept across APB accesses
// =============================================================================

`timescale 1ps / 1ps

module cte_apb_reset_tb #(
  parameter int CLK_HALF_PERIOD = 400
);
  import cte_pkg::*;

  // Window around the launch edge in which either outcome is allowed
  localparam int WINDOW = 1000;

  // A master that is not reset by presetn discards a response this soon
  // after the fall
  localparam int DISCARD = 6000;

  localparam int WATCHED    = EV_DECAP_MALFORMED;
  localparam int START      = 100_000;
  localparam int PRESET_LOW = 20_000;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // clk starts off the pclk grid, so that no two edges meet and the phase
  // between the clocks moves from one trial to the next
  initial begin
    #137;
    forever #(CLK_HALF_PERIOD) clk = !clk;
  end

  always #2500 pclk = !pclk;

  logic rst;
  logic preset;

  cte_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .reset     (rst)
  );

  cte_reset_sync u_preset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (1'b0),
    .reset     (preset)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [11:0]       paddr   = '0;
  logic              psel    = 1'b0;
  logic              penable = 1'b0;
  logic              pwrite  = 1'b0;
  logic [31:0]       pwdata  = '0;
  logic [31:0]       prdata;
  logic              pready;
  logic              pslverr;
  logic              irq;

  logic              access_request;
  logic              access_write;
  logic [11:2]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;
  logic              access_error;
  logic              irq_level;

  cfg_t              cfg;
  logic [15:0][47:0] nexthop;
  logic              config_settle;
  logic [EVENTS-1:0] events = '0;

  logic              table_request;
  logic              table_write;
  logic              table_tunnel;
  logic [7:0]        table_index;
  logic [1:0]        table_way;
  logic [127:0]      table_wdata;
  logic              mbist_start;

  cte_apb u_apb (
    .pclk           (pclk),
    .preset         (preset),
    .apb_paddr      (paddr),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_pwdata     (pwdata),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .irq            (irq),
    .clk            (clk),
    .rst            (rst),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .irq_level      (irq_level)
  );

  cte_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .access_request (access_request),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .cfg            (cfg),
    .nexthop        (nexthop),
    .config_settle  (config_settle),
    .encap_busy     (1'b0),
    .decap_busy     (1'b0),
    .events         (events),
    .irq            (irq_level),
    .table_request  (table_request),
    .table_write    (table_write),
    .table_tunnel   (table_tunnel),
    .table_index    (table_index),
    .table_way      (table_way),
    .table_wdata    (table_wdata),
    .table_done     (1'b0),
    .table_rdata    ('0),
    .mbist_start    (mbist_start),
    .mbist_running  (1'b0),
    .mbist_done     (1'b0),
    .mbist_pass     (1'b0),
    .mbist_fail     (10'd0)
  );

  // ---------------------------------------------------------------------------
  // Probes at the register file
  // ---------------------------------------------------------------------------

  // Counter accesses of the watched counter (value at the access edge and
  // whether it cleared), SRC_IP writes and request rises. The outcome of a
  // trial is judged at the pins wherever they show it, and the probes give
  // the value that a cut read cleared.
  longint      probe_times[$];
  logic [31:0] probe_values[$];
  bit          probe_clears[$];
  longint      write_times[$];
  longint      request_times[$];

  always @(posedge clk) begin
    if (u_regs.stage1_q && u_regs.in_counter_q && u_regs.word_q[3:0] == 4'(WATCHED)) begin
      probe_times.push_back($time);
      probe_values.push_back({u_regs.count_high_q[WATCHED] + 16'(u_regs.count_carry_q[WATCHED]),
                              u_regs.count_low_q[WATCHED]});
      probe_clears.push_back(u_regs.counter_clear_stage);
    end
    if (u_regs.write_stage && u_regs.word_q == REG_SRC_IP[11:2]) begin
      write_times.push_back($time);
    end
  end

  always @(posedge u_apb.request_p) begin
    request_times.push_back($time);
  end

  // Every access that reaches the register file, as address, direction and
  // data
  logic [63:0] taken[$];

  always @(posedge clk) begin
    if (access_request) begin
      taken.push_back({access_write, 19'd0, access_addr, 2'd0, access_wdata});
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  bit events_on = 0;
  int given     = 0;

  always @(negedge clk) begin
    events[WATCHED] <= 1'b0;
    if (events_on && $urandom_range(1, 0) == 1) begin
      events[WATCHED] <= 1'b1;
      given++;
    end
  end

  // The counter is set by force between counter clock pulses, with no event
  // in flight
  logic [31:0] load_value;

  task automatic load_counter(input logic [31:0] value);
    load_value = value;
    @(negedge clk);
    force u_regs.count_low_q[WATCHED]   = load_value[15:0];
    force u_regs.count_high_q[WATCHED]  = load_value[31:16];
    force u_regs.count_carry_q[WATCHED] = 1'b0;
    #10;
    release u_regs.count_low_q[WATCHED];
    release u_regs.count_high_q[WATCHED];
    release u_regs.count_carry_q[WATCHED];
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  int errors = 0;

  // held 0: the master is reset by presetn and ends its access at the first
  // pclk edge that finds presetn low. held 1: the master is not reset, keeps
  // the access until it is answered and discards an answer that comes less
  // than DISCARD after presetn fell. Both change their outputs only after
  // pclk edges.
  longint fall_time = -1;
  int     counted_discarded;

  task automatic wait_answer(input bit held, output bit accepted, output logic [31:0] value,
                             output logic error, output longint completion);
    accepted   = 0;
    value      = '0;
    error      = 1'b0;
    completion = -1;
    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      @(posedge pclk);
      if (!held && !presetn) begin
        psel    <= 1'b0;
        penable <= 1'b0;
        return;
      end
      if (pready && fall_time >= 0 && $time > fall_time && $time - fall_time < DISCARD) begin
        counted_discarded++;
      end else if (pready) begin
        accepted   = 1;
        value      = prdata;
        error      = pslverr;
        completion = $time;
        psel       <= 1'b0;
        penable    <= 1'b0;
        return;
      end
    end
    $error("access %h not answered after 40 pclk edges", paddr);
    errors++;
    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

  // Drives the setup phase after the current edge; the next edge is the
  // setup edge
  task automatic setup_phase(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    paddr   <= addr;
    pwrite  <= write;
    pwdata  <= wdata;
    psel    <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
  endtask

  task automatic plain_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] value);
    bit     accepted;
    logic   error;
    longint completion;
    @(posedge pclk);
    setup_phase(write, addr, wdata);
    wait_answer(1, accepted, value, error, completion);
    if (error !== 1'b0) begin
      $error("access %h outside a reset trial ended with pslverr", addr);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // One trial
  // ---------------------------------------------------------------------------

  typedef enum int {
    WRITE,
    READ_CLEAR,
    READ_PLAIN
  } kind_e;

  // Tallies by kind, pair and master
  int     counted_effect [3][2][2];
  int     counted_none   [3][2][2];
  int     counted_window [3][2][2];
  int     counted_lost   [3][2][2];
  int     last_none      [3][2][2];
  int     first_effect   [3][2][2];
  int     last_lost      [3][2][2];
  int     counted_trials;
  int     counted_forced;
  int     launch_checked;
  longint shortest = 1_000_000;
  longint longest  = 0;
  logic   forced_flag;

  // presetn falls at the launch edge plus the offset. A lone access is set up
  // from idle, so its launch edge is its setup edge. The second access of a
  // pair is set up on the completion edge of a read before it, so its launch
  // edge is the second edge after that completion. With force set, the
  // request flag takes the value opposite to the simulation's just after the
  // launch edge, as it can where presetn falls in the window and the flag's
  // reset input changes close to the edge.
  task automatic trial(input kind_e kind, input bit pair, input bit held, input int offset,
                       input bit force_flag);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] readback;
    logic [31:0] value;
    logic [31:0] first_value;
    logic        error;
    bit          accepted;
    bit          effect;
    bit          cut;
    bit          in_window;
    longint      completion;
    longint      launch_at;
    longint      fall_at;
    longint      rise_at;
    longint      trial_start;
    int          clears;
    int          writes;
    int          first_clear;
    longint      lost;
    longint      returned;
    string       name;
    logic [11:0] address;

    name = $sformatf("%s %s, %s master, presetn %0d ps from the launch edge%s",
                     kind.name(), pair ? "after a read" : "alone", held ? "held" : "reset",
                     offset, force_flag ? ", flag forced" : "");

    // Starting state
    old_value = $urandom;
    new_value = ~old_value;
    case (kind)
      WRITE:      plain_access(1'b1, REG_CTRL, 32'h2, value);
      READ_CLEAR: plain_access(1'b1, REG_CTRL, 32'h6, value);
      READ_PLAIN: plain_access(1'b1, REG_CTRL, 32'h2, value);
    endcase
    if (kind == WRITE) begin
      plain_access(1'b1, REG_SRC_IP, old_value, value);
      address = REG_SRC_IP;
    end else begin
      load_counter(START);
      address = REG_COUNTER + 12'(4 * WATCHED);
    end
    repeat (3) @(posedge pclk);
    probe_times.delete();
    probe_values.delete();
    probe_clears.delete();
    write_times.delete();
    request_times.delete();
    taken.delete();
    given       = 0;
    events_on   = kind != WRITE;
    trial_start = $time;

    // Access and presetn
    launch_at = -1;
    fall_time = -1;
    @(posedge pclk);
    fork
      begin
        if (pair) begin
          setup_phase(1'b0, REG_TTL, '0);
          do begin
            @(posedge pclk);
          end while (!pready);
          if (prdata !== 32'h40) begin
            $error("%s: first read of the pair returns %h", name, prdata);
            errors++;
          end
          launch_at = $time + 10_000;
          setup_phase(kind == WRITE, address, new_value);
        end else begin
          launch_at = $time + 5_000;
          setup_phase(kind == WRITE, address, new_value);
        end
        wait_answer(held, accepted, value, error, completion);
      end
      begin
        wait (launch_at >= 0);
        fall_at = launch_at + offset;
        rise_at = fall_at + PRESET_LOW;
        #(fall_at - $time);
        presetn   = 1'b0;
        fall_time = $time;
        #(PRESET_LOW);
        presetn = 1'b1;
      end
      begin
        if (force_flag) begin
          wait (launch_at >= 0);
          #(launch_at + 1 - $time);
          forced_flag = !u_apb.request_p;
          force u_apb.request_p = forced_flag;
          #1;
          release u_apb.request_p;
        end
      end
    join

    // Settle, stop the events and read back
    repeat (8) @(posedge pclk);
    events_on = 0;
    repeat (4) @(posedge clk);
    plain_access(1'b0, address, '0, readback);

    // Only the accesses of the trial reach the registers: the read of the
    // pair, the access under test and the read back. The data of a read is
    // not compared.
    foreach (taken[i]) begin
      logic [63:0] access;
      access = taken[i][63] ? taken[i] : {taken[i][63:32], 32'd0};
      if (access !== {kind == WRITE, 19'd0, address, kind == WRITE ? new_value : 32'd0} &&
          access !== {1'b0, 19'd0, address, 32'd0} &&
          !(pair && i == 0 && access === {20'd0, REG_TTL, 32'd0})) begin
        $error("%s: access %0d reached the registers as %s %h, data %h", name, i,
               taken[i][63] ? "write" : "read", taken[i][43:32], taken[i][31:0]);
        errors++;
      end
    end

    // A request raised before the fall, where no reset intervened, must rise
    // on the launch edge that the interface defines
    if (!force_flag && offset > WINDOW) begin
      longint raised;
      raised = -1;
      foreach (request_times[i]) begin
        if (raised < 0 && request_times[i] > launch_at - 9_000) begin
          raised = request_times[i];
        end
      end
      launch_checked++;
      if (raised != launch_at) begin
        $error("%s: request raised at %0d ps, launch edge at %0d ps", name, raised - trial_start,
               launch_at - trial_start);
        errors++;
      end
    end

    // Cut: a reset master was not answered, a held one was answered only
    // after presetn rose, by the access launched again
    cut       = held ? completion > rise_at : !accepted;
    in_window = offset > -WINDOW && offset < WINDOW;
    counted_trials++;
    counted_forced    += force_flag;

    // Outcome at the pins, with what the probes saw kept for the account
    clears      = 0;
    first_clear = -1;
    for (int i = 0; i < probe_clears.size(); i++) begin
      if (probe_clears[i] && probe_times[i] < rise_at) begin
        clears++;
        if (first_clear < 0) begin
          first_clear = i;
        end
      end
    end
    writes = 0;
    foreach (write_times[i]) begin
      writes += write_times[i] < rise_at;
    end

    case (kind)
      WRITE: begin
        if (readback !== old_value && readback !== new_value) begin
          $error("%s: SRC_IP reads %h, neither the old %h nor the new %h", name, readback,
                 old_value, new_value);
          errors++;
        end
        effect = held ? writes > 0 : readback === new_value;
        if (!held && writes != int'(effect)) begin
          $error("%s: %0d register writes, SRC_IP reads %h", name, writes, readback);
          errors++;
        end
        if (held && (readback !== new_value || write_times.size() != (effect && cut ? 2 : 1))) begin
          $error("%s: held write made %0d times, SRC_IP reads %h", name, write_times.size(), readback);
          errors++;
        end
        if (accepted && error !== 1'b0) begin
          $error("%s: write answered with pslverr", name);
          errors++;
        end
      end

      READ_CLEAR: begin
        // Every count ends in exactly one clear, read back or lost
        longint cleared_sum;
        cleared_sum = 0;
        foreach (probe_clears[i]) begin
          cleared_sum += probe_clears[i] ? probe_values[i] : 0;
        end
        if (cleared_sum != START + given) begin
          $error("%s: clears add up to %0d of %0d counts", name, cleared_sum, START + given);
          errors++;
        end
        returned = readback + (accepted ? value : 0);
        lost     = START + given - returned;
        first_value = first_clear >= 0 ? probe_values[first_clear] : 32'd0;
        effect   = held ? (!cut || value < START) : readback < START;
        if (effect != (clears > 0)) begin
          $error("%s: outcome at the pins %0d, clears before the rise %0d", name, effect, clears);
          errors++;
        end
        if (effect && cut) begin
          if (lost != first_value || lost < START) begin
            $error("%s: %0d counts lost, %0d cleared by the cut read", name, lost, first_value);
            errors++;
          end
        end else if (lost != 0) begin
          $error("%s: %0d counts lost in a read that %s", name, lost,
                 effect ? "completed" : "had no effect");
          errors++;
        end
        if (clears > 1) begin
          $error("%s: %0d clears before presetn rose", name, clears);
          errors++;
        end
        if (accepted && (error !== 1'b0 || probe_values.size() < 2 ||
                                     value !== probe_values[probe_values.size() - 2])) begin
          $error("%s: answered %h (pslverr %b), not the value taken by the read", name, value, error);
          errors++;
        end
      end

      READ_PLAIN: begin
        effect = 0;
        foreach (probe_clears[i]) begin
          if (probe_clears[i]) begin
            $error("%s: a read with CLEAR_ON_READ at 0 cleared the counter", name);
            errors++;
          end
        end
        if (readback !== START + given) begin
          $error("%s: counter reads %0d after %0d counts", name, readback, START + given);
          errors++;
        end
        if (accepted && (error !== 1'b0 || probe_values.size() < 2 ||
                                     value !== probe_values[probe_values.size() - 2])) begin
          $error("%s: answered %h (pslverr %b), not the value taken by the read", name, value, error);
          errors++;
        end
      end
    endcase

    // The rule at the launch edge
    if (kind != READ_PLAIN) begin
      if (offset <= -WINDOW && effect) begin
        $error("%s: took effect", name);
        errors++;
      end
      if (offset >= WINDOW && !effect) begin
        $error("%s: had no effect", name);
        errors++;
      end
    end
    if (in_window) begin
      counted_window[kind][pair][held] += effect;
    end
    if (effect) begin
      counted_effect[kind][pair][held]++;
    end else begin
      counted_none[kind][pair][held]++;
    end
    if (kind == READ_CLEAR && lost > 0) begin
      counted_lost[kind][pair][held]++;
      if (offset > last_lost[kind][pair][held]) begin
        last_lost[kind][pair][held] = offset;
      end
    end
    if (accepted && completion < fall_at) begin
      shortest = completion - launch_at < shortest ? completion - launch_at : shortest;
      longest  = completion - launch_at > longest ? completion - launch_at : longest;
    end
    if (!force_flag && !effect && offset > last_none[kind][pair][held]) begin
      last_none[kind][pair][held] = offset;
    end
    if (!force_flag && effect && offset < first_effect[kind][pair][held]) begin
      first_effect[kind][pair][held] = offset;
    end
  endtask

  // Offsets: every 50 ps within 1.5 ns of the launch edge, each also with the
  // request flag forced inside the window, and every 500 ps from before the
  // setup edge to past the completion edge
  task automatic sweep(input kind_e kind, input bit pair, input bit held);
    for (int offset = -1475; offset < 1500; offset += 50) begin
      trial(kind, pair, held, offset, 0);
      if (offset > -WINDOW && offset < WINDOW) begin
        trial(kind, pair, held, offset, 1);
      end
    end
    for (int offset = pair ? -9750 : -4750; offset < 32_000; offset += 500) begin
      if (offset < -1500 || offset > 1500) begin
        trial(kind, pair, held, offset, 0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    repeat (4) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge pclk);

    for (int kind = 0; kind < 3; kind++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int held = 0; held < 2; held++) begin
          last_none[kind][pair][held]    = -100_000;
          last_lost[kind][pair][held]    = -100_000;
          first_effect[kind][pair][held] = 100_000;
          sweep(kind_e'(kind), pair, held);
          $display("NOTE %s %s, %s master: took effect in %0d trials, none in %0d",
                   kind_e'(kind).name(), pair ? "after a read" : "alone", held ? "held" : "reset",
                   counted_effect[kind][pair][held], counted_none[kind][pair][held]);
          if (kind != READ_PLAIN) begin
            $display("NOTE   %0d of 80 in the window took effect; unforced, none at %0d ps, effect from %0d ps",
                     counted_window[kind][pair][held], last_none[kind][pair][held],
                     first_effect[kind][pair][held]);
          end
          if (kind == READ_CLEAR) begin
            $display("NOTE   counts lost in %0d trials, the last with presetn %0d ps after the launch edge",
                     counted_lost[kind][pair][held], last_lost[kind][pair][held]);
          end
        end
      end
    end
    $display("NOTE %0d trials, %0d with the request flag forced, %0d answers discarded, %0d launch edges checked",
             counted_trials, counted_forced, counted_discarded, launch_checked);
    $display("NOTE accesses answered %0d to %0d ps after the launch edge", shortest, longest);

    if (launch_checked == 0) begin
      $error("no launch edge was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS cte_apb_reset_tb");
    end else begin
      $display("FAIL cte_apb_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $error("time-out");
    $finish;
  end

endmodule
