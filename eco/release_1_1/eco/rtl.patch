diff --git a/rtl/cte.sv b/rtl/cte.sv
index 267f0d8..6cb03ce 100644
--- a/rtl/cte.sv
+++ b/rtl/cte.sv
@@ -100,6 +100,7 @@ module cte
   logic decap_ingress_wake;
   logic reasm_wake;
   logic decap_convert_wake;
+  logic config_settle;
 
   logic encap_enable_q;
   logic decap_enable_q;
@@ -115,12 +116,12 @@ module cte
   // Enable flops on the ungated clock, each placed beside its gate
   always_ff @(posedge clk) begin
     encap_enable_q          <= rst || encap_ingress_wake || station_lookup_wake || tunnel_read_wake ||
-                               encap_header_wake || encap_frag_wake;
+                               encap_header_wake || encap_frag_wake || config_settle;
     decap_enable_q          <= rst || decap_ingress_wake || reasm_wake || decap_convert_wake;
     encap_ingress_enable_q  <= rst || encap_ingress_wake;
     station_lookup_enable_q <= rst || station_lookup_wake || encap_ingress_wake;
     tunnel_read_enable_q    <= rst || tunnel_read_wake || station_lookup_wake;
-    encap_header_enable_q   <= rst || encap_header_wake || tunnel_read_wake;
+    encap_header_enable_q   <= rst || encap_header_wake || tunnel_read_wake || config_settle;
     encap_frag_enable_q     <= rst || encap_frag_wake || encap_header_wake || encap_ingress_wake;
     decap_ingress_enable_q  <= rst || decap_ingress_wake;
     reasm_enable_q          <= rst || reasm_wake || decap_ingress_wake;
@@ -288,6 +289,7 @@ module cte
     .access_error   (access_error),
     .cfg            (cfg),
     .nexthop        (nexthop),
+    .config_settle  (config_settle),
     .encap_busy     (encap_enable_q),
     .decap_busy     (decap_enable_q),
     .events         (events),
diff --git a/rtl/cte_encap_header.sv b/rtl/cte_encap_header.sv
index af2f5c9..7c3677e 100644
--- a/rtl/cte_encap_header.sv
+++ b/rtl/cte_encap_header.sv
@@ -10,7 +10,7 @@ module cte_encap_header
   input  logic              active,
   output logic              wake,
   // verilator lint_off UNUSEDSIGNAL
-  // common port, of which the IPv4 fields are used here
+  // common port, of which the IPv4 fields and the DSCP map are used here
   input  cfg_t              cfg,
   // verilator lint_on UNUSEDSIGNAL
   input  logic [15:0][47:0] nexthop,
