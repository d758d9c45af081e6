diff -ru a/rtl/cte_pkg.sv b/rtl/cte_pkg.sv
--- a/rtl/cte_pkg.sv
+++ b/rtl/cte_pkg.sv
@@ -184,7 +184,7 @@
   parameter logic [11:0] REG_MBIST_CTRL  = 12'h300;
   parameter logic [11:0] REG_MBIST_STATUS = 12'h304;
 
-  parameter logic [31:0] CTE_ID_VALUE    = 32'h4354_4502;
+  parameter logic [31:0] CTE_ID_VALUE    = 32'h4354_4503;
 
   // ---------------------------------------------------------------------------
   // Station hash: XOR fold of the destination MAC into a set index
diff -ru a/rtl/cte_regs.sv b/rtl/cte_regs.sv
--- a/rtl/cte_regs.sv
+++ b/rtl/cte_regs.sv
@@ -106,6 +106,7 @@
 
   logic        encap_en_q;
   logic        decap_en_q;
+  logic        clear_on_read_q;
   logic [15:0] timeout_q;
   logic [15:0] tick_div_q;
   logic [47:0] src_mac_q;
@@ -131,6 +132,14 @@
 
   always_ff @(posedge config_clk) begin
     if (rst) begin
+      clear_on_read_q <= 1'b0;
+    end else if (write_stage && word_q == REG_CTRL[11:2]) begin
+      clear_on_read_q <= access_wdata[2];
+    end
+  end
+
+  always_ff @(posedge config_clk) begin
+    if (rst) begin
       timeout_q  <= 16'h03E8;
       tick_div_q <= 16'h044C;
       src_mac_q  <= '0;
@@ -280,12 +289,16 @@
 
   // Each counter is two 16-bit halves with the carry registered between them.
   // The value is {high + carry, low}, which the read path adds after its mux.
-  // A write clears the counter and counts an event of the same edge.
+  // A write, or a read with clear-on-read set, clears the counter at the edge
+  // at which the read path takes its value, and counts an event of that edge.
   logic [15:0] count_low_q   [EVENTS];
   logic [15:0] count_high_q  [EVENTS];
   logic        count_carry_q [EVENTS];
   logic        counter_clk;
   logic        counter_carry;
+  logic        counter_clear_stage;
+
+  assign counter_clear_stage = stage1_q && in_counter_q && (write_q || clear_on_read_q);
 
   always_comb begin
     counter_carry = 1'b0;
@@ -294,10 +307,10 @@
     end
   end
 
-  // Counters pulse only on an event, a pending carry, a counter write or reset
+  // Counters pulse only on an event, a pending carry, a counter clear or reset
   cte_clock_gate u_counter_gate (
     .clk         (clk),
-    .enable      (rst || (|event_q) || counter_carry || (write_stage && in_counter_q)),
+    .enable      (rst || (|event_q) || counter_carry || counter_clear_stage),
     .test_enable (test_enable),
     .gated_clk   (counter_clk)
   );
@@ -306,7 +319,7 @@
     logic clear;
     logic full;
 
-    assign clear = write_stage && in_counter_q && word_q[3:0] == 4'(n);
+    assign clear = counter_clear_stage && word_q[3:0] == 4'(n);
     assign full  = &count_high_q[n] && &count_low_q[n];
 
     always_ff @(posedge counter_clk) begin
@@ -454,7 +467,7 @@
     misc_value = '0;
     case (word_q)
       REG_ID[11:2]:               misc_value = CTE_ID_VALUE;
-      REG_CTRL[11:2]:             misc_value = {30'd0, decap_en_q, encap_en_q};
+      REG_CTRL[11:2]:             misc_value = {29'd0, clear_on_read_q, decap_en_q, encap_en_q};
       REG_STATUS[11:2]:           misc_value = {28'd0, mbist_running, table_pending_q, decap_busy, encap_busy};
       REG_IRQ_STATUS[11:2]:       misc_value = 32'(irq_status_q);
       REG_IRQ_ENABLE[11:2]:       misc_value = 32'(irq_enable_q);
