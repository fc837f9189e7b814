diff --git a/rtl/port_ingress.sv b/rtl/port_ingress.sv
index 3520fde..b2a313f 100644
--- a/rtl/port_ingress.sv
+++ b/rtl/port_ingress.sv
@@ -670,6 +670,7 @@ module port_ingress #(
     logic         cut_decided;
     logic         resume_any;
     logic [4:0]   resume_waiting;
+    logic [2:0]   resume_port;
     logic         fetch_now;
     logic         resume_now;
 
@@ -698,7 +699,7 @@ module port_ingress #(
     // the buffer, or resume a stalled packet once the source is free
     assign fetch_now = !next_valid && (stream_idle || stream_carrying) && cut_count == 3'd0 && !cut_now
                     && candidate_valid && !resume_wait && !resume_any;
-    assign resume_now = stream_idle && cut_count == 3'd0 && resume_wait && |resume_waiting;
+    assign resume_now = stream_idle && cut_count == 3'd0 && resume_wait && resume_waiting[resume_port];
     assign fetch_start = fetch_now;
     assign resume_start = resume_now;
 
@@ -866,7 +867,7 @@ module port_ingress #(
     logic [5:0]   stall_hop [5];
     logic [3:0]   stall_words [5];
     logic [4:0]   resume_ready;
-    logic [2:0]   resume_port;
+    logic [2:0]   ready_port;
     logic [2:0]   stream_port;
     logic         stream_resume;
     logic         stream_done;
@@ -986,11 +987,14 @@ module port_ingress #(
 
     assign resume_any = |resume_ready;
 
+    // Pick the lowest egress whose record waits and that accepts a beat
+    // The resume goes to the egress picked when it became due, so a record whose egress still takes
+    // no beat is never resumed.
     always_comb begin
-        resume_port = '0;
+        ready_port = '0;
         for (int e = 4; e >= 0; e--) begin
-            if (resume_waiting[e]) begin
-                resume_port = 3'(e);
+            if (resume_ready[e]) begin
+                ready_port = 3'(e);
             end
         end
     end
@@ -1142,6 +1146,7 @@ module port_ingress #(
             stream_port   <= '0;
             stream_resume <= 1'b0;
             resume_wait   <= 1'b0;
+            resume_port   <= '0;
         end else begin
             if (resume_now) begin
                 stream_port   <= resume_port;
@@ -1155,10 +1160,13 @@ module port_ingress #(
             if (request_load && (stream_on_next || stream_to_next)) begin
                 stream_port <= head_port;
             end
-            if (resume_now || !(|resume_waiting)) begin
-                resume_wait <= 1'b0;
+            if (resume_wait) begin
+                if (resume_now || !resume_waiting[resume_port]) begin
+                    resume_wait <= 1'b0;
+                end
             end else if (resume_any) begin
                 resume_wait <= 1'b1;
+                resume_port <= ready_port;
             end
         end
     end
