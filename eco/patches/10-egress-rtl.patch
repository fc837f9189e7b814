diff --git a/rtl/port_egress.sv b/rtl/port_egress.sv
index dd36982..d2010dc 100644
--- a/rtl/port_egress.sv
+++ b/rtl/port_egress.sv
@@ -89,9 +89,9 @@ module port_egress #(
     logic [7:0]       b_weight [5];
     logic [7:0]       b_hec [5];
 
-    // refusal window per ingress
-    logic [1:0]       window_count [5];
-    logic [5:0]       window_path [5];
+    // refusals of the last two cycles, per ingress
+    logic [1:0]       window_valid [5];
+    logic [5:0]       window_path [5][2];
 
     // arbitration
     logic [4:0]       covered;
@@ -217,6 +217,7 @@ module port_egress #(
         logic [5:0]      check_hop;
         logic [3:0]      check_need;
         logic [4:0]      check_counter;
+        logic            check_dedicated;
         logic [3:0]      dedicated_charge;
         logic [5:0]      dedicated_need;
         logic [5:0]      shared_need;
@@ -235,7 +236,10 @@ module port_egress #(
         assign dedicated_need = {2'd0, check_need} + {2'd0, dedicated_charge};
         assign shared_need = {2'd0, check_need} + {2'd0, shared_charge};
         assign check_counter = counter_sat[check_hop];
