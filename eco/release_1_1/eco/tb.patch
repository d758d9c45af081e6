diff --git a/tb/cte_tb.sv b/tb/cte_tb.sv
index 0846d16..1aaae34 100644
--- a/tb/cte_tb.sv
+++ b/tb/cte_tb.sv
@@ -175,6 +175,9 @@ module cte_tb;
     .tready (decap_out_tready)
   );
 
+  // DSCP map run, its bus monitor and the joined runs
+  cte_tb_dscp u_dscp ();
+
   // ===========================================================================
   // Failures
   // ===========================================================================
@@ -292,13 +295,13 @@ module cte_tb;
           item.choice = 1;
         end else if (frames_equal(got, item.alternative[item.matched])) begin
           item.choice = 2;
-          if (race_new_seen)
+          if (race_new_seen && !item.unordered)
             fail("encap frame used the old table entry after a frame had used the new one");
         end else begin
           fail({"encap packet matches neither table entry: ", frame_difference(got, want)});
           item.choice = 1;
         end
-        if (item.choice == 1)
+        if (item.choice == 1 && !item.unordered)
           race_new_seen = 1;
       end else begin
         if (item.choice == 2)
@@ -640,49 +643,64 @@ module cte_tb;
   bit          apb_response_error;
   bit          apb_response_aborted;
 
+  // second access of a back-to-back pair, set up while psel stays 1
+  bit          apb_request_pair = 0;
+  logic [11:0] apb_pair_address;
+  logic [31:0] apb_pair_data;
+  bit          apb_first_error;
+
   // Requests are driven and responses sampled on the falling pclk edge, half
   // a cycle away from the edges the engine uses, so every simulator sees the
   // same values.
   initial begin : apb_master
     int waited;
+    int accesses;
     forever begin
       @(negedge pclk);
       if (apb_requests != apb_responses && presetn) begin
-        waited               = 0;
-        apb_response_data    = '0;
-        apb_response_error   = 0;
-        apb_response_aborted = 0;
-        apb_paddr   = apb_request_address;
-        apb_pwrite  = apb_request_write;
-        apb_pwdata  = apb_request_data;
-        apb_select  = 1'b1;
-        apb_penable = 1'b0;
-        @(negedge pclk);
-        if (!presetn) begin
-          apb_response_aborted = 1;
-        end else begin
-          apb_penable = 1'b1;
-          forever begin
-            @(negedge pclk);
-            waited++;
-            if (!presetn) begin
-              apb_response_aborted = 1;
-              break;
-            end
-            if (apb_pready === 1'b1) begin
-              apb_response_data  = apb_prdata;
-              apb_response_error = apb_pslverr;
-              if (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata))
-                fail($sformatf("apb_prdata unknown reading %h", apb_request_address));
+        accesses        = apb_request_pair ? 2 : 1;
+        apb_first_error = 0;
+        for (int access = 0; access < accesses; access++) begin
+          waited               = 0;
+          apb_response_data    = '0;
+          apb_response_error   = 0;
+          apb_response_aborted = 0;
+          apb_paddr   = access ? apb_pair_address : apb_request_address;
+          apb_pwrite  = apb_request_write;
+          apb_pwdata  = access ? apb_pair_data : apb_request_data;
+          apb_select  = 1'b1;
+          apb_penable = 1'b0;
+          @(negedge pclk);
+          if (!presetn) begin
+            apb_response_aborted = 1;
+          end else begin
+            apb_penable = 1'b1;
+            forever begin
               @(negedge pclk);