@@ -104,7 +104,7 @@ module cte_encap_header
   assign mtu    = token.tunnel.mtu;
   assign split  = (15'(length) + 15'd54) > 15'(mtu);
   assign piece  = (mtu - 14'd36) & ~14'd7;
-  assign tos    = {token.priority_level, 5'd0};
+  assign tos    = {cfg.dscp_map[token.priority_level], 2'd0};
 
   always_comb begin
     arrival              = '0;
diff --git a/rtl/cte_pkg.sv b/rtl/cte_pkg.sv
index 4acf2b3..6570b66 100644
--- a/rtl/cte_pkg.sv
+++ b/rtl/cte_pkg.sv
@@ -117,6 +117,7 @@ package cte_pkg;
     logic [7:0]  ttl;
     logic [15:0] timeout;
     logic [15:0] tick_div;
+    logic [7:0][5:0] dscp_map;
   } cfg_t;
 
   // ---------------------------------------------------------------------------
@@ -173,6 +174,8 @@ package cte_pkg;
   parameter logic [11:0] REG_SRC_IP      = 12'h028;
   parameter logic [11:0] REG_UDP_PORT    = 12'h02C;
   parameter logic [11:0] REG_TTL         = 12'h030;
+  parameter logic [11:0] REG_DSCP_MAP0   = 12'h034;
+  parameter logic [11:0] REG_DSCP_MAP1   = 12'h038;
   parameter logic [11:0] REG_NEXTHOP     = 12'h080;
   parameter logic [11:0] REG_TABLE_ADDR  = 12'h100;
   parameter logic [11:0] REG_TABLE_DATA  = 12'h104;
@@ -181,7 +184,7 @@ package cte_pkg;
   parameter logic [11:0] REG_MBIST_CTRL  = 12'h300;
   parameter logic [11:0] REG_MBIST_STATUS = 12'h304;
 
-  parameter logic [31:0] CTE_ID_VALUE    = 32'h4354_4501;
+  parameter logic [31:0] CTE_ID_VALUE    = 32'h4354_4502;
 
   // ---------------------------------------------------------------------------
   // Station hash: XOR fold of the destination MAC into a set index
diff --git a/rtl/cte_regs.sv b/rtl/cte_regs.sv
index 9a60e6b..2c37c78 100644
--- a/rtl/cte_regs.sv
+++ b/rtl/cte_regs.sv
@@ -21,6 +21,7 @@ module cte_regs
   // Configuration
   output cfg_t                  cfg,
   output logic [15:0][47:0]     nexthop,
+  output logic                  config_settle,
 
   // Status, events and interrupt
   input  logic                  encap_busy,
@@ -111,6 +112,7 @@ module cte_regs
   logic [31:0] src_ip_q;
   logic [15:0] udp_port_q;
   logic [7:0]  ttl_q;
+  logic [7:0][5:0] dscp_map_q;
   logic        mbist_accept;
 
   assign mbist_accept = write_stage && word_q == REG_MBIST_CTRL[11:2] && access_wdata[0] && !mbist_running;
@@ -160,6 +162,24 @@ module cte_regs
     end
   end
 
+  // DSCP of each user priority, 8 times the priority after reset
+  always_ff @(posedge config_clk) begin
+    if (rst) begin
+      for (int p = 0; p < 8; p++) begin
+        dscp_map_q[p] <= 6'(8 * p);
+      end
+    end else if (write_stage) begin
+      for (int p = 0; p < 4; p++) begin
+        if (word_q == REG_DSCP_MAP0[11:2]) begin
+          dscp_map_q[p] <= access_wdata[8*p +: 6];
+        end
+        if (word_q == REG_DSCP_MAP1[11:2]) begin
+          dscp_map_q[p + 4] <= access_wdata[8*p +: 6];
+        end
+      end
+    end
+  end
+
   assign cfg.encap_en = encap_en_q;
   assign cfg.decap_en = decap_en_q;
   assign cfg.src_mac  = src_mac_q;
@@ -168,6 +188,22 @@ module cte_regs
   assign cfg.ttl      = ttl_q;
   assign cfg.timeout  = timeout_q;
   assign cfg.tick_div = tick_div_q;
+  assign cfg.dscp_map = dscp_map_q;
+
+  // A register write keeps the encap header clock running for three edges,
+  // so that its IPv4 sum of the controller fields settles while encap is
+  // idle and the next frame takes the new sum.
+  logic [1:0] settle_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      settle_q <= '0;
+    end else begin
+      settle_q <= {settle_q[0], write_stage};
+    end
+  end
+
+  assign config_settle = write_stage || (|settle_q);
 
   // ---------------------------------------------------------------------------
   // Next-hop MACs
@@ -429,6 +465,8 @@ module cte_regs
       REG_SRC_IP[11:2]:           misc_value = src_ip_q;
       REG_UDP_PORT[11:2]:         misc_value = {16'd0, udp_port_q};
       REG_TTL[11:2]:              misc_value = {24'd0, ttl_q};
+      REG_DSCP_MAP0[11:2]:        misc_value = {2'd0, dscp_map_q[3], 2'd0, dscp_map_q[2], 2'd0, dscp_map_q[1], 2'd0, dscp_map_q[0]};
+      REG_DSCP_MAP1[11:2]:        misc_value = {2'd0, dscp_map_q[7], 2'd0, dscp_map_q[6], 2'd0, dscp_map_q[5], 2'd0, dscp_map_q[4]};
       REG_TABLE_ADDR[11:2]:       misc_value = {15'd0, table_addr_tunnel_q, 6'd0, table_addr_way_q, table_addr_index_q};
       REG_TABLE_DATA[11:2]:       misc_value = table_data_q[0];
       REG_TABLE_DATA[11:2] + 1:   misc_value = table_data_q[1];
