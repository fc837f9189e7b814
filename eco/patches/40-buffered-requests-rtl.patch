diff --git a/rtl/packet_queue.sv b/rtl/packet_queue.sv
index 5173254..20bb52c 100644
--- a/rtl/packet_queue.sv
+++ b/rtl/packet_queue.sv
@@ -16,6 +16,8 @@ module packet_queue #(
     input  logic [127:0] write_data,
     input  logic [2:0]   write_priority,
     input  logic [7:0]   write_weight,
+    input  logic         write_soon,
+    input  logic         write_soon_last,
 
     // path state for the cut-through decision
     input  logic [5:0]   check_path,
@@ -27,22 +29,38 @@ module packet_queue #(
     output logic [2:0]   candidate_priority,
     output logic [7:0]   candidate_weight,
 
-    // read stream control
+    // next packet and read stream control
     input  logic         fetch_start,
     output logic         fetch_taken,
     input  logic         resume_start,
     input  logic [5:0]   resume_path,
     input  logic         resume_first,
+    input  logic         resume_half,
+    input  logic         resume_at_word,
+    input  logic [5:0]   resume_word,
     input  logic         stream_go,
     input  logic         stream_abort,
     input  logic         abort_mark,
+    input  logic         abort_stall,
     input  logic [2:0]   abort_port,
     input  logic [4:0]   credit_arrived,
     input  logic [4:0]   credit_arrived_last,
+    input  logic [4:0]   egress_recovered,
     input  logic         stream_accept,
+    input  logic         stream_abandon,
 
-    // read stream
+    // next packet and read stream state
+    output logic         next_valid,
+    output logic         next_blocked,
+    output logic         next_start,
     output logic         stream_idle,
+    output logic         stream_carrying,
+    output logic         stream_on_next,
+    output logic         stream_to_next,
+    output logic         stream_last_word,
+    output logic [5:0]   stream_path,
+    output logic [5:0]   stream_word,
+    output logic         stream_half,
     output logic         head_ready,
     output logic [127:0] head_data,
     output logic         stream_valid,
@@ -84,6 +102,7 @@ module packet_queue #(
     logic [PATHS-1:0] resume_head;
     logic [PATHS-1:0] passed_over;
     logic [PATHS-1:0][2:0] passed_port;
+    logic [PATHS-1:0] tail_at_scout;
     logic [2:0]       path_priority [PATHS];
     logic [7:0]       path_weight [PATHS];
 
@@ -105,15 +124,15 @@ module packet_queue #(
     logic [1:0]       stream_state;
     logic             stream_resume;
     logic             stream_with_first;
-    logic [5:0]       stream_path;
-    logic [5:0]       stream_word;
     logic [5:0]       stream_next;
+    logic [5:0]       stream_follow;
     logic             stream_end;
     logic             stream_single;
     logic             stream_loaded;
-    logic             stream_half;
     logic             stream_first_word;
     logic             stream_ahead;
+    logic             stream_skip;
+    logic             skip_pending;
     logic [127:0]     upper_beat;
     logic             presenting;
     logic             taken;
@@ -122,11 +141,33 @@ module packet_queue #(
     logic             read_now;
     logic [5:0]       read_word;
     logic [255:0]     read_data;
+    logic             abandon_now;
+
+    // next packet, taken from the candidate before the stream is free
+    logic [5:0]       next_path;
+    logic [5:0]       next_head;
+    logic             next_read;
+    logic             next_granted;
+
+    // scout, which walks ahead of the stream to find the packet after its one
+    logic [5:0]       scout_word;
+    logic             scout_done;
+    logic             scout_more;
+    logic [5:0]       scout_next;
+    logic             scout_found;
+    logic             scout_seen;
+    logic             scout_settled;
+    logic             scout_behind;
+    logic             scout_on_stream;
+    logic [5:0]       scout_path;
+    logic             stream_tail;
+    logic             stream_tail_q;
 
     // candidate selection
     logic [PATHS-1:0] eligible;
     logic [PATHS-1:0] eligible_q;
     logic             head_writing;
+    logic             writer_at_head;
     logic [5:0]       turn_path;
     logic [7:0]       turn_count;
 
@@ -261,11 +302,23 @@ module packet_queue #(
     // A withdrawal answers a credit check made two cycles before it reaches the queue, so a grant
     // that arrived in the withdrawal's cycle or the one before was not seen by the check. Such a
     // grant must still end the pass-over, so both cycles' arrivals are kept.
-    logic [7:0] arrived_padded;
     logic [7:0] arrived_recent;