-              break;
-            end
-            if (waited > 400) begin
-              fail($sformatf("APB access to %h never completes", apb_request_address));
-              apb_response_aborted = 1;
-              break;
+              waited++;
+              if (!presetn) begin
+                apb_response_aborted = 1;
+                break;
+              end
+              if (apb_pready === 1'b1) begin
+                apb_response_data  = apb_prdata;
+                apb_response_error = apb_pslverr;
+                if (!apb_request_write && !apb_pslverr && $isunknown(apb_prdata))
+                  fail($sformatf("apb_prdata unknown reading %h", apb_paddr));
+                @(negedge pclk);
+                break;
+              end
+              if (waited > 400) begin
+                fail($sformatf("APB access to %h never completes", apb_paddr));
+                apb_response_aborted = 1;
+                break;
+              end
             end
           end
+          if (apb_response_aborted)
+            break;
+          if (access == 0)
+            apb_first_error = apb_response_error;
         end
         apb_last_cycles = waited + 1;
         apb_select  = 1'b0;
@@ -2521,7 +2539,7 @@ module cte_tb;
     logic [127:0] data;
     logic [127:0] record;
     logic [31:0]  value;
-    logic [11:0]  unlisted[6] = '{12'h01c, 12'h034, 12'h07c, 12'h118, 12'h2fc, 12'hffc};
+    logic [11:0]  unlisted[6] = '{12'h01c, 12'h03c, 12'h07c, 12'h118, 12'h2fc, 12'hffc};
     bit           error;
     bit           aborted;
     int           busy_seen;
@@ -3304,6 +3322,25 @@ module cte_tb;
   // Run control
   // ===========================================================================
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload":     test_workload();
+      "latency":      test_latency();
+      "idle":         test_idle();
+      "partial":      test_partial();
+      "reasm":        test_reasm();
+      "errors":       test_errors();
+      "backpressure": test_backpressure();
+      "resets":       test_resets();
+      "tables":       test_tables();
+      "mbist":        test_mbist();
+      "mixed":        test_mixed();
+      "random":       test_random();
+      "dscp":         u_dscp.test_dscp();
+      default:        fail({"unknown test ", name});
+    endcase
+  endtask
+
   initial begin : main
     int          seed;
     int          limit_us;
@@ -3332,21 +3369,11 @@ module cte_tb;
     join_none
 
     power_on();
-    case (test_name)
-      "workload":     test_workload();
-      "latency":      test_latency();
-      "idle":         test_idle();
-      "partial":      test_partial();
-      "reasm":        test_reasm();
-      "errors":       test_errors();
-      "backpressure": test_backpressure();
-      "resets":       test_resets();
-      "tables":       test_tables();
-      "mbist":        test_mbist();
-      "mixed":        test_mixed();
-      "random":       test_random();
-      default:        fail({"unknown test ", test_name});
-    endcase
+    run_test(test_name);
+    if ($value$plusargs("then=%s", test_name)) begin
+      u_dscp.restart(test_name, seed);
+      run_test(test_name);
+    end
 
     figure("cycles", cycle);
     if (cte_tb_report::errors == 0) begin
diff --git a/tb/cte_tb_dscp.sv b/tb/cte_tb_dscp.sv
new file mode 100644
index 0000000..bc49d02
--- /dev/null
+++ b/tb/cte_tb_dscp.sv
@@ -0,0 +1,783 @@
+// =============================================================================
+// cte_tb_dscp.sv : DSCP map run and joined runs of the testbench
+// =============================================================================
+
+module cte_tb_dscp;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import cte_pkg::*;
+  import cte_tb_pkg::*;
+  import cte_tb_model::*;
+
+  localparam logic [31:0] MAP0_RESET = 32'h1810_0800;
+  localparam logic [31:0] MAP1_RESET = 32'h3830_2820;
+
+  // Two maps of eight different values, each field of B the inverse of A
+  // except priority 5, and no value shared with the reset map
+  localparam logic [31:0] MAP0_A = 32'h1a12_0a2e;
+  localparam logic [31:0] MAP1_A = 32'h1501_3f22;
+  localparam logic [31:0] MAP0_B = 32'h252d_3511;
+  localparam logic [31:0] MAP1_B = 32'h2a3e_061d;
+
+  localparam logic [7:0] SET_LOW  = 8'h3c;
+  localparam logic [7:0] SET_HIGH = 8'h96;
+
+  // ===========================================================================
+  // Bus monitor
+  // ===========================================================================
+
+  // The model takes each DSCP_MAP write at its setup edge and at the edge
+  // that completes it, which bound the frames that may see either map.
+  event dscp_write_done;
+
+  function automatic bit map_address(input logic [11:0] address);
+    return address[11:2] == REG_DSCP_MAP0[11:2] || address[11:2] == REG_DSCP_MAP1[11:2];
+  endfunction
+
+  // edges of the latest access, and the record of a write cut by presetn
+  realtime     setup_at       = 0.0;
+  realtime     completion_at  = -100.0;
+  realtime     previous_done  = -100.0;
+  realtime     presetn_fall   = 0.0;
+  event        access_done;
+  dscp_write_c cut_write;
+
+  // The monitors test a flag, not the handle, because Verilator 5.046 took
+  // the handle for null in the condition below while it was set.
+  bit          cut_open       = 0;
+
+  always @(negedge cte_tb.presetn)
+    presetn_fall = $realtime;
+
+  always @(posedge cte_tb.pclk) begin
+    if (cte_tb.presetn && cte_tb.apb_psel) begin
+      if (!cte_tb.apb_penable) begin
+        setup_at      = $realtime;
+        previous_done = completion_at;
+      end else if (cte_tb.apb_pready === 1'b1) begin
+        completion_at = $realtime;
+        if (cut_open && cte_tb.apb_paddr == REG_DSCP_MAP0 && $realtime < cut_write.done_at)
+          cut_write.done_at = $realtime;
+        -> access_done;
+      end
+    end
+  end
+
+  always @(posedge cte_tb.pclk) begin
+    if (cte_tb.started && cte_tb.presetn && cte_tb.apb_psel && cte_tb.apb_pwrite &&
+        map_address(cte_tb.apb_paddr) && !cut_open) begin
+      if (!cte_tb.apb_penable) begin
+        cte_tb.model.dscp_setup({cte_tb.apb_paddr[11:2], 2'b00}, cte_tb.apb_pwdata);
+      end else if (cte_tb.apb_pready === 1'b1) begin
+        if (cte_tb.apb_pslverr === 1'b1)
+          cte_tb.model.dscp_done(cte_tb.model.dscp_writes[$].old_map);
+        else
+          cte_tb.model.dscp_done(cte_tb.model.dscp_map);
+        -> dscp_write_done;
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Packets seen by TOS
+  // ===========================================================================
+
+  int         whole_seen[64];
+  int         fragment_seen[64];
+  int         fragment_starts = 0;
+  bit         out_in_packet   = 0;
+  int         out_beat        = 0;
+  int         checksum_bad    = 0;
+  logic [7:0] ip_header[20];
+
+  function automatic bit ip_sum_good();
+    int sum;
+    sum = 0;
+    for (int n = 0; n < 20; n += 2)
+      sum += {ip_header[n], ip_header[n + 1]};
+    sum = (sum & 'hffff) + (sum >> 16);
+    sum = (sum & 'hffff) + (sum >> 16);
+    return sum == 'hffff;
+  endfunction
+
+  // IPv4 header checksum of every packet, bytes 14 to 33 of its first beats
+  always @(posedge cte_tb.clk) begin
+    if (!cte_tb.rst_n) begin
+      out_beat = 0;
+    end else if (cte_tb.started && cte_tb.encap_out_tvalid && cte_tb.encap_out_tready) begin
+      for (int b = 0; b < 16; b++)
+        if (16 * out_beat + b >= 14 && 16 * out_beat + b < 34)
+          ip_header[16 * out_beat + b - 14] = cte_tb.encap_out_tdata[8*b +: 8];
+      if (out_beat == 2 && !ip_sum_good())
+        checksum_bad++;
+      out_beat = cte_tb.encap_out_tlast ? 0 : out_beat + 1;
+    end
+  end
+
+  always @(posedge cte_tb.clk) begin
+    if (!cte_tb.rst_n) begin
+      out_in_packet = 0;
+    end else if (cte_tb.started && cte_tb.encap_out_tvalid && cte_tb.encap_out_tready) begin
+      if (!out_in_packet) begin
+        if (cte_tb.encap_out_tuser[USER_FRAG_BIT]) begin
+          fragment_seen[cte_tb.encap_out_tdata[8*15+2 +: 6]]++;
+          fragment_starts++;
+        end else begin
+          whole_seen[cte_tb.encap_out_tdata[8*15+2 +: 6]]++;
+        end
+      end
+      out_in_packet = !cte_tb.encap_out_tlast;
+    end
+  end
+
+  // ===========================================================================
+  // Helpers
+  // ===========================================================================
+
+  logic [47:0] priority_mac[8];
+
+  function automatic logic [5:0] field(input logic [31:0] low, input logic [31:0] high,
+                                       input int level);
+    return (level < 4) ? low[8*level +: 6] : high[8*(level - 4) +: 6];
+  endfunction
+
+  function automatic logic [31:0] map_value(input int group);
+    logic [31:0] value;
+    value = '0;
+    for (int p = 0; p < 4; p++)
+      value[8*p +: 6] = cte_tb.model.dscp_map[4 * group + p];
+    return value;
+  endfunction
+
+  task automatic expect_map(input logic [31:0] low, input logic [31:0] high, input string when);
+    cte_tb.apb_expect(REG_DSCP_MAP0, low, {"DSCP_MAP0 ", when});
+    cte_tb.apb_expect(REG_DSCP_MAP1, high, {"DSCP_MAP1 ", when});
+  endtask
+
+  task automatic flip_register(input int group);
+    if (group == 0)
+      cte_tb.reg_write(REG_DSCP_MAP0, map_value(0) == MAP0_A ? MAP0_B : MAP0_A);
+    else
+      cte_tb.reg_write(REG_DSCP_MAP1, map_value(1) == MAP1_A ? MAP1_B : MAP1_A);
+  endtask
+
+  task automatic write_map(input logic [31:0] low, input logic [31:0] high);
+    cte_tb.reg_write(REG_DSCP_MAP0, low);
+    cte_tb.reg_write(REG_DSCP_MAP1, high);
+  endtask
+
+  // Stations of priorities 0 to 7 in two sets of their own. Even priorities
+  // go to tunnel 1 (MTU 576) and odd ones to tunnel 3 (MTU 1000), so a long
+  // frame leaves in three or two fragments.
+  task automatic setup_stations();
+    for (int p = 0; p < 8; p++)
+      cte_tb.station_write(p < 4 ? SET_LOW : SET_HIGH, p % 4,
+                           cte_tb.station_entry(priority_mac[p], p % 2 ? 3 : 1, 1, p + 3, p), 0);
+  endtask
+
+  function automatic frame_c frame_of(input int level, input bit long_frame);
+    return cte_tb.encap_frame(priority_mac[level],
+                              long_frame ? random_range(1100, 1518) : random_range(60, 400));
+  endfunction
+
+  task automatic send_every_priority();
+    for (int p = 0; p < 8; p++) begin
+      cte_tb.send_encap(frame_of(p, 0));
+      cte_tb.send_encap(frame_of(p, 1));
+    end
+  endtask
+
+  // every value of the map in whole packets and in fragments
+  task automatic expect_seen(input logic [31:0] low, input logic [31:0] high, input string map);
+    for (int p = 0; p < 8; p++) begin
+      if (whole_seen[field(low, high, p)] == 0)
+        cte_tb.fail($sformatf("no whole packet of priority %0d with the DSCP of map %s", p, map));
+      if (fragment_seen[field(low, high, p)] == 0)
+        cte_tb.fail($sformatf("no fragment of priority %0d with the DSCP of map %s", p, map));
+    end
+  endtask
+
+  task automatic clear_seen();
+    foreach (whole_seen[i]) begin
+      whole_seen[i]    = 0;
+      fragment_seen[i] = 0;
+    end
+  endtask
+
+  // A write of one register, with frames of that register's priorities
+  // offered from the given number of clk cycles after the pclk edge at which
+  // the request is posted. The setup edge follows that edge by one pclk
+  // period, so the sweep places first beats before it, in the window and
+  // after the completing edge.
+  task automatic write_with_frames(input int level, input int offset, input bit long_frame,
+                                   input bit use_b);
+    logic [11:0] address;
+    logic [31:0] value;
+    int          group;
+    group   = level / 4;
+    address = group ? REG_DSCP_MAP1 : REG_DSCP_MAP0;
+    if (group)
+      value = use_b ? MAP1_B : MAP1_A;
+    else
+      value = use_b ? MAP0_B : MAP0_A;
+    @(posedge cte_tb.pclk);
+    fork
+      cte_tb.reg_write(address, value);
+      begin
+        repeat (offset) @(posedge cte_tb.clk);
+        cte_tb.send_encap(frame_of(level, long_frame));
+        cte_tb.send_encap(frame_of(level ^ 1, 0));
+        cte_tb.send_encap(frame_of(level ^ 2, 0));
+      end
+    join
+  endtask
+
+  // ===========================================================================
+  // Review cases
+  // ===========================================================================
+
+  task automatic announce(input string name);
+    cte_tb.note({"case: ", name});
+  endtask
+
+  // The gates of an idle encap are closed, so the header stage sees a
+  // SRC_IP or TTL write only through the settle flag of the write.
+  task automatic idle_address_change();
+    string       name         = "idle SRC_IP and TTL change then one frame";
+    logic [31:0] addresses[2] = '{32'hc0a8_4d17, 32'h0a63_00fe};
+    logic [7:0]  ttls[2]      = '{8'h11, 8'hf0};
+    logic [31:0] status;
+    int          errors;
+    int          bad;
+
+    announce(name);
+    for (int round = 0; round < 2; round++) begin
+      cte_tb.drain(20000);
+      cte_tb.wait_cycles(400);
+      cte_tb.apb_read(REG_STATUS, status);
+      if (status[0])
+        cte_tb.fail({name, ": encap still busy after 400 idle cycles"});
+      errors = cte_tb_report::errors;
+      bad    = checksum_bad;
+      cte_tb.reg_write(REG_SRC_IP, addresses[round]);
+      cte_tb.reg_write(REG_TTL, {24'h0, ttls[round]});
+      cte_tb.wait_cycles(100);
+      cte_tb.send_encap(frame_of(2 * round + 1, 0));
+      cte_tb.drain(20000);
+      if (checksum_bad != bad || cte_tb_report::errors != errors)
+        cte_tb.fail($sformatf("%s: the frame after SRC_IP %h and TTL %0d, %0d bad IPv4 checksums",
+                              name, addresses[round], ttls[round], checksum_bad - bad));
+    end
+  endtask
+
+  // One trial of presetn across a DSCP_MAP0 write, alone or set up with psel
+  // held after a DSCP_MAP1 write of its own value. presetn falls the given
+  // time after the request is posted on a pclk edge, or after the completion
+  // edge of the first write of a pair, while short frames of priorities 0 to
+  // 3 enter. The launch edge is the later of the setup edge and the second
+  // edge after the previous completion, and the write lands only when
+  // presetn falls after it.
+  task automatic presetn_trial(input bit pair, input real fall, output bit landed);
+    string           name = "presetn in a map write";
+    logic [31:0]     old_value;
+    logic [31:0]     new_value;
+    logic [31:0]     value;
+    logic [7:0][5:0] new_map;
+    realtime         fall_at;
+    realtime         launch_at;
+    bit              error;
+    bit              aborted;
+
+    old_value = map_value(0);
+    new_value = old_value ^ 32'h3f3f_3f3f;
+    new_map   = cte_tb.model.dscp_map;
+    for (int p = 0; p < 4; p++)
+      new_map[p] = new_value[8*p +: 6];
+    landed    = 0;
+    cut_write = cte_tb.model.dscp_cut();
+    cut_open  = 1;
+    repeat (4) @(posedge cte_tb.pclk);
+    fall_at = $realtime + fall;
+    fork
+      if (pair)
+        pair_transfer(REG_DSCP_MAP1, map_value(1), REG_DSCP_MAP0, new_value);
+      else
+        cte_tb.apb_transfer(1, REG_DSCP_MAP0, new_value, value, error, aborted);
+      begin
+        if (pair) begin
+          @(access_done);
+          fall_at = $realtime + fall;
+        end
+        fork
+          begin
+            #(fall);
+            cte_tb.presetn = 1'b0;
+            #20.0;
+            cte_tb.presetn = 1'b1;
+          end
+          for (int n = 0; n < 10; n++)
+            cte_tb.send_encap(cte_tb.encap_frame(priority_mac[n % 4], random_range(60, 100)));
+        join
+      end
+      begin
+        // The outcome is set at the setup edge, before any frame can see it.
+        // The monitor takes the edge in the same step, hence the delay.
+        forever begin
+          @(negedge cte_tb.presetn or posedge cte_tb.pclk);
+          if (!cte_tb.presetn ||
+              (cte_tb.apb_psel && !cte_tb.apb_penable && cte_tb.apb_paddr == REG_DSCP_MAP0))
+            break;
+        end
+        #0.001;
+        if (cte_tb.presetn) begin
+          launch_at = (previous_done + 10.0 > setup_at) ? previous_done + 10.0 : setup_at;
+          landed    = fall_at > launch_at;
+          cut_write.setup_at = launch_at;
+          if (landed) begin
+            cut_write.new_map = new_map;
+            if (fall_at < cut_write.done_at)
+              cut_write.done_at = fall_at;
+            cte_tb.model.dscp_map = new_map;
+          end
+        end
+      end
+    join
+    if (!landed) begin
+      cut_write.setup_at = fall_at;
+      cut_write.done_at  = fall_at;
+    end
+    if (presetn_fall - fall_at > 0.01 || fall_at - presetn_fall > 0.01)
+      cte_tb.fail($sformatf("%s: stimulus, presetn fell at %0.3f ns, planned %0.3f ns", name,
+                            presetn_fall, fall_at));
+    cte_tb.wait_ready();
+    cte_tb.apb_read(REG_DSCP_MAP0, value);
+    if (value !== (landed ? new_value : old_value))
+      cte_tb.fail($sformatf("%s: DSCP_MAP0 reads %h after presetn %0.1f ns after %s, expected %h",
+                            name, value, fall, pair ? "the first completion" : "the request",
+                            landed ? new_value : old_value));
+    if (pair)
+      cte_tb.apb_expect(REG_DSCP_MAP1, map_value(1), {name, ": DSCP_MAP1 of the pair"});
+    cte_tb.drain(20000);
+    cut_open = 0;
+  endtask
+
+  task automatic pair_transfer(input logic [11:0] first_address, input logic [31:0] first_value,
+                               input logic [11:0] second_address, input logic [31:0] second_value);
+    logic [31:0] unused;
+    bit          error;
+    bit          aborted;
+    cte_tb.apb_request_pair = 1;
+    cte_tb.apb_pair_address = second_address;
+    cte_tb.apb_pair_data    = second_value;
+    cte_tb.apb_transfer(1, first_address, first_value, unused, error, aborted);
+    cte_tb.apb_request_pair = 0;
+    if (cte_tb.apb_first_error)
+      cte_tb.fail($sformatf("write to %h ahead of a held psel completes with pslverr", first_address));
+  endtask
+
+  task automatic presetn_sweep();
+    string name = "presetn in a map write";
+    int    landed[2];
+    int    kept[2];
+    bit    outcome;
+    int    access_ns;
+
+    announce(name);
+    access_ns = cte_tb.apb_last_cycles * 5 + 10;
+    for (int pair = 0; pair < 2; pair++) begin
+      landed[pair] = 0;
+      kept[pair]   = 0;
+      for (real fall = pair ? 0.3 : 2.6; fall < access_ns + (pair ? 15.0 : 8.0); fall += 1.7) begin
+        presetn_trial(pair, fall, outcome);
+        if (outcome)
+          landed[pair]++;
+        else
+          kept[pair]++;
+      end
+      if (landed[pair] == 0 || kept[pair] == 0)
+        cte_tb.fail($sformatf("%s: %s write landed in %0d trials and was dropped in %0d", name,
+                              pair ? "back-to-back" : "lone", landed[pair], kept[pair]));
+      cte_tb.note($sformatf("%s: %s write landed in %0d trials, dropped in %0d", name,
+                            pair ? "back-to-back" : "lone", landed[pair], kept[pair]));
+    end
+  endtask
+
+  // An access set up the given time after rst_n rises. rst_n falls so that
+  // its rise lies that time, less whole pclk periods, before a pclk edge.
+  task automatic access_after_rise(input bit write, input logic [11:0] address,
+                                   input logic [31:0] wdata, input real offset,
+                                   output logic [31:0] value, output bit error);
+    int      periods;
+    real     lead;
+    realtime rise_at;
+    bit      aborted;
+    periods = $floor(offset / 5.0);
+    lead    = offset - 5.0 * periods;
+    @(posedge cte_tb.pclk);
+    #(5.0 - lead);
+    cte_tb.rst_n = 1'b0;
+    #40.0;
+    cte_tb.rst_n = 1'b1;
+    rise_at = $realtime;
+    repeat (periods) @(posedge cte_tb.pclk);
+    cte_tb.apb_transfer(write, address, wdata, value, error, aborted);
+    if (aborted || setup_at - rise_at > offset + 0.01 || rise_at + offset - setup_at > 0.01)
+      cte_tb.fail($sformatf("stimulus: access set up %0.3f ns after rst_n rises, planned %0.3f ns",
+                            setup_at - rise_at, offset));
+  endtask
+
+  task automatic reset_window_read();
+    string       name = "map read at the end of the reset window";
+    logic [31:0] value;
+    bit          error;
+    int          refused;
+    int          served;
+    real         offset;
+
+    announce(name);
+    refused = 0;
+    served  = 0;
+    for (int step = 0; step < 16; step++) begin
+      offset = 15.2 + 1.3 * step;
+      access_after_rise(0, REG_DSCP_MAP0, '0, offset, value, error);
+      if (error && value !== 32'h0)
+        cte_tb.fail($sformatf("%s: refused read %0.1f ns after the rise returns %h", name, offset, value));
+      else if (!error && value !== MAP0_RESET)
+        cte_tb.fail($sformatf("%s: read %0.1f ns after the rise returns %h", name, offset, value));
+      else if (!error && offset <= 20.0)
+        cte_tb.fail($sformatf("%s: read set up %0.1f ns after the rise is served", name, offset));
+      else if (error && offset > 30.0)
+        cte_tb.fail($sformatf("%s: read set up %0.1f ns after the rise ends with pslverr", name, offset));
+      if (error)
+        refused++;
+      else
+        served++;
+      cte_tb.wait_ready();
+    end
+    cte_tb.note($sformatf("%s: %0d reads refused, %0d served", name, refused, served));
+  endtask
+
+  // A map write refused after rst_n leaves the reset map in place
+  task automatic refused_map_write();
+    string       name = "refused map write";
+    logic [31:0] value;
+    bit          error;
+
+    announce(name);
+    access_after_rise(1, REG_DSCP_MAP0, MAP0_A, 17.3, value, error);
+    if (!error)
+      cte_tb.fail({name, ": DSCP_MAP0 write set up 17.3 ns after the rise completes without pslverr"});
+    cte_tb.wait_ready();
+    expect_map(MAP0_RESET, MAP1_RESET, {name, ":"});
+    cte_tb.setup_standard();
+    setup_stations();
+    clear_seen();
+    send_every_priority();
+    cte_tb.drain(20000);
+    expect_seen(MAP0_RESET, MAP1_RESET, {name, ": reset map"});
+  endtask
+
+  // ===========================================================================
+  // Run 13: DSCP map
+  // ===========================================================================
+
+  task automatic test_dscp();
+    logic [31:0] value;
+    bit          error;
+    bit          aborted;
+    bit          use_b[2];
+
+    // reset values and the address above the map
+    expect_map(MAP0_RESET, MAP1_RESET, "after rst_n");
+    cte_tb.apb_transfer(0, 12'h03c, '0, value, error, aborted);
+    if (error || aborted || value !== 32'h0)
+      cte_tb.fail($sformatf("0x03C reads %h, pslverr %b", value, error));
+    cte_tb.apb_transfer(1, 12'h03c, 32'hffff_ffff, value, error, aborted);
+    if (error || aborted)
+      cte_tb.fail("write to 0x03C completes with pslverr");
+    cte_tb.apb_expect(12'h03c, 32'h0, "0x03C after a write");
+    expect_map(MAP0_RESET, MAP1_RESET, "after a write to 0x03C");
+
+    announce("ID read");
+    cte_tb.apb_expect(REG_ID, 32'h4354_4502, "ID read: release 1.1 ID");
+
+    // reset map on the wire: the release 1.0 TOS
+    for (int p = 0; p < 8; p++)
+      priority_mac[p] = cte_tb.mac_in_set(p < 4 ? SET_LOW : SET_HIGH);
+    cte_tb.setup_standard();
+    setup_stations();
+    clear_seen();
+    send_every_priority();
+    cte_tb.drain(20000);
+    expect_seen(MAP0_RESET, MAP1_RESET, "after reset");
+
+    // fields only: the bits between them read 0
+    write_map(32'hffff_ffff, 32'hffff_ffff);
+    expect_map(32'h3f3f_3f3f, 32'h3f3f_3f3f, "after writing all ones");
+    write_map(MAP0_A | 32'hc0c0_c0c0, MAP1_A | 32'hc0c0_c0c0);
+    expect_map(MAP0_A, MAP1_A, "map A");
+    clear_seen();
+    send_every_priority();
+    cte_tb.drain(20000);
+    expect_seen(MAP0_A, MAP1_A, "A");
+    write_map(MAP0_B, MAP1_B);
+    expect_map(MAP0_B, MAP1_B, "map B");
+    clear_seen();
+    send_every_priority();
+    cte_tb.drain(20000);
+    expect_seen(MAP0_B, MAP1_B, "B");
+
+    // sweep of first beats across a write that flips every field between
+    // the two maps
+    clear_seen();
+    use_b = '{1, 1};
+    for (int step = 0; step < 10; step++) begin
+      for (int p = 0; p < 8; p++) begin
+        use_b[p / 4] = !use_b[p / 4];
+        write_with_frames(p, 4 * step + p % 4, 1, use_b[p / 4]);
+        cte_tb.drain(20000);
+      end
+    end
+    expect_seen(MAP0_A, MAP1_A, "A in the sweep");
+    expect_seen(MAP0_B, MAP1_B, "B in the sweep");
+
+    // A first beat just before the setup edge, and one just after the
+    // completing edge, of whole and fragmented frames of every priority. The
+    // RTL has no cycle of margin on either edge.
+    announce("boundary frames of a map write");
+    for (int p = 0; p < 8; p++) begin
+      @(posedge cte_tb.pclk);
+      fork
+        flip_register(p / 4);
+        begin
+          repeat (2) @(posedge cte_tb.clk);
+          cte_tb.send_encap(frame_of(p, p % 2));
+        end
+      join
+      cte_tb.drain(20000);
+      fork
+        flip_register(p / 4);
+        begin
+          @(dscp_write_done);
+          cte_tb.send_encap(frame_of(p, p % 2 == 0));
+        end
+      join
+      cte_tb.drain(20000);
+    end
+    if (cte_tb.model.dscp_old_frames < 8 || cte_tb.model.dscp_new_frames < 8 ||
+        cte_tb.model.dscp_either_frames < 8)
+      cte_tb.fail($sformatf({"boundary frames of a map write: %0d within 5 ns before the setup ",
+                             "edge, %0d within 5 ns after completion, %0d in between"},
+                            cte_tb.model.dscp_old_frames, cte_tb.model.dscp_new_frames,
+                            cte_tb.model.dscp_either_frames));
+    cte_tb.figure("dscp_frames_before_setup", cte_tb.model.dscp_old_frames);
+    cte_tb.figure("dscp_frames_after_completion", cte_tb.model.dscp_new_frames);
+    cte_tb.figure("dscp_frames_in_window", cte_tb.model.dscp_either_frames);
+
+    // writes while a fragmented frame leaves, at the first and second fragment
+    for (int fragment = 0; fragment < 2; fragment++) begin
+      for (int p = 0; p < 8; p += 2) begin
+        int starts;
+        starts = fragment_starts;
+        cte_tb.send_encap(cte_tb.encap_frame(priority_mac[p], 1518));
+        while (fragment_starts <= starts + fragment)
+          @(posedge cte_tb.clk);
+        write_map(map_value(0) ^ 32'h2a15_3f01, map_value(1) ^ 32'h152a_013f);
+        cte_tb.drain(20000);
+      end
+    end
+
+    idle_address_change();
+
+    // presetn alone keeps the map
+    write_map(MAP0_A, MAP1_A);
+    @(posedge cte_tb.pclk);
+    #1.1;
+    cte_tb.presetn = 1'b0;
+    #20.0;
+    cte_tb.presetn = 1'b1;
+    cte_tb.wait_ready();
+    expect_map(MAP0_A, MAP1_A, "after presetn");
+    presetn_sweep();
+    clear_seen();
+    send_every_priority();
+    cte_tb.drain(20000);
+    expect_seen(map_value(0), MAP1_A, "after presetn");
+
+    // MBIST keeps the map and leaves the tables empty
+    write_map(MAP0_B, MAP1_B);
+    cte_tb.mbist_run(0);
+    expect_map(MAP0_B, MAP1_B, "after MBIST");
+    cte_tb.setup_tables();
+    setup_stations();
+    cte_tb.reg_write(REG_CTRL, 32'h3);
+    clear_seen();
+    send_every_priority();
+    cte_tb.drain(20000);
+    expect_seen(MAP0_B, MAP1_B, "after MBIST");
+
+    // rst_n restores the reset map
+    cte_tb.core_reset(0.3, 0);
+    cte_tb.wait_ready();
+    expect_map(MAP0_RESET, MAP1_RESET, "after rst_n");
+    reset_window_read();
+    write_map(MAP0_A, MAP1_A);
+    refused_map_write();
+    cte_tb.final_checks();
+  endtask
+
+  // ===========================================================================
+  // Joined runs
+  // ===========================================================================
+
+  // The next run starts at a common multiple of the clk and pclk periods, so
+  // both clocks stand at the phase they had at time 0 and the run repeats its
+  // own simulation exactly. Every bench state that a run changes is set back
+  // to its value at time 0.
+  task automatic restart(input string name, input int seed);
+    longint clk_ps;
+    longint common_ps;
+    longint now_ps;
+    longint larger;
+    longint smaller;
+    real    now;
+
+    cte_tb.started = 0;
+    cte_tb.x_check = 0;
+    clk_ps  = $rtoi(cte_tb.period_ns * 1000.0 + 0.5);
+    larger  = clk_ps;
+    smaller = 5000;
+    while (smaller != 0) begin
+      longint rest;
+      rest    = larger % smaller;
+      larger  = smaller;
+      smaller = rest;
+    end
+    common_ps = clk_ps / larger * 5000;
+    // The time is taken into a real first, because one simulator drops the
+    // fraction of $realtime inside a cast.
+    now       = $realtime;
+    now_ps    = $rtoi(now * 1000.0 + 0.5);
+    #((((now_ps / common_ps) + 1) * common_ps - now_ps) / 1000.0);
+
+    cte_tb.rst_n   = 1'b0;
+    cte_tb.presetn = 1'b0;
+    cte_tb.cycle   = 0;
+
+    // stimulus and model
+    cte_tb.test_name          = name;
+    cte_tb_report::test_name  = name;
+    cte_tb.model              = new();
+    random_seed(seed);
+    foreach (cte_tb.held_valid[i]) begin
+      cte_tb.held_valid[i] = 0;
+      cte_tb.held_ready[i] = 0;
+      cte_tb.held_beat[i]  = '0;
+      cte_tb.in_frame[i]   = 0;
+    end
+    cte_tb.held_reset = 0;
+    reset_source(0, seed);
+    reset_source(1, seed);
+    cte_tb.u_encap_sink.draws         = new(4 * seed + 2);
+    cte_tb.u_decap_sink.draws         = new(4 * seed + 3);
+    cte_tb.u_encap_sink.ready_percent = 100;
+    cte_tb.u_decap_sink.ready_percent = 100;
+    cte_tb.u_encap_sink.stop          = 0;
+    cte_tb.u_decap_sink.stop          = 0;
+
+    // scoreboard
+    cte_tb.encap_enabled     = 0;
+    cte_tb.decap_enabled     = 0;
+    cte_tb.idle_window       = 0;
+    cte_tb.model_errors_seen = 0;
+    cte_tb.encap_in_frame    = null;
+    cte_tb.encap_in_lookup   = null;
+    cte_tb.decap_in_frame    = null;
+    cte_tb.encap_out_frame   = null;
+    cte_tb.decap_out_frame   = null;
+    cte_tb.encap_out_done.delete();
+    cte_tb.decap_pass_done.delete();
+    cte_tb.decap_reasm_done.delete();
+    cte_tb.race_new_seen     = 0;
+    cte_tb.decap_bypass      = 0;
+    cte_tb.bypass_in.delete();
+    cte_tb.bypass_out.delete();
+    cte_tb.encap_in_beats    = 0;
+    cte_tb.encap_out_beats   = 0;
+    cte_tb.decap_in_beats    = 0;
+    cte_tb.decap_out_beats   = 0;
+    cte_tb.latency_start.delete();
+    cte_tb.latency_worst     = 0;
+    cte_tb.latency_samples   = 0;
+    cte_tb.decap_stall_run   = 0;
+    cte_tb.decap_stall_worst = 0;
+    cte_tb.decap_pass_matched    = 0;
+    cte_tb.decap_reasm_matched   = 0;
+    cte_tb.decap_in_started      = 0;
+    cte_tb.decap_in_first_cycle  = 0;
+    cte_tb.decap_in_last_cycle   = 0;
+    cte_tb.decap_out_first_cycle = 0;
+    cte_tb.decap_out_reasm_end   = 0;
+    cte_tb.gap_window        = 0;
+    cte_tb.gap_last_end      = -1;
+    cte_tb.gap_worst         = 0;
+    cte_tb.gap_cycles        = 0;
+    cte_tb.mbist_failing     = 10'h000;
+    cte_tb.window_start_beats = 0;
+    cte_tb.window_start_cycle = 0;
+    cte_tb.mixed_whole_sent   = 0;
+    cte_tb.mixed_reasm_sent   = 0;
+    cte_tb.kinds_record       = 0;
+    cte_tb.kinds_seen         = "";
+    cte_tb.apb_request_pair   = 0;
+
+    // monitors of this run
+    clear_seen();
+    fragment_starts = 0;
+    out_in_packet   = 0;
+    out_beat        = 0;
+    checksum_bad    = 0;
+    cut_open        = 0;
+    completion_at   = -100.0;
+    previous_done   = -100.0;
+    cte_tb.choose_stations();
+    cte_tb.power_on();
+  endtask
+
+  task automatic reset_source(input int which, input int seed);
+    if (which == 0) begin
+      cte_tb.u_encap_source.draws = new(4 * seed);
+      cte_tb.u_encap_source.pending.delete();
+      cte_tb.u_encap_source.rate            = 1.0;
+      cte_tb.u_encap_source.gap_percent     = 0;
+      cte_tb.u_encap_source.frame_gap       = 0;
+      cte_tb.u_encap_source.gap_per_beat    = 0.0;
+      cte_tb.u_encap_source.sending         = 0;
+      cte_tb.u_encap_source.fire            = 0;
+      cte_tb.u_encap_source.beat            = 0;
+      cte_tb.u_encap_source.credit          = 0.0;
+      cte_tb.u_encap_source.idle_cycles     = 0;
+      cte_tb.u_encap_source.idle_target     = 0;
+      cte_tb.u_encap_source.accepted_beats  = 0;
+      cte_tb.u_encap_source.accepted_frames = 0;
+    end else begin
+      cte_tb.u_decap_source.draws = new(4 * seed + 1);
+      cte_tb.u_decap_source.pending.delete();
+      cte_tb.u_decap_source.rate            = 1.0;
+      cte_tb.u_decap_source.gap_percent     = 0;
+      cte_tb.u_decap_source.frame_gap       = 0;
+      cte_tb.u_decap_source.gap_per_beat    = 0.0;
+      cte_tb.u_decap_source.sending         = 0;
+      cte_tb.u_decap_source.fire            = 0;
+      cte_tb.u_decap_source.beat            = 0;
+      cte_tb.u_decap_source.credit          = 0.0;
+      cte_tb.u_decap_source.idle_cycles     = 0;
+      cte_tb.u_decap_source.idle_target     = 0;
+      cte_tb.u_decap_source.accepted_beats  = 0;
+      cte_tb.u_decap_source.accepted_frames = 0;
+    end
+  endtask
+
+endmodule
diff --git a/tb/cte_tb_model.sv b/tb/cte_tb_model.sv
index 93e6bef..079cf94 100644
--- a/tb/cte_tb_model.sv
+++ b/tb/cte_tb_model.sv
@@ -24,6 +24,7 @@ package cte_tb_model;
     logic [63:0]  old_station;
     logic [127:0] old_tunnel;
     longint       t_first;
+    realtime      first_at;
   endclass
 
   // packets expected from one encap frame, with the old-table result while a
@@ -32,6 +33,7 @@ package cte_tb_model;
     frame_c packets[$];
     frame_c alternative[$];
     bit     has_alternative;
+    bit     unordered;
     int     choice;
     int     matched;
   endclass
@@ -47,6 +49,16 @@ package cte_tb_model;
     int          blocks;
   endclass
 
+  // one DSCP_MAP write as seen on the bus, from its setup edge to the edge
+  // that completes it
+  class dscp_write_c;
+    realtime         setup_at;
+    realtime         done_at;
+    bit              done;
+    logic [7:0][5:0] old_map;
+    logic [7:0][5:0] new_map;
+  endclass
+
   typedef struct {
     bit          ok;
     bit          f;
@@ -73,6 +85,7 @@ package cte_tb_model;
     logic [47:0]  nexthop[NEXTHOPS];
     int           timeout;
     int           tick_div;
+    logic [7:0][5:0] dscp_map;
     logic [6:0]   irq_status;
     longint       count[EVENTS];
 
@@ -103,6 +116,13 @@ package cte_tb_model;
     frame_c       pass_expected[$];
     frame_c       reasm_expected[$];
 
+    // DSCP_MAP writes, the oldest first, over the map they started from
+    logic [7:0][5:0] dscp_base;
+    dscp_write_c     dscp_writes[$];
+    int              dscp_old_frames;
+    int              dscp_new_frames;
+    int              dscp_either_frames;
+
     // stimulus faults found by the model
     int           bench_errors;
     string        bench_message;
@@ -120,6 +140,10 @@ package cte_tb_model;
       timeout    = 32'h3e8;
       tick_div   = 32'h44c;
       irq_status = '0;
+      for (int p = 0; p < 8; p++)
+        dscp_map[p] = 6'(8 * p);
+      dscp_base = dscp_map;
+      dscp_writes.delete();
       foreach (nexthop[i])
         nexthop[i] = '0;
       foreach (count[i])
@@ -226,7 +250,8 @@ package cte_tb_model;
       encap_lookup_c result = new();
       bit            old_known;
       bit            old_hit;
-      result.t_first = t;
+      result.t_first  = t;
+      result.first_at = $realtime;
       lookup(da, 0, result.known, result.hit, result.station, result.tunnel);
       lookup(da, 1, old_known, old_hit, result.old_station, result.old_tunnel);
       if (!result.known || !old_known)
@@ -238,6 +263,90 @@ package cte_tb_model;
       return result;
     endfunction
 
+    // -------------------------------------------------------------------------
+    // DSCP map
+    // -------------------------------------------------------------------------
+
+    function void dscp_setup(input logic [11:0] address, input logic [31:0] value);
+      dscp_write_c write = new();
+      write.setup_at = $realtime;
+      write.old_map  = dscp_map;
+      for (int p = 0; p < 4; p++)
+        dscp_map[p + (address == REG_DSCP_MAP1 ? 4 : 0)] = value[8*p +: 6];
+      write.new_map = dscp_map;
+      dscp_writes.push_back(write);
+      if (dscp_writes.size() > 16) begin
+        dscp_base = dscp_writes[0].new_map;
+        void'(dscp_writes.pop_front());
+      end
+    endfunction
+
+    // A write refused with pslverr, or cut by presetn, ends with the map that
+    // reads back.
+    function void dscp_done(input logic [7:0][5:0] final_map);
+      if (dscp_writes.size() == 0 || dscp_writes[$].done) begin
+        stimulus_error("DSCP_MAP write ends without a setup phase");
+        return;
+      end
+      dscp_writes[$].done    = 1;
+      dscp_writes[$].done_at = $realtime;
+      dscp_writes[$].new_map = final_map;
+      dscp_map               = final_map;
+    endfunction
+
+    // A write cut by presetn. The bench sets its edges and outcome once they
+    // are known, and until then every frame sees the old map.
+    function dscp_write_c dscp_cut();
+      dscp_write_c write = new();
+      write.setup_at = 1.0e12;
+      write.done_at  = 1.0e12;
+      write.done     = 1;
+      write.old_map  = dscp_map;
+      write.new_map  = dscp_map;
+      dscp_writes.push_back(write);
+      if (dscp_writes.size() > 16) begin
+        dscp_base = dscp_writes[0].new_map;
+        void'(dscp_writes.pop_front());
+      end
+      return write;
+    endfunction
+
+    // Map of a frame by the time of its first beat. A frame accepted from the
+    // setup edge to the completing edge, both included, may see either map.
+    // Frames within 5 ns of a write that changes the map are counted, to show
+    // that a run reached both edges.
+    function void dscp_for_frame(input realtime first_at, output logic [7:0][5:0] map,
+                                 output logic [7:0][5:0] other, output bit either);
+      bit just_after;
+      map        = dscp_base;
+      other      = dscp_base;
+      either     = 0;
+      just_after = 0;
+      foreach (dscp_writes[i]) begin
+        if (first_at < dscp_writes[i].setup_at) begin
+          if (dscp_writes[i].setup_at - first_at < 5.0 &&
+              dscp_writes[i].old_map != dscp_writes[i].new_map)
+            dscp_old_frames++;
+          break;
+        end
+        if (dscp_writes[i].done && first_at > dscp_writes[i].done_at) begin
+          just_after = (first_at - dscp_writes[i].done_at < 5.0 &&
+                        dscp_writes[i].old_map != dscp_writes[i].new_map);
+          map   = dscp_writes[i].new_map;
+          other = map;
+        end else begin
+          other  = dscp_writes[i].old_map;
+          map    = dscp_writes[i].new_map;
+          either = (other != map);
+          break;
+        end
+      end
+      if (either)
+        dscp_either_frames++;
+      else if (just_after)
+        dscp_new_frames++;
+    endfunction
+
     function bit encap_whole(input encap_lookup_c look, input int length);
       return look.hit && (36 + length + 18 <= int'(look.tunnel[61:48]));
     endfunction
@@ -247,7 +356,8 @@ package cte_tb_model;
     // -------------------------------------------------------------------------
 
     function void encap_build(input frame_c frame, input logic [63:0] entry,
-                              input logic [127:0] record, input logic [15:0] first_ip_id,
+                              input logic [127:0] record, input logic [7:0][5:0] map,
+                              input logic [15:0] first_ip_id,
                               input logic [15:0] frame_id, input logic [11:0] frame_sequence,
                               output frame_c packets[$]);
       frame_c      dot11 = new();
@@ -302,7 +412,7 @@ package cte_tb_model;
         // IPv4
         ip_start = packet.size();
         packet.push8(8'h45);
-        packet.push8({entry[63:61], 5'b00000});
+        packet.push8({map[entry[63:61]], 2'b00});
         packet.push16(16'(36 + size));
         packet.push16(packet_id);
         packet.push16(16'h4000);
@@ -340,19 +450,26 @@ package cte_tb_model;
     endfunction
 
     function void encap_last(input frame_c frame, input encap_lookup_c look);
-      encap_item_c item;
-      frame_c      unused[$];
+      encap_item_c     item;
+      frame_c          unused[$];
+      logic [7:0][5:0] map;
+      logic [7:0][5:0] old_map;
+      bit              either;
       event_count(EV_ENCAP_FRAMES_IN, -1);
       if (!look.hit) begin
         event_count(EV_ENCAP_MISS, 0);
         return;
       end
+      dscp_for_frame(look.first_at, map, old_map, either);
+      if (either && look.has_alternative)
+        stimulus_error("a DSCP_MAP write and a table write race on one frame");
       item = new();
-      encap_build(frame, look.station, look.tunnel, ip_id, fragment_id,
+      encap_build(frame, look.station, look.tunnel, map, ip_id, fragment_id,
                   sequence_number, item.packets);
-      item.has_alternative = look.has_alternative;
-      if (look.has_alternative) begin
-        encap_build(frame, look.old_station, look.old_tunnel, ip_id, fragment_id,
+      item.has_alternative = look.has_alternative || either;
+      item.unordered       = either;
+      if (item.has_alternative) begin
+        encap_build(frame, look.old_station, look.old_tunnel, old_map, ip_id, fragment_id,
                     sequence_number,
                     item.alternative);
         if (item.alternative.size() != item.packets.size())
diff --git a/tb/unit/cte_encap_back_tb.sv b/tb/unit/cte_encap_back_tb.sv
index 50a1f9e..b1023aa 100644
--- a/tb/unit/cte_encap_back_tb.sv
+++ b/tb/unit/cte_encap_back_tb.sv
@@ -278,7 +278,7 @@ module cte_encap_back_tb;
 
       ip = {};
       ip.push_back(8'h45);
-      ip.push_back({t.priority_level, 5'd0});
+      ip.push_back({cfg.dscp_map[t.priority_level], 2'd0});
       put16(ip, 36 + size);
       put16(ip, packet_counter & 'hFFFF);
       put16(ip, 'h4000);
@@ -370,7 +370,8 @@ module cte_encap_back_tb;
     frame.token                 = make_token(frame.data, 1'b1, 9000);
     frame.token.priority_level  = 3'd0;
     frame.token.tunnel.ap_ip    = 32'hFFFF_0000;
-    raw  = 'h18502 + (int'(cfg.ttl) << 8) + int'(cfg.src_ip[31:16]) + int'(cfg.src_ip[15:0]);
+    raw  = 'h18502 + (int'(cfg.dscp_map[0]) << 2) + (int'(cfg.ttl) << 8) + int'(cfg.src_ip[31:16]) +
+           int'(cfg.src_ip[15:0]);
     raw  = (raw & 'hFFFF) + (raw >> 16);
     raw  = (raw & 'hFFFF) + (raw >> 16);
     base = raw + 'hFFFF + (length + 68) + (packet_counter & 'hFFFF);
@@ -606,6 +607,7 @@ module cte_encap_back_tb;
     cfg.src_ip   = 32'h0A_00_00_01;
     cfg.udp_port = 16'h147F;
     cfg.ttl      = 8'd64;
+    cfg.dscp_map = {6'd21, 6'd1, 6'd63, 6'd34, 6'd26, 6'd18, 6'd10, 6'd46};
     for (int i = 0; i < 16; i++) begin
       nexthop[i] = {16'h0200, $urandom};
     end
