diff --git a/tb/README.rst b/tb/README.rst
index 069696a..521f5fd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -110,7 +110,9 @@ Run            Plusargs                                              Content
                                                                      another egress while its last packet for the old
                                                                      one stalls there, on every ingress, and on every
                                                                      ingress two packets stalled at two egresses, the
-                                                                     second egress recovering first
+                                                                     second egress recovering first, and a cancel at
+                                                                     a stalled egress in the cycle of a cut-through
+                                                                     request of its ingress
 ``errors``     ``+test=errors +long_drops``                          HEC, Length and HopID errors, framing errors,
                                                                      dropped packets that pause or lose their last
                                                                      flag on every port, long dropped packets,
@@ -385,6 +387,12 @@ Case  Situation                                                    Run
       path 2 to a third egress; A's egress is below B's in two     their egresses' ready, the
       rounds and above it in two                                   short packets out during A's
                                                                    stall
+(t)   Y (17 beats) cuts through lane_down0 to its own egress,      ``stalls``, N at 0 to 24
+      which stalls for 200 cycles from Y's beat 13, 14, 15 or      cycles after the fall, for
+      16 while P and Q of lane_up wait in the buffer for it. N of  each of the four beats. Each
+      lane_up's other path then cuts through to the idle           packet out once, P before Q,
+      lane_down1.                                                  all within 60 cycles of ready
+                                                                   rising
 ===== ============================================================ ==============================
 
 Design review findings
@@ -398,7 +406,8 @@ Finding                                                     Run or check
                                                             ``contention``
 2, next packet of a path waits for the previous one         ``workload``, ``latency``
 3, one request per ingress caps short packets               ``backtoback`` (one-beat packets one cycle apart)
-4, request changed or granted twice                         tx charge check in every run, ``credits``
+4, request changed or granted twice                         tx charge check in every run, ``credits``, ``stalls``
+                                                            (case (t))
 5, egress free result misses a grant or a late stall        ``stalls`` (ready low in each of the last three beats)
 6, one ingress source taken by two egresses                 ``contention``, ``random``
 7, credit-starved head blocks other paths                   ``credits`` (starved priority-7 path, a passed-over path
diff --git a/tb/tb_transport_switch.sv b/tb/tb_transport_switch.sv
index aca3ce2..0a91996 100644
--- a/tb/tb_transport_switch.sv
+++ b/tb/tb_transport_switch.sv
@@ -206,6 +206,11 @@ module tb_transport_switch;
         int count;
     } grant_t;
 
