diff --git a/rtl/port_ingress.sv b/rtl/port_ingress.sv
index 63b14f9..a29f207 100644
--- a/rtl/port_ingress.sv
+++ b/rtl/port_ingress.sv
@@ -269,9 +269,11 @@ module port_ingress #(
     assign dropped_end_before = s1_valid && s1_first && frame_open && !frame_counted;
 
     // A counted packet flags a length error once, on a misplaced first or a missing last
-    assign framing_error = ((good_start && header_beats == 5'd1 && !s1_last)
-                          || (continue_counted && s1_keep_open && (s1_first || (frame_remaining == 5'd1 && !s1_last))))
-                         && !frame_error_seen;
+    // Only the continuation is gated by the packet's own flag, because a one-beat packet starts
+    // while the flag still holds that of the packet before it.
+    assign framing_error = (good_start && header_beats == 5'd1 && !s1_last)
+                         || (continue_counted && s1_keep_open && (s1_first || (frame_remaining == 5'd1 && !s1_last))
+                             && !frame_error_seen);
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -1139,6 +1141,7 @@ module port_ingress #(
     logic [6:0] allocation [PATHS];
     logic [6:0] held [PATHS];
     logic [6:0] pool_held;
+    logic [7:0] port_held;
     logic [PATHS:0] owed_nonzero;
     logic [PATHS:0] owed_nonzero_q;
 
@@ -1215,6 +1218,14 @@ module port_ingress #(
         end
     end
 
+    // Limit a grant to the buffer words that no held count of the port takes
+    logic       held_clamped;
+    logic [7:0] port_room;
+    logic [3:0] drain_limit;
+
+    assign port_room = 8'd64 - port_held - 8'(credit_tx_count);
+    assign drain_limit = (port_room > 8'd15) ? 4'd15 : port_room[3:0];
+
     // Grant up to 15 words of the selected count when no drop return takes the port
     // The held counts take a grant one cycle after it is sent, so a grant still in the
     // credit_tx register is deducted here.
@@ -1222,6 +1233,7 @@ module port_ingress #(
     logic [6:0] select_allocation;
     logic [6:0] select_held;
     logic       select_pending;
+    logic       select_enabled;
     logic [7:0] select_owed;
     logic [3:0] drain_count;
     logic       drain_valid;
@@ -1231,11 +1243,15 @@ module port_ingress #(
     assign select_held = select_pool ? pool_held : held[select_index[5:0]];
     assign select_pending = credit_tx_valid && (credit_tx_shared ? select_pool
                                                                  : !select_pool && credit_tx_hopid == select_index[5:0]);
+    assign select_enabled = select_pool || path_enable[select_index[5:0]];
     assign select_owed = {1'b0, select_allocation} - {1'b0, select_held}
                        - (select_pending ? {4'd0, credit_tx_count} : 8'd0);
-    assign drain_count = (select_owed[7] || !(select_pool || path_enable[select_index[5:0]])) ? 4'd0
-                       : (select_owed > 8'd15) ? 4'd15 : select_owed[3:0];
-    assign drain_valid = select_valid && !drop_return_valid && drain_count != 4'd0;
+    assign drain_count = (select_owed[6:0] >= {3'd0, drain_limit}) ? drain_limit : select_owed[3:0];
+
+    // Decide the grant from the owed count and the limit apart, so that it does not wait for the minimum
+    // In the cycle after a clamp the port count still lacks its remainder, so that cycle grants nothing.
+    assign drain_valid = select_valid && !drop_return_valid && !held_clamped && select_enabled
+                      && !select_owed[7] && select_owed != 8'd0 && drain_limit != 4'd0;
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -1266,6 +1282,8 @@ module port_ingress #(
     logic       pool_change_q;
     logic [7:0] pool_return_q;
     logic [3:0] pool_grant_q;
+    logic [7:0] port_return;
+    logic [7:0] port_return_q;
 
     assign first_path = leave_valid && !leave_shared && 32'(leave_hop) < PATHS;
     assign second_path = drop_return_valid ? !drop_return_shared : (drain_valid && !select_pool);
@@ -1273,6 +1291,8 @@ module port_ingress #(
     assign second_delta = drop_return_valid ? -drop_return_words : 8'(drain_count);
     assign pool_return = ((drop_return_valid && drop_return_shared) ? drop_return_words : 8'd0)
                        + ((leave_valid && leave_shared) ? 8'(leave_words) : 8'd0);
+    assign port_return = ((first_path || (leave_valid && leave_shared)) ? 8'(leave_words) : 8'd0)
+                       + (drop_return_valid ? drop_return_words : 8'd0);
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -1285,6 +1305,7 @@ module port_ingress #(
             pool_change_q  <= 1'b0;
             pool_return_q  <= '0;
             pool_grant_q   <= '0;
+            port_return_q  <= '0;
         end else begin
             first_path_q   <= first_path;
             first_index_q  <= leave_hop;
@@ -1296,6 +1317,7 @@ module port_ingress #(
                            || (!drop_return_valid && drain_valid && select_pool);
             pool_return_q  <= pool_return;
             pool_grant_q   <= (!drop_return_valid && drain_valid && select_pool) ? drain_count : 4'd0;
+            port_return_q  <= port_return;
         end
     end
 
@@ -1355,4 +1377,46 @@ module port_ingress #(
         end
     end
 
+    // Sum every path's and the pool's held count in one port count
+    // A clamp to zero leaves its count above the result of the return, so the negative result is
+    // kept for a cycle and added back to the port count. The count itself can go below zero
+    // meanwhile and wraps, which the 8-bit sum undoes.
+    logic       second_alone;
+    logic       first_clamped;
+    logic       second_clamped;
+    logic       pool_clamped;
+    logic [7:0] first_below_q;
+    logic [7:0] second_below_q;
+    logic [7:0] pool_below_q;
+    logic [7:0] port_total;
+
+    assign second_alone = second_path_q && !(first_path_q && first_index_q == second_index_q);
+    assign first_clamped = first_path_q && first_value[7];
+    assign second_clamped = second_alone && second_value[7];
+    assign pool_clamped = pool_change_q && pool_value[7];
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            held_clamped   <= 1'b0;
+            first_below_q  <= '0;
+            second_below_q <= '0;
+            pool_below_q   <= '0;
+        end else begin
+            held_clamped   <= first_clamped || second_clamped || pool_clamped;
+            first_below_q  <= first_clamped ? first_value : 8'd0;
+            second_below_q <= second_clamped ? second_value : 8'd0;
+            pool_below_q   <= pool_clamped ? pool_value : 8'd0;
+        end
+    end
+
+    assign port_total = port_held - first_below_q - second_below_q - pool_below_q;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            port_held <= '0;
+        end else begin
+            port_held <= port_total + 8'(credit_tx_count) - port_return_q;
+        end
+    end
+
 endmodule