-    assign arrived_padded = {3'b000, credit_arrived};
     assign arrived_recent = {3'b000, credit_arrived | credit_arrived_last};
 
+    // A stalled egress that takes beats again ends the pass-over of a packet that was withdrawn for the
+    // stall, in the same way as a credit arrival
+    logic [7:0] released_padded;
+    assign released_padded = {3'b000, credit_arrived | egress_recovered};
+
+    // Pass over a withdrawn path unless a grant that ends the pass-over has already arrived
+    // A withdrawal at a stalled egress comes marked only while that egress still takes no beat.
+    logic abort_pass;
+    assign abort_pass = abort_stall || !arrived_recent[abort_port];
+
+    // Resume a packet left at a stall from its own word, and a diverted one from its path's head
+    logic [5:0] resume_from;
+    assign resume_from = resume_at_word ? resume_word : head[resume_path];
+
     // Update path queues
     for (genvar p = 0; p < PATHS; p++) begin : g_path
         logic [5:0] head_n;
@@ -279,15 +332,20 @@ module packet_queue #(
 
         logic link_here;
         logic done_here;
+        logic abandon_here;
         logic head_load;
         logic head_clk;
         logic tail_clk;
         logic attribute_clk;
         logic attribute_load;
+        logic on_stream;
+        logic on_scout;
 
+        assign tail_at_scout[p] = tail[p] == scout_word;
         assign link_here = link_now && write_path == 6'(p);
         assign done_here = packet_done && stream_path == 6'(p);
-        assign head_load = (link_here && link_empty) || (done_here && !(tail[p] == stream_word));
+        assign abandon_here = abandon_now && stream_path == 6'(p);
+        assign head_load = (link_here && link_empty) || (done_here && !stream_tail);
         assign attribute_load = write_valid && write_start && !write_remainder && write_path == 6'(p);
 
         clock_gate u_head_gate (
@@ -327,7 +385,7 @@ module packet_queue #(
                 nonempty[p] <= 1'b0;
             end else if (link_here) begin
                 nonempty[p] <= 1'b1;
-            end else if (done_here && tail[p] == stream_word) begin
+            end else if (done_here && stream_tail) begin
                 nonempty[p] <= 1'b0;
             end
         end
@@ -337,6 +395,8 @@ module packet_queue #(
                 resume_head[p] <= 1'b0;
             end else if (write_valid && write_start && write_remainder && write_path == 6'(p)) begin
                 resume_head[p] <= 1'b1;
+            end else if (abandon_here) begin
+                resume_head[p] <= 1'b1;
             end else if (done_here && stream_resume) begin
                 resume_head[p] <= 1'b0;
             end
@@ -346,10 +406,10 @@ module packet_queue #(
             if (rst) begin
                 passed_over[p] <= 1'b0;
                 passed_port[p] <= '0;
-            end else if (stream_abort && abort_mark && stream_path == 6'(p)) begin
-                passed_over[p] <= !arrived_recent[abort_port];
+            end else if (stream_abort && abort_mark && next_path == 6'(p)) begin
+                passed_over[p] <= abort_pass;
                 passed_port[p] <= abort_port;
-            end else if (arrived_padded[passed_port[p]]) begin
+            end else if (released_padded[passed_port[p]]) begin
                 passed_over[p] <= 1'b0;
             end
         end
@@ -371,13 +431,28 @@ module packet_queue #(
             end
         end
 
-        assign eligible[p] = nonempty[p] && !passed_over[p] && !resume_head[p]
-                          && !(stream_state != IDLE && stream_path == 6'(p))
-                          && !(head_writing && writer_path == 6'(p));
+        // The path of the packet that the scout walks offers the packet after it, once the scout has
+        // found it complete, and the stream's path offers nothing else meanwhile
+        assign on_stream = stream_state != IDLE && stream_path == 6'(p);
+        assign on_scout = stream_state != IDLE && scout_path == 6'(p) && !(stream_state == FETCH && stream_resume);
+        assign eligible[p] = !passed_over[p] && !resume_head[p]
+                          && (on_scout ? scout_more : nonempty[p] && !on_stream && !(head_writing && writer_path == 6'(p)));
+    end
+
+    // Track whether the packet that the writer fills is the head of its path
+    // A head that the writer is still filling is not complete. The packet is the head when its
+    // first word opens an empty queue, or when the stream finishes the packet ahead of it.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            writer_at_head <= 1'b0;
+        end else if (write_now && (write_start || !writer_first_written)) begin
+            writer_at_head <= link_empty;
+        end else if (packet_done && stream_path == writer_path && stream_next == writer_first_word) begin
+            writer_at_head <= 1'b1;
+        end
     end
 
-    // A head that the writer is still filling is not complete
-    assign head_writing = writer_open && writer_first_written && head[writer_path] == writer_first_word;
+    assign head_writing = writer_open && writer_first_written && writer_at_head;
 
     // Report a path that has packets in the buffer or on their way there
     assign check_busy = nonempty[check_path] || (writer_open && writer_path == check_path);
@@ -419,13 +494,6 @@ module packet_queue #(
         assign top_mask[p] = eligible_q[p] && (|(top_level & (8'd1 << path_priority[p])));
     end
 
-    // Keep the selection at two cycles from eligibility, as the buffered requests' arbitration
-    // at the egress depends on it
-    logic [PATHS-1:0] top_mask_q;
-    logic [2:0]       top_priority_q;
-    assign top_mask_q = top_mask;
-    assign top_priority_q = top_priority;
-
     // Pick round robin among them, staying with the path whose turn it is up to its weight
     logic [PATHS-1:0] after_turn;
     logic [PATHS-1:0] after_mask;
@@ -438,15 +506,15 @@ module packet_queue #(
 
     assign after_turn = PATHS'((~64'd0 << turn_path) << 1);
 
-    assign after_mask = top_mask_q & after_turn;
+    assign after_mask = top_mask & after_turn;
 
-    assign wrap_found = |top_mask_q;
-    assign wrap_path = lowest_set(64'(top_mask_q));
+    assign wrap_found = |top_mask;
+    assign wrap_path = lowest_set(64'(top_mask));
     assign after_found = |after_mask;
     assign after_path = lowest_set(64'(after_mask));
 
     assign turn_weight = path_weight[turn_path];
-    assign turn_stays = top_mask_q[turn_path] && (turn_count < turn_weight);
+    assign turn_stays = top_mask[turn_path] && (turn_count < turn_weight);
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -456,21 +524,34 @@ module packet_queue #(
         end else begin
             candidate_valid    <= wrap_found;
             candidate_path     <= turn_stays ? turn_path : (after_found ? after_path : wrap_path);
-            candidate_priority <= top_priority_q;
+            candidate_priority <= top_priority;
         end
     end
 
     assign candidate_weight = path_weight[candidate_path];
 
-    // Count packets of the path whose turn it is
-    // The candidate is up to two cycles old, so it is checked again against last cycle's
-    // eligibility. A path that was eligible then and is idle now is still eligible, because only its
-    // own stream can empty it, pass it over or advance its head.
-    logic fetch_accepted;
-    logic [PATHS-1:0] still_eligible;
-    assign still_eligible = eligible_q & nonempty & ~passed_over & ~resume_head;
-    assign fetch_accepted = fetch_start && stream_state == IDLE && still_eligible[candidate_path];
+    // Take the candidate as the next packet
+    // The candidate is two cycles behind the queue's state. Only a withdrawal or a packet left at a
+    // stall can have taken its path out since, so no candidate is taken in the two cycles after
+    // either. While the stream carries a packet, the candidate is taken only once it has seen the
+    // scout's result, so that the packet after the stream's one competes by its priority and the
+    // next packet is never taken twice.
+    logic       fetch_accepted;
+    logic [5:0] candidate_word;
+    logic [1:0] aborted;
+    assign fetch_accepted = fetch_start && candidate_valid && !next_valid && aborted == 2'b00
+                         && ((stream_state == IDLE && !resume_start) || (stream_state == STREAM && scout_settled && !abandon_now));
     assign fetch_taken = fetch_accepted;
+    assign candidate_word = (stream_state != IDLE && candidate_path == scout_path) ? scout_next
+                                                                                    : head[candidate_path];
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            aborted <= '0;
+        end else begin
+            aborted <= {aborted[0], (stream_abort && next_valid) || abandon_now};
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -486,18 +567,121 @@ module packet_queue #(
         end
     end
 
+    // Walk the newest packet that the stream carries or has taken as its next ahead of the stream,
+    // so that the packet after it can be requested while the stream is busy
+    // The walk shares the word-flag lookup that the stream uses only while it waits for a read. The
+    // scout starts on a packet no later than the stream, and moves at least as fast, so it has left
+    // the stream's packet only after it has found the packet's end.
+    logic       lookup_busy;
+    logic [5:0] lookup_word;
+    logic       lookup_end;
+    logic       lookup_single;
+    logic [5:0] lookup_next;
+    logic       scout_restart;
+    logic [5:0] scout_start;
+    logic       scout_at_tail;
+
+    assign lookup_busy = stream_state == FETCH || (stream_state == STREAM && !stream_loaded);
+    assign lookup_word = lookup_busy ? stream_word : scout_word;
+    assign lookup_end = word_end[lookup_word];
+    assign lookup_single = word_single[lookup_word];
+    assign lookup_next = next_word[lookup_word];
+
+    assign scout_on_stream = !next_valid || stream_on_next;
+    assign scout_path = scout_on_stream ? stream_path : next_path;
+
+    always_comb begin
+        scout_at_tail = 1'b0;
+        for (int p = 0; p < PATHS; p++) begin
+            scout_at_tail = scout_at_tail || (scout_path == 6'(p) && tail_at_scout[p]);
+        end
+    end
+
+    // The packet after the scout's one is complete unless the writer still fills it
+    assign scout_behind = writer_open && writer_first_written && writer_path == scout_path
+                       && writer_first_word == lookup_next;
+
+    // Tell whether the stream's packet ends its path's queue
+    // The scout stands on that packet's last word by the time the stream ends it, unless it has
+    // moved on to a next packet. It then leaves the answer behind, and any later link to the path
+    // ends the packet's place at the tail.
+    logic stream_path_linked;
+    assign stream_path_linked = link_now && write_path == stream_path;
+    assign stream_tail = scout_on_stream ? scout_at_tail : stream_tail_q;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            stream_tail_q <= 1'b0;
+        end else begin
+            stream_tail_q <= stream_tail && !stream_path_linked;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            scout_word <= '0;
+            scout_done <= 1'b0;
+            scout_more <= 1'b0;
+            scout_next <= '0;
+        end else if (scout_restart) begin
+            scout_word <= scout_start;
+            scout_done <= 1'b0;
+            scout_more <= 1'b0;
+        end else if (!lookup_busy) begin
+            if (!scout_done) begin
+                if (lookup_end) begin
+                    scout_done <= 1'b1;
+                end else begin
+                    scout_word <= lookup_next;
+                end
+            end
+            scout_more <= scout_done && !scout_at_tail && !scout_behind;
+            scout_next <= lookup_next;
+        end
+    end
+
+    // Let the scout's result reach the candidate, three cycles after the scout stops
+    always_ff @(posedge clk) begin
+        if (rst || scout_restart) begin
+            scout_found   <= 1'b0;
+            scout_seen    <= 1'b0;
+            scout_settled <= 1'b0;
+        end else begin
+            scout_found   <= scout_found || (scout_done && !lookup_busy);
+            scout_seen    <= scout_found;
+            scout_settled <= scout_seen;
+        end
+    end
+
     // Present the first beat of a word from the SRAM output and the second from its register
-    assign presenting = (stream_state == HELD && stream_go) || (stream_state == STREAM && stream_loaded);
+    logic granted_now;
+    logic continue_now;
+    logic packet_end;
+    logic switch_now;
+    assign presenting = ((stream_state == HELD && stream_go) || (stream_state == STREAM && stream_loaded)) && !stream_skip;
     assign taken = stream_accept;
     assign stream_valid = presenting;
     assign stream_first = stream_with_first && stream_first_word && !stream_half;
     assign stream_last = stream_end && (stream_single || stream_half);
     assign stream_data = stream_half ? upper_beat : read_data[127:0];
     assign packet_done = presenting && taken && stream_last;
+    assign abandon_now = stream_abandon && !packet_done;
     assign stream_idle = stream_state == IDLE;
-    assign head_ready = stream_state == HELD;
+    assign stream_carrying = stream_state == STREAM;
+    assign stream_on_next = next_valid && (stream_state == FETCH || stream_state == HELD) && !stream_resume;
+    assign stream_last_word = stream_state == STREAM && stream_loaded && stream_end;
     assign head_data = read_data[127:0];
 
+    // Go on into the next packet when the stream's packet ends or is left at a stall
+    // A packet of the same path never follows one left at a stall, since it must not pass it.
+    logic next_other;
+    assign next_other = next_valid && stream_state == STREAM;
+    assign granted_now = next_granted || stream_go;
+    assign continue_now = next_other && !stream_abort && !(abandon_now && next_path == stream_path);
+    assign packet_end = packet_done || abandon_now;
+    assign switch_now = packet_end && continue_now;
+    assign stream_to_next = ((stream_state == IDLE || packet_end) && fetch_accepted) || switch_now;
+
     // Keep the second beat of the word being presented
     // The next word can then be read in either cycle of the current one, so a read loses the
     // stream a cycle only when writes take both.
@@ -513,22 +697,116 @@ module packet_queue #(
         upper_beat <= read_data[255:128];
     end
 
+    // Predict next cycle's write from the beat one stage before the end of the delay line
+    // Every beat there is written while the stream carries a packet, since no packet cuts through
+    // then.
+    logic writer_half_next;
+    logic write_next;
+    assign writer_half_next = write_valid ? (!write_last && !writer_half) : writer_half;
+    assign write_next = write_soon && (write_soon_last || writer_half_next);
+
     // Read when the stream needs a word and no write takes the port
+    // The next packet's first word is read once ahead, for its request, in the first cycle of a
+    // two-beat word when neither that cycle nor the next is written, so that the stream's next word
+    // still follows in time. Otherwise the stream reads it at the last word of its packet, as its
+    // own next word.
+    logic fetching;
+    logic peek_want;
     logic ahead_allowed;
     logic ahead_request;
-    assign ahead_allowed = !stream_end && (stream_half ? !stream_ahead : taken);
-    assign ahead_request = presenting && ahead_allowed;
-    assign read_request = stream_state == FETCH
-                       || (stream_state == STREAM && !stream_loaded)
-                       || ahead_request;
+    logic follow_read;
+    logic next_read_now;
+    assign fetching = stream_state == FETCH || (stream_state == STREAM && !stream_loaded);
+    assign ahead_allowed = (!stream_end || next_other) && (stream_half ? !stream_ahead : taken);
+    assign peek_want = next_other && !next_read && presenting && taken && !stream_half && !stream_end
+                    && !stream_ahead && !write_now && !write_next;
+    assign ahead_request = presenting && ahead_allowed && !peek_want;
+    assign stream_follow = (stream_end && next_other) ? next_head : stream_next;
+    assign read_request = fetching || peek_want || ahead_request;
     assign read_now = read_request && !write_now;
-    assign read_word = (stream_state == FETCH || (stream_state == STREAM && !stream_loaded)) ? stream_word : stream_next;
+    assign read_word = fetching ? stream_word : (peek_want ? next_head : stream_follow);
+    assign follow_read = ahead_request && read_now;
+    assign next_read_now = read_now && (peek_want || (follow_read && stream_end)
+                                        || (stream_state == FETCH && !stream_resume));
+
+    // Report the next packet's first word on the SRAM output once
+    logic head_read;
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            head_read <= 1'b0;
+        end else begin
+            head_read <= next_valid && !next_read && next_read_now;
+        end
+    end
+
+    assign head_ready = head_read && next_valid;
 
     // Word whose next pointer the stream holds after this cycle
     logic [5:0] held_word;
     logic       next_in_hand;
-    assign held_word = (presenting && taken && stream_half && !stream_last) ? stream_next : stream_word;
-    assign next_in_hand = stream_ahead || read_now;
+    assign held_word = switch_now ? next_head : ((presenting && taken && stream_half && !stream_last) ? stream_follow : stream_word);
+    assign next_in_hand = stream_ahead || follow_read;
+
+    // A stream left at a stall goes on into the next packet's first word, which it holds only if it
+    // has read it ahead at its packet's last word
+    logic switch_in_hand;
+    assign switch_in_hand = stream_end && next_in_hand;
+
+    // Release the next packet's slot once its grant is applied
+    assign next_start = (stream_state == HELD && stream_go && !stream_abort)
+                     || (stream_state == FETCH && !stream_resume && read_now && granted_now && !stream_abort)
+                     || (switch_now && switch_in_hand && granted_now);
+    // Block a next packet whose path has had a packet left at a stall since it was taken
+    always_ff @(posedge clk) begin
+        if (rst || fetch_accepted) begin
+            next_blocked <= 1'b0;
+        end else if (abandon_now && stream_path == next_path) begin
+            next_blocked <= 1'b1;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            next_valid   <= 1'b0;
+            next_path    <= '0;
+            next_head    <= '0;
+            next_read    <= 1'b0;
+            next_granted <= 1'b0;
+        end else begin
+            if (fetch_accepted) begin
+                next_valid   <= 1'b1;
+                next_path    <= candidate_path;
+                next_head    <= candidate_word;
+                next_read    <= 1'b0;
+                next_granted <= 1'b0;
+            end else if (stream_abort || next_start) begin
+                next_valid   <= 1'b0;
+                next_granted <= 1'b0;
+            end else if (stream_go) begin
+                next_granted <= 1'b1;
+            end
+            if (next_read_now && !fetch_accepted) begin
+                next_read <= 1'b1;
+            end
+        end
+    end
+
+    // Start the scout on a resumed packet and on every next packet, and send it back over the
+    // stream's packet when a next packet is withdrawn
+    always_comb begin
+        scout_restart = 1'b0;
+        scout_start   = candidate_word;
+        if (stream_state == IDLE && resume_start) begin
+            scout_restart = 1'b1;
+            scout_start   = resume_from;
+        end else if (fetch_accepted) begin
+            scout_restart = 1'b1;
+            scout_start   = candidate_word;
+        end else if (stream_state == STREAM && next_valid && stream_abort) begin
+            scout_restart = 1'b1;
+            scout_start   = held_word;
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -544,6 +822,8 @@ module packet_queue #(
             stream_half       <= 1'b0;
             stream_first_word <= 1'b0;
             stream_ahead      <= 1'b0;
+            stream_skip       <= 1'b0;
+            skip_pending      <= 1'b0;
         end else begin
             case (stream_state)
                 IDLE: begin
@@ -551,32 +831,38 @@ module packet_queue #(
                         stream_state      <= FETCH;
                         stream_resume     <= 1'b1;
                         stream_with_first <= resume_first;
+                        skip_pending      <= resume_half;
                         stream_path       <= resume_path;
-                        stream_word       <= head[resume_path];
+                        stream_word       <= resume_from;
                     end else if (fetch_accepted) begin
                         stream_state      <= FETCH;
                         stream_resume     <= 1'b0;
                         stream_with_first <= 1'b1;
+                        skip_pending      <= 1'b0;
                         stream_path       <= candidate_path;
-                        stream_word       <= head[candidate_path];
+                        stream_word       <= candidate_word;
                     end
                 end
 
                 FETCH: begin
-                    if (read_now) begin
-                        stream_state      <= stream_resume ? STREAM : HELD;
+                    if (!stream_resume && stream_abort) begin
+                        stream_state <= IDLE;
+                    end else if (read_now) begin
+                        stream_state      <= (stream_resume || granted_now) ? STREAM : HELD;
                         stream_loaded     <= 1'b1;
                         stream_half       <= 1'b0;
+                        stream_skip       <= skip_pending;
                         stream_first_word <= 1'b1;
-                        stream_end        <= word_end[stream_word];
-                        stream_single     <= word_single[stream_word];
-                        stream_next       <= next_word[stream_word];
+                        stream_end        <= lookup_end;
+                        stream_single     <= lookup_single;
+                        stream_next       <= lookup_next;
                     end
                 end
 
                 HELD: begin
                     if (stream_abort) begin
-                        stream_state <= IDLE;
+                        stream_state  <= IDLE;
+                        stream_loaded <= 1'b0;
                     end else if (stream_go) begin
                         stream_state <= STREAM;
                     end
@@ -586,33 +872,72 @@ module packet_queue #(
                 end
             endcase
 
-            if (ahead_request && read_now) begin
+            // Forget a next word read ahead for a next packet that has since changed
+            if (follow_read) begin
                 stream_ahead <= 1'b1;
             end
+            if (stream_end && (stream_abort || fetch_accepted)) begin
+                stream_ahead <= 1'b0;
+            end
+
+            // Step past the beat of a resumed word that was accepted before the stall
+            if (stream_skip) begin
+                stream_half <= 1'b1;
+                stream_skip <= 1'b0;
+            end
 
-            if (presenting && taken) begin
-                if (stream_last) begin
+            if (packet_end) begin
+                if (continue_now) begin
+                    stream_state      <= switch_in_hand ? (granted_now ? STREAM : HELD) : FETCH;
+                    stream_resume     <= 1'b0;
+                    stream_with_first <= 1'b1;
+                    skip_pending      <= 1'b0;
+                    stream_path       <= next_path;
+                    stream_word       <= next_head;
+                    stream_loaded     <= switch_in_hand;
+                    stream_half       <= 1'b0;
+                    stream_first_word <= 1'b1;
+                    stream_ahead      <= 1'b0;
+                    if (switch_in_hand) begin
+                        stream_end    <= word_end[stream_follow];
+                        stream_single <= word_single[stream_follow];
+                        stream_next   <= next_word[stream_follow];
+                    end
+                end else if (fetch_accepted) begin
+                    // A next packet taken in the last cycle of the stream's packet is fetched at once
+                    stream_state      <= FETCH;
+                    stream_resume     <= 1'b0;
+                    stream_with_first <= 1'b1;
+                    skip_pending      <= 1'b0;
+                    stream_path       <= candidate_path;
+                    stream_word       <= candidate_word;
+                    stream_loaded     <= 1'b0;
+                    stream_ahead      <= 1'b0;
+                end else begin
                     stream_state  <= IDLE;
                     stream_loaded <= 1'b0;
-                end else if (!stream_half) begin
+                    stream_ahead  <= 1'b0;
+                end
+            end else if (presenting && taken) begin
+                if (!stream_half) begin
                     stream_half <= 1'b1;
                 end else begin
                     stream_half       <= 1'b0;
                     stream_first_word <= 1'b0;
                     stream_ahead      <= 1'b0;
-                    stream_word       <= stream_next;
+                    stream_word       <= stream_follow;
                     stream_loaded     <= next_in_hand;
                     if (next_in_hand) begin
-                        stream_end    <= word_end[stream_next];
-                        stream_single <= word_single[stream_next];
-                        stream_next   <= next_word[stream_next];
+                        stream_end    <= word_end[stream_follow];
+                        stream_single <= word_single[stream_follow];
+                        stream_next   <= next_word[stream_follow];
                     end
                 end
             end else if (stream_state == STREAM && !stream_loaded && read_now) begin
                 stream_loaded <= 1'b1;
-                stream_end    <= word_end[stream_word];
-                stream_single <= word_single[stream_word];
-                stream_next   <= next_word[stream_word];
+                stream_end    <= lookup_end;
+                stream_single <= lookup_single;
+                stream_next   <= lookup_next;
             end
 
             // Follow a link written this cycle to the word being held
diff --git a/rtl/port_ingress.sv b/rtl/port_ingress.sv
index a29f207..3520fde 100644
--- a/rtl/port_ingress.sv
+++ b/rtl/port_ingress.sv
@@ -637,9 +637,24 @@ module port_ingress #(
     logic         resume_start;
     logic [5:0]   resume_path;
     logic         resume_first;
+    logic         resume_half;
+    logic         resume_at_word;
+    logic [5:0]   resume_word;
     logic         stream_go;
     logic         stream_abort;
     logic         abort_mark;
+    logic         abort_stall;
+    logic         stream_abandon;
+    logic         next_valid;
+    logic         next_blocked;
+    logic         next_start;
+    logic         stream_carrying;
+    logic         stream_on_next;
+    logic         stream_to_next;
+    logic         stream_last_word;
+    logic [5:0]   stream_path;
+    logic [5:0]   stream_word;
+    logic         stream_half;
 
     // source state
     logic [2:0]   cut_count;
@@ -679,9 +694,10 @@ module port_ingress #(
         end
     end
 
-    // Fetch a buffered head or resume a stalled packet once the source is free
-    assign fetch_now = stream_idle && cut_count == 3'd0 && !cut_now && candidate_valid && !resume_wait
-                    && !(resume_any && !resume_wait);
+    // Take the best buffered packet as the next one while the source is free or carries a packet from
+    // the buffer, or resume a stalled packet once the source is free
+    assign fetch_now = !next_valid && (stream_idle || stream_carrying) && cut_count == 3'd0 && !cut_now
+                    && candidate_valid && !resume_wait && !resume_any;
     assign resume_now = stream_idle && cut_count == 3'd0 && resume_wait && |resume_waiting;
     assign fetch_start = fetch_now;
     assign resume_start = resume_now;
@@ -842,6 +858,9 @@ module port_ingress #(
     logic [4:0]   stall_valid;
     logic [4:0]   stall_complete;
     logic [4:0]   stall_first;
+    logic [4:0]   stall_half;
+    logic [4:0]   stall_at_word;
+    logic [5:0]   stall_word [5];
     logic [5:0]   stall_path [5];
     logic         stall_shared [5];
     logic [5:0]   stall_hop [5];
@@ -851,14 +870,41 @@ module port_ingress #(
     logic [2:0]   stream_port;
     logic         stream_resume;
     logic         stream_done;
+    logic         stream_shared;
+    logic [5:0]   stream_charge_hop;
+    logic [3:0]   stream_need;
+    logic [4:0]   egress_stalled;
+    logic [4:0]   egress_recovered;
+
+    // Take the fields of a stall record from the packet that leaves the source
+    // The source carries the read stream while the stream is busy, and the delay line otherwise.
+    logic       source_first;
+    logic [5:0] source_path;
+    logic       source_shared;
+    logic [5:0] source_hop;
+    logic [3:0] source_words;
+    assign source_first  = stream_idle ? d6_tag.start : stream_first;
+    assign source_path   = stream_idle ? d6_current.path : stream_path;
+    assign source_shared = stream_idle ? d6_current.charge_shared
+                                       : (stream_resume ? stall_shared[stream_port] : stream_shared);
+    assign source_hop    = stream_idle ? d6_current.charge_hop
+                                       : (stream_resume ? stall_hop[stream_port] : stream_charge_hop);
+    assign source_words  = stream_idle ? d6_current.words
+                                       : (stream_resume ? stall_words[stream_port] : stream_need);
 
     for (genvar e = 0; e < 5; e++) begin : g_stall
         logic stall_first_q;
+        logic stall_half_q;
+        logic stall_at_word_q;
+        logic [5:0] stall_word_q;
         logic [5:0] stall_path_q;
         logic stall_shared_q;
         logic [5:0] stall_hop_q;
         logic [3:0] stall_words_q;
         assign stall_first[e] = stall_first_q;
+        assign stall_half[e] = stall_half_q;
+        assign stall_at_word[e] = stall_at_word_q;
+        assign stall_word[e] = stall_word_q;
         assign stall_path[e] = stall_path_q;
         assign stall_shared[e] = stall_shared_q;
         assign stall_hop[e] = stall_hop_q;
@@ -866,8 +912,27 @@ module port_ingress #(
 
         logic stall_clk;
         logic stall_load;
+        logic divert_load;
+        logic [1:0] stall_count;
 
-        assign stall_load = d6_divert_start && d6_port == 3'(e);
+        // Count the cycles in which the egress takes no beat
+        // An egress counts as stalled once its skid register has stayed full for three cycles, so
+        // that a short drop of tx_ready does not move packets around.
+        always_ff @(posedge clk) begin
+            if (rst) begin
+                stall_count <= '0;
+            end else if (accept[e]) begin
+                stall_count <= '0;
+            end else if (stall_count != 2'd3) begin
+                stall_count <= stall_count + 2'd1;
+            end
+        end
+
+        assign egress_stalled[e] = stall_count == 2'd3;
+        assign egress_recovered[e] = accept[e] && stall_count != 2'd0;
+
+        assign divert_load = d6_divert_start && d6_port == 3'(e);
+        assign stall_load = divert_load || (stream_abandon && stream_port == 3'(e));
         assign resume_waiting[e] = stall_valid[e] && stall_complete[e] && !(stream_resume && !stream_idle && stream_port == 3'(e));
         assign resume_ready[e] = resume_waiting[e] && accept[e];
 
@@ -880,17 +945,23 @@ module port_ingress #(
 
         always_ff @(posedge stall_clk) begin
             if (rst) begin
-                stall_first_q  <= 1'b0;
-                stall_path_q   <= '0;
-                stall_shared_q <= 1'b0;
-                stall_hop_q    <= '0;
-                stall_words_q  <= '0;
+                stall_first_q   <= 1'b0;
+                stall_half_q    <= 1'b0;
+                stall_at_word_q <= 1'b0;
+                stall_word_q    <= '0;
+                stall_path_q    <= '0;
+                stall_shared_q  <= 1'b0;
+                stall_hop_q     <= '0;
+                stall_words_q   <= '0;
             end else begin
-                stall_first_q  <= d6_tag.start;
-                stall_path_q   <= d6_current.path;
-                stall_shared_q <= d6_current.charge_shared;
-                stall_hop_q    <= d6_current.charge_hop;
-                stall_words_q  <= d6_current.words;
+                stall_first_q   <= source_first;
+                stall_half_q    <= !stream_idle && stream_half;
+                stall_at_word_q <= !stream_idle;
+                stall_word_q    <= stream_word;
+                stall_path_q    <= source_path;
+                stall_shared_q  <= source_shared;
+                stall_hop_q     <= source_hop;
+                stall_words_q   <= source_words;
             end
         end
 
@@ -900,7 +971,7 @@ module port_ingress #(
                 stall_complete[e] <= 1'b0;
             end else if (stall_load) begin
                 stall_valid[e]    <= 1'b1;
-                stall_complete[e] <= d6_tag.last;
+                stall_complete[e] <= !divert_load || d6_tag.last;
             end else begin
                 if (write_valid && !d6_tag.start && d6_tag.last && current_mode == MODE_DIVERT && d6_port == 3'(e)) begin
                     stall_complete[e] <= 1'b1;
@@ -926,6 +997,9 @@ module port_ingress #(
 
     assign resume_path = stall_path[resume_port];
     assign resume_first = stall_first[resume_port];
+    assign resume_half = stall_half[resume_port];
+    assign resume_at_word = stall_at_word[resume_port];
+    assign resume_word = stall_word[resume_port];
 
     //----------------------------------------------------------------
     // Buffered requests and the read stream
@@ -933,7 +1007,11 @@ module port_ingress #(
 
     logic         request_send;
     logic         request_wait;
+    logic         request_ready;
+    logic         request_granted;
+    logic         request_sent;
     logic         cancel_sent;
+    logic         cancel_stall;
     logic [2:0]   request_port;
     logic [5:0]   request_path;
     logic [5:0]   request_hop;
@@ -945,21 +1023,51 @@ module port_ingress #(
     logic [5:0]   request_charge_hop;
     logic [4:0]   request_onehot;
     logic         cancel_now;
+    logic         withdrawn;
+    logic         send_now;
+    logic         drop_now;
+    logic         drop_stall;
+    logic         request_load;
     logic [8:0]   head_length;
     logic [4:0]   head_beats;
+    logic [2:0]   head_port;
 
     assign head_length = head_data[16:8];
+    assign head_port = head_data[20:18];
     assign head_beats = 5'((10'(head_length) + 10'd19) >> 4);
     assign request_onehot = 5'(1) << request_port;
     assign stream_go = request_wait && |(grant_buf & request_onehot);
-    assign stream_abort = request_wait && |(withdraw_buf & request_onehot);
-    assign abort_mark = !cancel_sent;
-    assign cancel_now = request_wait && resume_wait && !cancel_sent && !stream_go && !stream_abort;
-
-    // Latch the fetched head's fields, send the request once and wait for its answer
+    assign withdrawn = request_wait && |(withdraw_buf & request_onehot);
+    assign request_sent = request_send || request_wait || request_granted;
+
+    // Send the next packet's request once, while the source is free for it or carries a packet to
+    // the same egress, or to another egress from the last word of the stream's packet on
+    // A packet of the stream's own path goes to another egress only after the stream's packet, so
+    // that a stall of that packet never lets it pass.
+    logic [2:0] next_port;
+    assign next_port = request_load ? head_port : request_port;
+    assign send_now = (request_ready || request_load) && !request_sent && !resume_wait
+                   && !egress_stalled[next_port] && !next_blocked
+                   && (stream_on_next || next_port == stream_port
+                       || (stream_last_word && request_path != stream_path));
+
+    // Drop an unsent next packet when a resume is due, when its egress is stalled or when a packet
+    // of its path was left at a stall, and cancel a sent one for the first two
+    // A cancelled or dropped packet whose egress is stalled is passed over until that egress takes
+    // beats again, so that it holds no source meanwhile.
+    assign drop_now = next_valid && !request_sent
+                   && (resume_wait || next_blocked || (request_ready && egress_stalled[request_port]));
+    assign drop_stall = !resume_wait && !next_blocked;
+    assign cancel_now = request_wait && (resume_wait || egress_stalled[request_port]) && !cancel_sent
+                     && !stream_go && !withdrawn;
+    assign stream_abort = withdrawn || drop_now;
+    assign abort_mark = drop_now ? drop_stall && !accept[request_port]
+                                 : !cancel_sent || (cancel_stall && !accept[request_port]);
+    assign abort_stall = drop_now || cancel_sent;
+
+    // Latch the next packet's fields once its first word is read
     logic request_clk;
-    logic request_load;
-    assign request_load = head_ready && !request_send && !request_wait;
+    assign request_load = head_ready;
 
     clock_gate u_request_gate (
         .clk        (clk),
@@ -995,24 +1103,40 @@ module port_ingress #(
 
     always_ff @(posedge clk) begin
         if (rst) begin
-            request_send <= 1'b0;
-            request_wait <= 1'b0;
-            cancel_sent  <= 1'b0;
+            request_send    <= 1'b0;
+            request_wait    <= 1'b0;
+            request_ready   <= 1'b0;
+            request_granted <= 1'b0;
+            cancel_sent     <= 1'b0;
+            cancel_stall    <= 1'b0;
         end else begin
-            request_send <= request_load;
+            request_send <= send_now;
             if (request_send) begin
                 request_wait <= 1'b1;
                 cancel_sent  <= 1'b0;
-            end else if (stream_go || stream_abort) begin
+            end else if (stream_go || withdrawn) begin
                 request_wait <= 1'b0;
             end
             if (cancel_now) begin
-                cancel_sent <= 1'b1;
+                cancel_sent  <= 1'b1;
+                cancel_stall <= !resume_wait;
+            end
+            if (fetch_taken || next_start || stream_abort) begin
+                request_ready <= 1'b0;
+            end else if (request_load) begin
+                request_ready <= 1'b1;
+            end
+            if (fetch_taken || next_start) begin
+                request_granted <= 1'b0;
+            end else if (stream_go) begin
+                request_granted <= 1'b1;
             end
         end
     end
 
-    // Remember where the stream goes
+    // Remember where the stream goes and what its packet was charged
+    // The stream takes the next packet's egress and charge once it waits for that packet and its
+    // first word is read, since the next packet's registers then serve the packet after it.
     always_ff @(posedge clk) begin
         if (rst) begin
             stream_port   <= '0;
@@ -1022,10 +1146,14 @@ module port_ingress #(
             if (resume_now) begin
                 stream_port   <= resume_port;
                 stream_resume <= 1'b1;
-            end else if (fetch_taken) begin
+            end else if (stream_to_next) begin
                 stream_resume <= 1'b0;
-            end else if (request_send) begin
-                stream_port <= request_port;
+                if (request_ready) begin
+                    stream_port <= request_port;
+                end
+            end
+            if (request_load && (stream_on_next || stream_to_next)) begin
+                stream_port <= head_port;
             end
             if (resume_now || !(|resume_waiting)) begin
                 resume_wait <= 1'b0;
@@ -1035,9 +1163,35 @@ module port_ingress #(
         end
     end
 
+    logic stream_info_clk;
+    logic stream_info_load;
+    assign stream_info_load = (stream_on_next || stream_to_next) && request_ready;
+
+    clock_gate u_stream_info_gate (
+        .clk        (clk),
+        .enable     (stream_info_load || rst),
+        .test_enable(scan_en),
+        .gated_clk  (stream_info_clk)
+    );
+
+    always_ff @(posedge stream_info_clk) begin
+        if (rst) begin
+            stream_shared     <= 1'b0;
+            stream_charge_hop <= '0;
+            stream_need       <= '0;
+        end else begin
+            stream_shared     <= request_shared;
+            stream_charge_hop <= request_charge_hop;
+            stream_need       <= request_need;
+        end
+    end
+
     assign stream_accept = |(accept & (5'(1) << stream_port));
     assign stream_done = stream_valid && stream_last && stream_accept;
 
+    // Leave a packet from the buffer at a stalled egress, so that the source serves other packets
+    assign stream_abandon = stream_valid && !stream_accept && egress_stalled[stream_port] && !stream_on_next;
+
     // Drive the crossbar source
     // No cut-through beat reaches the source while the stream is busy, and the stream presents
     // nothing while it is idle, so the two sources are merged by OR and selected by the stream state.
@@ -1086,6 +1240,8 @@ module port_ingress #(
         .write_data        (write_data),
         .write_priority    (d6_current.rank),
         .write_weight      (d6_current.weight),
+        .write_soon        (d5_tag.valid),
+        .write_soon_last   (d5_tag.last),
         .check_path        (d3_packet.path),
         .check_busy        (queue_busy),
         .candidate_valid   (candidate_valid),
@@ -1097,14 +1253,30 @@ module port_ingress #(
         .resume_start      (resume_start),
         .resume_path       (resume_path),
         .resume_first      (resume_first),
+        .resume_half       (resume_half),
+        .resume_at_word    (resume_at_word),
+        .resume_word       (resume_word),
         .stream_go         (stream_go),
         .stream_abort      (stream_abort),
         .abort_mark        (abort_mark),
+        .abort_stall       (abort_stall),
         .abort_port        (request_port),
         .credit_arrived    (credit_arrived),
         .credit_arrived_last(credit_arrived_last),
+        .egress_recovered  (egress_recovered),
         .stream_accept     (stream_accept),
+        .stream_abandon    (stream_abandon),
+        .next_valid        (next_valid),
+        .next_blocked      (next_blocked),
+        .next_start        (next_start),
         .stream_idle       (stream_idle),
+        .stream_carrying   (stream_carrying),
+        .stream_on_next    (stream_on_next),
+        .stream_to_next    (stream_to_next),
+        .stream_last_word  (stream_last_word),
+        .stream_path       (stream_path),
+        .stream_word       (stream_word),
+        .stream_half       (stream_half),
         .head_ready        (head_ready),
         .head_data         (head_data),
         .stream_valid      (stream_valid),
@@ -1132,9 +1304,9 @@ module port_ingress #(
             leave_valid = 1'b1;
         end else if (stream_done) begin
             leave_valid  = 1'b1;
-            leave_shared = stream_resume ? stall_shared[stream_port] : request_shared;
-            leave_hop    = stream_resume ? stall_hop[stream_port] : request_charge_hop;
-            leave_words  = stream_resume ? stall_words[stream_port] : request_need;
+            leave_shared = stream_resume ? stall_shared[stream_port] : stream_shared;
+            leave_hop    = stream_resume ? stall_hop[stream_port] : stream_charge_hop;
+            leave_words  = stream_resume ? stall_words[stream_port] : stream_need;
         end
     end
 