+    typedef struct {
+        longint cycle;
+        logic [127:0] data;
+    } first_beat_t;
+
     typedef struct {
         longint first_cycle;
         longint last_cycle;
@@ -251,6 +256,7 @@ module tb_transport_switch;
     logic held_shared[PORTS];
     logic [5:0] held_hopid[PORTS];
     arrival_t arrivals[int][$];
+    first_beat_t first_beats[int][$];
     int active_low_edges[PORTS];
     logic [136:0] idle_tx[PORTS];
     bit idle_known[PORTS];
@@ -496,6 +502,7 @@ module tb_transport_switch;
             if (receiving[p] != null) begin
                 model.fail($sformatf("egress %0d: first beat inside packet %0d", p, receiving[p].id));
             end
+            first_beats[p].push_back('{cycle, tx_data[p]});
             item = model.match_first(p, tx_data[p]);
             if (item == null) begin
                 receiving[p] = null;
@@ -2901,6 +2908,7 @@ module tb_transport_switch;
         stall_frees_paths();
         moved_path_stall();
         resume_recovered_egress();
+        cancel_beside_cut_through();
         settle_and_check();
     endtask
 
@@ -3200,6 +3208,164 @@ module tb_transport_switch;
         end
     endtask
 
+    // Case (t): a cancel at a stalled egress in the cycle of a cut-through request of its ingress
+    // Y (17 beats) cuts through lane_down0 to its own egress, and P and Q (two beats each) of path 0
+    // of lane_up arrive during Y and wait in lane_up's buffer for that egress. Its ready falls with
+    // beat 13, 14, 15 or 16 of Y on tx and stays low for 200 cycles, so lane_up cancels P's waiting
+    // request. N (two beats) of path 1 of lane_up arrives 0 to 24 cycles after the fall and cuts
+    // through to the idle lane_down1, so that one of these rounds puts its request on the bus in
+    // the cancel's cycle. Each packet must leave exactly once, P before Q, and all of them within
+    // 60 cycles of ready rising.
+    task automatic cancel_beside_cut_through();
+        send_item packets[4];
+        int egresses[4];
+        string names[4];
+        int copies[4];
+        longint out_first[4];
+        longint out_last[4];
+        longint start;
+        longint fall;
+        longint latest;
+        int bound;
+        int errors_before;
+        restart_core();
+        set_pool(0, 0);
+        set_pool(1, 0);
+        set_path(0, 0, 1, 1, 3, 0, 1, 20);
+        set_path(0, 1, 1, 2, 4, 0, 1, 20);
+        set_path(1, 0, 1, 1, 6, 0, 1, 20);
+        grant_egress(1, 0, 3, 40);
+        grant_egress(1, 0, 6, 40);
+        grant_egress(2, 0, 4, 60);
+        wait_cycles(30);
+        egresses = '{1, 1, 1, 2};
+        names = '{"Y", "P", "Q", "N"};
+
+        // Allow 60 cycles after ready rises, because lane_down0 then owes at most Y's last four beats
+        // and two beats each of P and Q, which take under 40 cycles even at the buffer's slowest rate
+        // of one beat in two cycles with the 8-cycle latency bound before each of the three packets.
+        bound = 60;
+        for (int beat = 13; beat < 17; beat++) begin
+            for (int delay = 0; delay <= 24; delay++) begin
+                errors_before = model.errors;
+                arrivals[1].delete();
+                arrivals[2].delete();
+                first_beats[1].delete();
+                first_beats[2].delete();
+
+                // Queue Y, then P and Q from Y's cycles 9 and 11
+                start = cycle + 4;
+                packets[0] = make_packet(1, 0, 256);
+                packets[1] = make_packet(0, 0, 13);
+                packets[2] = make_packet(0, 0, 15);
+                packets[3] = make_packet(0, 1, 16);
+                packets[0].not_before = start;
+                packets[1].not_before = start + 9;
+                packets[2].not_before = start + 11;
+                stall_end[1] = 0;
+                stall_beat[1] = beat;
+                stall_length[1] = 200;
+                send(1, packets[0]);
+                send(0, packets[1]);
+                send(0, packets[2]);
+
+                // Time N from Y's first beat on tx, which comes at least 13 cycles before the fall
+                while (arrivals[1].size() == 0 && cycle < start + 40) begin
+                    wait_cycles(1);
+                end
+                if (arrivals[1].size() == 0) begin
+                    model.fail($sformatf("case (t), beat %0d, N at %0d: Y did not reach lane_down0's tx", beat, delay));
+                    break;
+                end
+                fall = arrivals[1][0].first_cycle + beat;
+                packets[3].not_before = fall + delay;
+                send(0, packets[3]);
+                while (stall_end[1] == 0 && cycle < fall + 10) begin
+                    wait_cycles(1);
+                end
+                if (stall_end[1] == 0 || stall_end[1] - 200 != fall) begin
+                    model.fail($sformatf("case (t), beat %0d, N at %0d: ready did not fall in cycle %0d of Y",
+                                         beat, delay, fall - start));
+                    break;
+                end
+
+                // Count every packet's copies once the bound has passed
+                while (cycle < stall_end[1] + bound) begin
+                    wait_cycles(1);
+                end
+                latest = fall;
+                for (int i = 0; i < 4; i++) begin
+                    copies[i] = copies_out(egresses[i], packets[i], out_first[i]);
+                    out_last[i] = last_beat_cycle(egresses[i], packets[i]);
+                    if (copies[i] != 1) begin
+                        model.fail($sformatf("case (t), beat %0d, N at %0d: %s left lane_%s %0d times",
+                                             beat, delay, names[i], egresses[i] == 1 ? "down0" : "down1",
+                                             copies[i]));
+                    end else if (out_last[i] == 0) begin
+                        model.fail($sformatf("case (t), beat %0d, N at %0d: %s had not left %0d cycles after ready rose",
+                                             beat, delay, names[i], bound));
+                    end
+                    if (out_last[i] > latest) begin
+                        latest = out_last[i];
+                    end
+                end
+                if (copies[1] > 0 && copies[2] > 0 && out_first[2] < out_first[1]) begin
+                    model.fail($sformatf("case (t), beat %0d, N at %0d: Q left in cycle %0d, before P in %0d",
+                                         beat, delay, out_first[2] - start, out_first[1] - start));
+                end
+
+                // Drain, then count again for a late copy
+                wait_idle(2000, 20);
+                for (int i = 0; i < 4; i++) begin
+                    if (copies_out(egresses[i], packets[i], out_first[i]) != copies[i]) begin
+                        model.fail($sformatf("case (t), beat %0d, N at %0d: %s left again after the bound",
+                                             beat, delay, names[i]));
+                    end
+                end
+                if (model.errors == errors_before) begin
+                    $display("case (t), ready low from Y's beat %0d, N %0d cycles later: each packet out once, the last %0d cycles after ready rose",
+                             beat, delay, latest - stall_end[1]);
+                end else begin
+                    $display("case (t), ready low from Y's beat %0d, N %0d cycles later: %0d mismatches",
+                             beat, delay, model.errors - errors_before);
+                end
+            end
+        end
+        set_path(0, 0, 0, 1, 3, 0, 1, 20);
+        set_path(0, 1, 0, 2, 4, 0, 1, 20);
+        set_path(1, 0, 0, 1, 6, 0, 1, 20);
+    endtask
+
+    // First beats on an egress that carry a sent packet's payload, and the cycle of the first
+    function automatic int copies_out(int egress, send_item item, output longint first_cycle);
+        first_beat_t taken;
+        int count;
+        count = 0;
+        first_cycle = 0;
+        foreach (first_beats[egress][i]) begin
+            taken = first_beats[egress][i];
+            if (taken.data[127:32] == item.beats[0][127:32]) begin
+                if (count == 0) begin
+                    first_cycle = taken.cycle;
+                end
+                count++;
+            end
+        end
+        return count;
+    endfunction
+
+    // Cycle of a sent packet's last beat on an egress, 0 until it has left
+    function automatic longint last_beat_cycle(int egress, send_item item);
+        arrival_t arrival;
+        foreach (arrivals[egress][i]) begin
+            arrival = arrivals[egress][i];
+            if (arrival.item.beats[0][127:32] == item.beats[0][127:32]) begin
+                return arrival.last_cycle;
+            end
+        end
+        return 0;
+    endfunction
+
     // Cycles from an egress's ready rising to its packet's first beat after the two held in tx and skid
     function automatic longint resume_cycles(int egress, int taken);
         if (arrivals[egress].size() == 0 || arrivals[egress][0].beat_cycle[taken + 2] == 0) begin
