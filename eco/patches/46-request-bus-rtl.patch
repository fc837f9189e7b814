diff --git a/rtl/port_ingress.sv b/rtl/port_ingress.sv
index b2a313f..94eb2ef 100644
--- a/rtl/port_ingress.sv
+++ b/rtl/port_ingress.sv
@@ -1069,6 +1069,14 @@ module port_ingress #(
                                  : !cancel_sent || (cancel_stall && !accept[request_port]);
     assign abort_stall = drop_now || cancel_sent;
 
+    // Count a buffered request or a cancel as sent only in a cycle in which it is on the request bus
+    // A cut-through request takes the bus first, so a displaced request is held and a displaced
+    // cancel is made again in the next cycle.
+    logic request_out;
+    logic cancel_out;
+    assign request_out = request_send && !cut_now;
+    assign cancel_out = cancel_now && !cut_now && !request_send;
+
     // Latch the next packet's fields once its first word is read
     logic request_clk;
     assign request_load = head_ready;
@@ -1114,14 +1122,14 @@ module port_ingress #(
             cancel_sent     <= 1'b0;
             cancel_stall    <= 1'b0;
         end else begin
-            request_send <= send_now;
-            if (request_send) begin
+            request_send <= send_now || (request_send && cut_now);
+            if (request_out) begin
                 request_wait <= 1'b1;
                 cancel_sent  <= 1'b0;
             end else if (stream_go || withdrawn) begin
                 request_wait <= 1'b0;
             end
-            if (cancel_now) begin
+            if (cancel_out) begin
                 cancel_sent  <= 1'b1;
                 cancel_stall <= !resume_wait;
             end