-        assign dedicated_alone = {1'b0, check_counter} >= dedicated_need;
+
+        // Check a HopID at or above PATHS on the pool alone, because it has no dedicated counter
+        assign check_dedicated = 32'(check_hop) < PATHS;
+        assign dedicated_alone = check_dedicated && {1'b0, check_counter} >= dedicated_need;
         assign shared_alone = shared_base >= shared_need;
 
         for (genvar w = 0; w < 5; w++) begin : g_winner
@@ -291,20 +295,23 @@ module port_egress #(
         assign granted_here = grant_any && winner_onehot[i];
 
         // Register whether the next request falls in its path's refusal window
+        // Windows of different paths can overlap, so the refusals of this cycle and of the two
+        // cycles before are each compared with the next request's path.
         logic [5:0] path_next;
         logic       refused_now;
         logic       same_as_refused;
         logic       same_as_window;
         assign path_next = a_valid[i] ? a_path[i] : b_path[i];
         assign refused_now = b_valid[i] && !b_buf[i] && !granted_here;
-        assign same_as_refused = b_path[i] == path_next;
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_refused = refused_now && b_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
 
         always_ff @(posedge clk) begin
             if (rst) begin
                 in_window <= 1'b0;
             end else begin
-                in_window <= refused_now ? same_as_refused : same_as_window;
+                in_window <= same_as_refused || same_as_window;
             end
         end
 
@@ -315,8 +322,9 @@ module port_egress #(
                 grant_ct[i]     <= 1'b0;
                 grant_buf[i]    <= 1'b0;
                 withdraw_buf[i] <= 1'b0;
-                window_count[i] <= '0;
-                window_path[i]  <= '0;
+                window_valid[i]   <= '0;
+                window_path[i][0] <= '0;
+                window_path[i][1] <= '0;
             end else begin
                 grant_ct[i]     <= granted_here && !b_buf[i];
                 grant_buf[i]    <= granted_here && b_buf[i];
@@ -326,11 +334,12 @@ module port_egress #(
                 end else if (granted_here || !b_buf[i] || !covered[i] || cancel_q[i]) begin
                     b_valid[i] <= 1'b0;
                 end
-                if (b_valid[i] && !b_buf[i] && !granted_here) begin
-                    window_count[i] <= 2'd3;
-                    window_path[i]  <= b_path[i];
-                end else if (window_count[i] != 2'd0) begin
-                    window_count[i] <= window_count[i] - 2'd1;
+                window_valid[i] <= {window_valid[i][0], refused_now};
+                if (refused_now) begin
+                    window_path[i][0] <= b_path[i];
+                end
+                if (window_valid[i][0]) begin
+                    window_path[i][1] <= window_path[i][0];
                 end
             end
         end
diff --git a/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.find b/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.find
index a21862e..f7e2463 100644
--- a/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.find
+++ b/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.find
@@ -1 +1,2 @@
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
diff --git a/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.replace b/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.replace
index 2ef5859..4853985 100644
--- a/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.replace
+++ b/tests/cases/mutant_proofs/m002_buffered_path/b_shadow.replace
@@ -1,10 +1,11 @@
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
 
         // Repeat the window logic of ingress 3 with any path in a cycle without its cut-through request
         logic [5:0] alt_request_path;
         logic [5:0] alt_a_path;
         logic [5:0] alt_b_path;
-        logic [5:0] alt_window_path;
+        logic [5:0] alt_window_path [2];
         logic [5:0] alt_path_next;
         logic       alt_in_window;
         assign alt_request_path = (i == 3 && !req_ct[i]) ? other_path : req_path[i];
@@ -12,10 +13,11 @@
 
         always_ff @(posedge clk) begin
             if (rst) begin
-                alt_a_path      <= '0;
-                alt_b_path      <= '0;
-                alt_window_path <= '0;
-                alt_in_window   <= 1'b0;
+                alt_a_path         <= '0;
+                alt_b_path         <= '0;
+                alt_window_path[0] <= '0;
+                alt_window_path[1] <= '0;
+                alt_in_window      <= 1'b0;
             end else begin
                 if (a_load) begin
                     alt_a_path <= alt_request_path;
@@ -23,11 +25,15 @@
                 if (a_valid[i]) begin
                     alt_b_path <= alt_a_path;
                 end
-                if (b_valid[i] && !b_buf[i] && !granted_here) begin
-                    alt_window_path <= alt_b_path;
+                if (refused_now) begin
+                    alt_window_path[0] <= alt_b_path;
                 end
-                alt_in_window <= refused_now ? alt_b_path == alt_path_next
-                                             : window_count[i] > 2'd1 && alt_window_path == alt_path_next;
+                if (window_valid[i][0]) begin
+                    alt_window_path[1] <= alt_window_path[0];
+                end
+                alt_in_window <= (refused_now && alt_b_path == alt_path_next)
+                              || (window_valid[i][0] && alt_window_path[0] == alt_path_next)
+                              || (window_valid[i][1] && alt_window_path[1] == alt_path_next);
             end
         end
 
diff --git a/tests/cases/mutant_proofs/m024_window_reset/a_reset.find b/tests/cases/mutant_proofs/m024_window_reset/a_reset.find
index bced327..c11ff48 100644
--- a/tests/cases/mutant_proofs/m024_window_reset/a_reset.find
+++ b/tests/cases/mutant_proofs/m024_window_reset/a_reset.find
@@ -1 +1 @@
-                window_count[i] <= '0;
+                window_valid[i]   <= '0;
diff --git a/tests/cases/mutant_proofs/m024_window_reset/a_reset.replace b/tests/cases/mutant_proofs/m024_window_reset/a_reset.replace
index c0eb92f..909f02c 100644
--- a/tests/cases/mutant_proofs/m024_window_reset/a_reset.replace
+++ b/tests/cases/mutant_proofs/m024_window_reset/a_reset.replace
@@ -1,3 +1,3 @@
                 if (i != 4) begin
-                    window_count[i] <= '0;
+                    window_valid[i]   <= '0;
                 end
diff --git a/tests/cases/mutant_proofs/m024_window_reset/b_shadow.find b/tests/cases/mutant_proofs/m024_window_reset/b_shadow.find
index a21862e..f7e2463 100644
--- a/tests/cases/mutant_proofs/m024_window_reset/b_shadow.find
+++ b/tests/cases/mutant_proofs/m024_window_reset/b_shadow.find
@@ -1 +1,2 @@
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
diff --git a/tests/cases/mutant_proofs/m024_window_reset/b_shadow.replace b/tests/cases/mutant_proofs/m024_window_reset/b_shadow.replace
index 6c8a782..6ac4989 100644
--- a/tests/cases/mutant_proofs/m024_window_reset/b_shadow.replace
+++ b/tests/cases/mutant_proofs/m024_window_reset/b_shadow.replace
@@ -1,23 +1,23 @@
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
 
-        // Keep the window count as the original resets it
-        logic [1:0] original_count;
+        // Keep the window flags as the original resets them
+        logic [1:0] original_valid;
         logic       original_same_as_window;
-        assign original_same_as_window = original_count > 2'd1 && window_path[i] == path_next;
+        assign original_same_as_window = (original_valid[0] && window_path[i][0] == path_next)
+                                      || (original_valid[1] && window_path[i][1] == path_next);
 
         always_ff @(posedge clk) begin
             if (rst) begin
-                original_count <= '0;
-            end else if (b_valid[i] && !b_buf[i] && !granted_here) begin
-                original_count <= 2'd3;
-            end else if (original_count != 2'd0) begin
-                original_count <= original_count - 2'd1;
+                original_valid <= '0;
+            end else begin
+                original_valid <= {original_valid[0], refused_now};
             end
         end
 
-        // Check that both counts give the same window for a cut-through request in the next cycle
+        // Check that both flags give the same window for a cut-through request in the next cycle
         always_comb begin
-            if (a_valid[i] && !a_buf[i] && !refused_now) begin
+            if (a_valid[i] && !a_buf[i]) begin
                 assert (same_as_window == original_same_as_window);
             end
         end
diff --git a/tests/cases/mutant_proofs/m024_window_reset/harness.sv b/tests/cases/mutant_proofs/m024_window_reset/harness.sv
index dda38ea..745d3ea 100644
--- a/tests/cases/mutant_proofs/m024_window_reset/harness.sv
+++ b/tests/cases/mutant_proofs/m024_window_reset/harness.sv
@@ -1,4 +1,4 @@
-// Egress that keeps the refusal window count of ingress 4 through a reset
+// Egress that keeps the refusal window flags of ingress 4 through a reset
 
 `define EGRESS_MODULE port_egress_mutant
 
diff --git a/tests/cases/mutant_proofs/m024_without_assumption/a_reset.find b/tests/cases/mutant_proofs/m024_without_assumption/a_reset.find
index bced327..c11ff48 100644
--- a/tests/cases/mutant_proofs/m024_without_assumption/a_reset.find
+++ b/tests/cases/mutant_proofs/m024_without_assumption/a_reset.find
@@ -1 +1 @@
-                window_count[i] <= '0;
+                window_valid[i]   <= '0;
diff --git a/tests/cases/mutant_proofs/m024_without_assumption/a_reset.replace b/tests/cases/mutant_proofs/m024_without_assumption/a_reset.replace
index c0eb92f..909f02c 100644
--- a/tests/cases/mutant_proofs/m024_without_assumption/a_reset.replace
+++ b/tests/cases/mutant_proofs/m024_without_assumption/a_reset.replace
@@ -1,3 +1,3 @@
                 if (i != 4) begin
-                    window_count[i] <= '0;
+                    window_valid[i]   <= '0;
                 end
diff --git a/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.find b/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.find
index a21862e..f7e2463 100644
--- a/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.find
+++ b/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.find
@@ -1 +1,2 @@
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
diff --git a/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.replace b/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.replace
index 6c8a782..6ac4989 100644
--- a/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.replace
+++ b/tests/cases/mutant_proofs/m024_without_assumption/b_shadow.replace
@@ -1,23 +1,23 @@
-        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;
+        assign same_as_window = (window_valid[i][0] && window_path[i][0] == path_next)
+                             || (window_valid[i][1] && window_path[i][1] == path_next);
 
-        // Keep the window count as the original resets it
-        logic [1:0] original_count;
+        // Keep the window flags as the original resets them
+        logic [1:0] original_valid;
         logic       original_same_as_window;
-        assign original_same_as_window = original_count > 2'd1 && window_path[i] == path_next;
+        assign original_same_as_window = (original_valid[0] && window_path[i][0] == path_next)
+                                      || (original_valid[1] && window_path[i][1] == path_next);
 
         always_ff @(posedge clk) begin
             if (rst) begin
-                original_count <= '0;
-            end else if (b_valid[i] && !b_buf[i] && !granted_here) begin
-                original_count <= 2'd3;
-            end else if (original_count != 2'd0) begin
-                original_count <= original_count - 2'd1;
+                original_valid <= '0;
+            end else begin
+                original_valid <= {original_valid[0], refused_now};
             end
         end
 
-        // Check that both counts give the same window for a cut-through request in the next cycle
+        // Check that both flags give the same window for a cut-through request in the next cycle
         always_comb begin
-            if (a_valid[i] && !a_buf[i] && !refused_now) begin
+            if (a_valid[i] && !a_buf[i]) begin
                 assert (same_as_window == original_same_as_window);
             end
         end
diff --git a/tests/cases/mutant_proofs/m024_without_assumption/harness.sv b/tests/cases/mutant_proofs/m024_without_assumption/harness.sv
index 1cbf6bf..97207c9 100644
--- a/tests/cases/mutant_proofs/m024_without_assumption/harness.sv
+++ b/tests/cases/mutant_proofs/m024_without_assumption/harness.sv
@@ -1,4 +1,4 @@
-// Egress that keeps the refusal window count of ingress 4 through a reset, with any requests
+// Egress that keeps the refusal window flags of ingress 4 through a reset, with any requests
 
 `define EGRESS_MODULE port_egress_mutant
 
