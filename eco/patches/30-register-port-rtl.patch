diff --git a/constraints/func.sdc b/constraints/func.sdc
index 7bd4fd7..c2dd528 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -72,9 +72,17 @@ set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
 
 # Clock crossings
 # Register requests cross into the core through sync_bits with the address and data held, so every path
-# from mgmt_clk to core_clk is bounded to one core period and has no hold check.
+# from mgmt_clk to core_clk is bounded to one core period and has no hold check. The held fields change
+# only when a request is accepted, at least a management cycle after the request last fell, so the same
+# bound keeps them clear of the synchronized request that the core takes them with.
 set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk] 943.4
 set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
 # Acknowledge and read data cross back the same way, held in the core until the request falls.
 set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk] 943.4
 set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
+# A core reset can clear the read data and the acknowledge on different core edges, so the management side
+# holds back reg_ack while the core reset is asserted. The pin reaches it at any time, through the set pins
+# of a reset_sync on mgmt_clk. Bound the pin's path to those set pins to a core period and drop its removal
+# check. From the set pins on, the assertion takes the wires of the release, which is timed on mgmt_clk.
+set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks mgmt_clk] 943.4
+set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks mgmt_clk]
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 69594c5..9ca0ebb 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -3,6 +3,7 @@
 module reg_port (
     input  logic        mgmt_clk,
     input  logic        mgmt_rst,
+    input  logic        core_rst_mgmt,
     input  logic        core_clk,
     input  logic        core_rst,
     input  logic        scan_en,
@@ -51,29 +52,26 @@ module reg_port (
     // Accept a request once the previous handshake has closed
     assign request_accept = reg_req & ~request & ~reg_ack & ~ack_synced;
 
+    // Hold the request fields, with no reset.
+    // A management reset can drop the request while the core still takes the fields, so they change only
+    // when a request is accepted.
     clock_gate u_request_gate (
         .clk        (mgmt_clk),
-        .enable     (request_accept | mgmt_rst),
+        .enable     (request_accept),
         .test_enable(scan_en),
         .gated_clk  (request_clk)
     );
 
     always_ff @(posedge request_clk) begin
-        if (mgmt_rst) begin
-            request_write <= 1'b0;
-            request_addr  <= '0;
-            request_wdata <= '0;
-        end else begin
-            request_write <= reg_write;
-            request_addr  <= reg_addr[15:2];
-            request_wdata <= reg_wdata;
-        end
+        request_write <= reg_write;
+        request_addr  <= reg_addr[15:2];
+        request_wdata <= reg_wdata;
     end
 
-    // Synchronize the core acknowledge
+    // Synchronize the core acknowledge, afresh after a core reset
     sync_bits u_ack_sync (
         .clk     (mgmt_clk),
-        .rst     (mgmt_rst),
+        .rst     (mgmt_rst | core_rst_mgmt),
         .async_in(core_ack),
         .sync_out(ack_synced)
     );
@@ -97,7 +95,9 @@ module reg_port (
             end else if (reply_check && ack_synced) begin
                 request <= 1'b0;
             end
-            if (reply_check && ack_synced) begin
+            // Hold back the acknowledge while a core reset is asserted, since the reset may have undone the
+            // access. The request is dropped all the same and taken again from the pins.
+            if (reply_check && ack_synced && !core_rst_mgmt) begin
                 reg_ack <= 1'b1;
             end else if (!reg_req) begin
                 reg_ack <= 1'b0;
diff --git a/rtl/transport_switch.sv b/rtl/transport_switch.sv
index 0b4fe1e..5fbf677 100644
--- a/rtl/transport_switch.sv
+++ b/rtl/transport_switch.sv
@@ -151,6 +151,7 @@ module transport_switch #(
     // Reset synchronizers
     logic core_rst;
     logic mgmt_rst;
+    logic core_rst_mgmt;
 
     reset_sync u_core_reset (
         .clk      (core_clk),
@@ -166,6 +167,14 @@ module transport_switch #(
         .rst      (mgmt_rst)
     );
 
+    // Release the core reset on mgmt_clk for the register port
+    reset_sync u_core_reset_mgmt (
+        .clk      (mgmt_clk),
+        .rst_n_in (core_rst_n),
+        .test_mode(test_mode),
+        .rst      (core_rst_mgmt)
+    );
+
     // Scan chains are stitched by the flow
     assign scan_out = '0;
 
@@ -348,6 +357,7 @@ module transport_switch #(
     reg_port u_reg_port (
         .mgmt_clk    (mgmt_clk),
         .mgmt_rst    (mgmt_rst),
+        .core_rst_mgmt(core_rst_mgmt),
         .core_clk    (core_clk),
         .core_rst    (core_rst),
         .scan_en     (scan_en),
