diff --git a/rtl/packet_queue.sv b/rtl/packet_queue.sv
index 20bb52c..5ed950d 100644
--- a/rtl/packet_queue.sv
+++ b/rtl/packet_queue.sv
@@ -40,6 +40,11 @@ module packet_queue #(
     input  logic [5:0]   resume_word,
     input  logic         stream_go,
     input  logic         stream_abort,
+    input  logic         request_pending,
+    input  logic         stream_withdraw,
+    input  logic         withdraw_mark,
+    input  logic         withdraw_stall,
+    input  logic [2:0]   withdraw_port,
     input  logic         abort_mark,
     input  logic         abort_stall,
     input  logic [2:0]   abort_port,
@@ -53,6 +58,8 @@ module packet_queue #(
     output logic         next_valid,
     output logic         next_blocked,
     output logic         next_start,
+    output logic         stream_waiting,
+    output logic         next_release,
     output logic         stream_idle,
     output logic         stream_carrying,
     output logic         stream_on_next,
@@ -134,6 +141,13 @@ module packet_queue #(
     logic             stream_skip;
     logic             skip_pending;
     logic [127:0]     upper_beat;
+    logic [255:0]     hold_word;
+    logic             stream_held;
+    logic             stream_stored;
+    logic             stream_beyond;
+    logic [255:0]     first_word;
+    logic             first_valid;
+    logic             peek_read;
     logic             presenting;
     logic             taken;
     logic             packet_done;
@@ -142,6 +156,8 @@ module packet_queue #(
     logic [5:0]       read_word;
     logic [255:0]     read_data;
     logic             abandon_now;
+    logic             wait_held;
+    logic             wait_switch;
 
     // next packet, taken from the candidate before the stream is free
     logic [5:0]       next_path;
@@ -315,6 +331,12 @@ module packet_queue #(
     logic abort_pass;
     assign abort_pass = abort_stall || !arrived_recent[abort_port];
 
+    // Withdrawal of the packet whose grant the stream waits for
+    logic wait_abort;
+    logic withdraw_pass;
+    assign wait_abort = stream_withdraw && stream_waiting;
+    assign withdraw_pass = withdraw_stall || !arrived_recent[withdraw_port];
+
     // Resume a packet left at a stall from its own word, and a diverted one from its path's head
     logic [5:0] resume_from;
     assign resume_from = resume_at_word ? resume_word : head[resume_path];
@@ -406,6 +428,9 @@ module packet_queue #(
             if (rst) begin
                 passed_over[p] <= 1'b0;
                 passed_port[p] <= '0;
+            end else if (wait_abort && withdraw_mark && stream_path == 6'(p)) begin
+                passed_over[p] <= withdraw_pass;
+                passed_port[p] <= withdraw_port;
             end else if (stream_abort && abort_mark && next_path == 6'(p)) begin
                 passed_over[p] <= abort_pass;
                 passed_port[p] <= abort_port;
@@ -531,16 +556,19 @@ module packet_queue #(
     assign candidate_weight = path_weight[candidate_path];
 
     // Take the candidate as the next packet
-    // The candidate is two cycles behind the queue's state. Only a withdrawal or a packet left at a
-    // stall can have taken its path out since, so no candidate is taken in the two cycles after
-    // either. While the stream carries a packet, the candidate is taken only once it has seen the
-    // scout's result, so that the packet after the stream's one competes by its priority and the
-    // next packet is never taken twice.
+    // The candidate is two cycles behind the queue's state. A withdrawal, a packet left at a stall
+    // and a move of the stream to another path change the paths on offer, so no candidate is taken
+    // in the two cycles after any of them. While the stream carries a packet or waits for its grant,
+    // the candidate is taken only once it has seen the scout's result, so that the packet after the
+    // stream's one competes by its priority and the next packet is never taken twice.
     logic       fetch_accepted;
     logic [5:0] candidate_word;
     logic [1:0] aborted;
-    assign fetch_accepted = fetch_start && candidate_valid && !next_valid && aborted == 2'b00
-                         && ((stream_state == IDLE && !resume_start) || (stream_state == STREAM && scout_settled && !abandon_now));
+    logic       path_switch;
+    assign fetch_accepted = fetch_start && candidate_valid && (!next_valid || wait_held) && aborted == 2'b00
+                         && ((stream_state == IDLE && !resume_start)
+                             || (stream_state == STREAM && scout_settled && !abandon_now && !wait_abort)
+                             || (wait_held && scout_settled));
     assign fetch_taken = fetch_accepted;
     assign candidate_word = (stream_state != IDLE && candidate_path == scout_path) ? scout_next
                                                                                     : head[candidate_path];
@@ -549,7 +577,7 @@ module packet_queue #(
         if (rst) begin
             aborted <= '0;
         end else begin
-            aborted <= {aborted[0], (stream_abort && next_valid) || abandon_now};
+            aborted <= {aborted[0], (stream_abort && next_valid) || abandon_now || wait_abort || path_switch};
         end
     end
 
@@ -617,6 +645,16 @@ module packet_queue #(
         end
     end
 
+    // Look up a taken packet's first word at once, so that a one-word packet needs no walk
+    logic       start_end;
+    logic [5:0] start_next;
+    logic       start_more;
+    assign start_end = word_end[candidate_word];
+    assign start_next = next_word[candidate_word];
+    assign start_more = start_end && tail[candidate_path] != candidate_word
+                     && !(writer_open && writer_first_written && writer_path == candidate_path
+                          && writer_first_word == start_next);
+
     always_ff @(posedge clk) begin
         if (rst) begin
             scout_word <= '0;
@@ -625,8 +663,11 @@ module packet_queue #(
             scout_next <= '0;
         end else if (scout_restart) begin
             scout_word <= scout_start;
-            scout_done <= 1'b0;
-            scout_more <= 1'b0;
+            scout_done <= fetch_accepted && start_end;
+            scout_more <= fetch_accepted && start_more;
+            if (fetch_accepted) begin
+                scout_next <= start_next;
+            end
         end else if (!lookup_busy) begin
             if (!scout_done) begin
                 if (lookup_end) begin
@@ -635,7 +676,7 @@ module packet_queue #(
                     scout_word <= lookup_next;
                 end
             end
-            scout_more <= scout_done && !scout_at_tail && !scout_behind;
+            scout_more <= (scout_done || lookup_end) && !scout_at_tail && !scout_behind;
             scout_next <= lookup_next;
         end
     end
@@ -643,11 +684,11 @@ module packet_queue #(
     // Let the scout's result reach the candidate, three cycles after the scout stops
     always_ff @(posedge clk) begin
         if (rst || scout_restart) begin
-            scout_found   <= 1'b0;
+            scout_found   <= !rst && fetch_accepted && start_end;
             scout_seen    <= 1'b0;
             scout_settled <= 1'b0;
         end else begin
-            scout_found   <= scout_found || (scout_done && !lookup_busy);
+            scout_found   <= scout_found || ((scout_done || lookup_end) && !lookup_busy);
             scout_seen    <= scout_found;
             scout_settled <= scout_seen;
         end
@@ -658,12 +699,13 @@ module packet_queue #(
     logic continue_now;
     logic packet_end;
     logic switch_now;
-    assign presenting = ((stream_state == HELD && stream_go) || (stream_state == STREAM && stream_loaded)) && !stream_skip;
+    assign presenting = ((stream_state == HELD && stream_go)
+                         || (stream_state == STREAM && stream_loaded && (!stream_waiting || stream_go))) && !stream_skip;
     assign taken = stream_accept;
     assign stream_valid = presenting;
     assign stream_first = stream_with_first && stream_first_word && !stream_half;
     assign stream_last = stream_end && (stream_single || stream_half);
-    assign stream_data = stream_half ? upper_beat : read_data[127:0];
+    assign stream_data = stream_half ? upper_beat : (stream_held ? hold_word[127:0] : read_data[127:0]);
     assign packet_done = presenting && taken && stream_last;
     assign abandon_now = stream_abandon && !packet_done;
     assign stream_idle = stream_state == IDLE;
@@ -676,27 +718,13 @@ module packet_queue #(
     // A packet of the same path never follows one left at a stall, since it must not pass it.
     logic next_other;
     assign next_other = next_valid && stream_state == STREAM;
-    assign granted_now = next_granted || stream_go;
+    assign granted_now = next_granted || (stream_go && !stream_waiting);
     assign continue_now = next_other && !stream_abort && !(abandon_now && next_path == stream_path);
     assign packet_end = packet_done || abandon_now;
     assign switch_now = packet_end && continue_now;
+    assign path_switch = switch_now && next_path != stream_path;
     assign stream_to_next = ((stream_state == IDLE || packet_end) && fetch_accepted) || switch_now;
 
-    // Keep the second beat of the word being presented
-    // The next word can then be read in either cycle of the current one, so a read loses the
-    // stream a cycle only when writes take both.
-    logic upper_clk;
-    clock_gate u_upper_gate (
-        .clk        (clk),
-        .enable     ((stream_loaded && !stream_half) || rst),
-        .test_enable(scan_en),
-        .gated_clk  (upper_clk)
-    );
-
-    always_ff @(posedge upper_clk) begin
-        upper_beat <= read_data[255:128];
-    end
-
     // Predict next cycle's write from the beat one stage before the end of the delay line
     // Every beat there is written while the stream carries a packet, since no packet cuts through
     // then.
@@ -706,29 +734,147 @@ module packet_queue #(
     assign write_next = write_soon && (write_soon_last || writer_half_next);
 
     // Read when the stream needs a word and no write takes the port
-    // The next packet's first word is read once ahead, for its request, in the first cycle of a
-    // two-beat word when neither that cycle nor the next is written, so that the stream's next word
-    // still follows in time. Otherwise the stream reads it at the last word of its packet, as its
-    // own next word.
+    // The stream reads its next word as soon as the SRAM output is free for it, and up to two words
+    // further while the word register can take the word that a read displaces from the SRAM output.
+    // The next packet's first word is read once, for its request, and kept for the stream in its own
+    // register. That read may take the place of a read ahead, so that the stream keeps its pace.
     logic fetching;
+    logic advance;
+    logic first_in;
+    logic peek_room;
     logic peek_want;
-    logic ahead_allowed;
+    logic ahead_open;
+    logic ahead_first;
+    logic ahead_twice;
     logic ahead_request;
     logic follow_read;
     logic next_read_now;
+    logic hold_now;
+    logic store_room;
+    logic store_now;
+    logic twice_linked;
+    logic peek_late;
+    logic [2:0] peek_wait;
+    logic [5:0] twice_word;
     assign fetching = stream_state == FETCH || (stream_state == STREAM && !stream_loaded);
-    assign ahead_allowed = (!stream_end || next_other) && (stream_half ? !stream_ahead : taken);
-    assign peek_want = next_other && !next_read && presenting && taken && !stream_half && !stream_end
-                    && !stream_ahead && !write_now && !write_next;
-    assign ahead_request = presenting && ahead_allowed && !peek_want;
+    assign advance = presenting && taken && stream_half && !stream_last;
+    assign first_in = first_valid || peek_read;
     assign stream_follow = (stream_end && next_other) ? next_head : stream_next;
+    assign twice_word = next_word[stream_follow];
+
+    assign twice_linked = link_now && !link_empty && link_tail == stream_follow;
+
+    // Room for a read that moves the word ahead from the SRAM output into the word register
+    assign store_room = stream_state == STREAM && stream_loaded && !stream_skip && stream_held && stream_ahead
+                     && !stream_stored && !stream_half && !stream_end && presenting && taken;
+
+    // Read the next packet's first word in a word's second beat once it has waited five cycles, if
+    // the next cycle is free. The stream then loses that cycle, which costs less than the gap that a
+    // late request leaves at the packet's end.
+    assign peek_late = peek_wait == 3'd5;
+    assign peek_room = stream_stored ? !stream_beyond
+                                     : (stream_ahead ? (advance || store_room)
+                                                     : (!write_next && (!stream_half || peek_late)));
+
+    // Count the cycles that the next packet's first word waits for its read
+    always_ff @(posedge clk) begin
+        if (rst || !next_other || next_read || fetch_accepted) begin
+            peek_wait <= '0;
+        end else if (!peek_late) begin
+            peek_wait <= peek_wait + 3'd1;
+        end
+    end
+    assign peek_want = next_other && !next_read && stream_loaded && !stream_skip && !stream_end && peek_room
+                    && !write_now && !wait_abort;
+
+    assign ahead_first = stream_end && first_valid && !word_end[next_head];
+    assign ahead_open = !stream_ahead && (!stream_end || (next_other && !first_in) || ahead_first);
+    assign ahead_twice = stream_ahead && !word_end[stream_follow] && !twice_linked
+                      && (stream_stored ? !stream_beyond : (advance || store_room));
+    assign ahead_request = stream_loaded && !stream_skip && (stream_state == STREAM || stream_state == HELD)
+                        && (ahead_open || ahead_twice) && !peek_want && !(abandon_now && !stream_end)
+                        && !(stream_state == HELD && stream_abort) && !wait_abort;
     assign read_request = fetching || peek_want || ahead_request;
     assign read_now = read_request && !write_now;
-    assign read_word = fetching ? stream_word : (peek_want ? next_head : stream_follow);
+    assign read_word = fetching ? stream_word
+                     : (peek_want ? next_head
+                                  : (stream_ahead ? twice_word : (ahead_first ? next_word[next_head] : stream_follow)));
     assign follow_read = ahead_request && read_now;
     assign next_read_now = read_now && (peek_want || (follow_read && stream_end)
                                         || (stream_state == FETCH && !stream_resume));
 
+    // Keep the word that a read displaces from the SRAM output while a beat of it is still due
+    assign hold_now = read_now && !fetching
+                   && ((stream_loaded && !stream_held && !stream_half && !(presenting && taken))
+                       || (stream_ahead && advance && !stream_stored));
+
+    // Move the word ahead into the word register when a read displaces it beside a held word
+    assign store_now = read_now && store_room;
+
+    // Keep the second beat of the word being presented, and a whole word in the word register
+    logic switch_first;
+    logic stored_advance;
+    logic upper_clk;
+    logic hold_clk;
+    assign switch_first = switch_now && first_valid;
+    assign stored_advance = advance && stream_stored;
+
+    clock_gate u_upper_gate (
+        .clk        (clk),
+        .enable     ((stream_loaded && !stream_half && !stream_held) || hold_now || switch_first || stored_advance
+                     || rst),
+        .test_enable(scan_en),
+        .gated_clk  (upper_clk)
+    );
+
+    always_ff @(posedge upper_clk) begin
+        if (switch_first) begin
+            upper_beat <= first_word[255:128];
+        end else if (stored_advance) begin
+            upper_beat <= hold_word[255:128];
+        end else begin
+            upper_beat <= read_data[255:128];
+        end
+    end
+
+    clock_gate u_hold_gate (
+        .clk        (clk),
+        .enable     (hold_now || store_now || switch_first || rst),
+        .test_enable(scan_en),
+        .gated_clk  (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
+        hold_word <= switch_first ? first_word : read_data;
+    end
+
+    // Keep the next packet's first word from its read for the request
+    logic first_clk;
+    clock_gate u_first_gate (
+        .clk        (clk),
+        .enable     (peek_read || rst),
+        .test_enable(scan_en),
+        .gated_clk  (first_clk)
+    );
+
+    always_ff @(posedge first_clk) begin
+        first_word <= read_data;
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            peek_read   <= 1'b0;
+            first_valid <= 1'b0;
+        end else begin
+            peek_read <= read_now && peek_want;
+            if (fetch_accepted || stream_abort || wait_abort || packet_end || stream_state != STREAM) begin
+                first_valid <= 1'b0;
+            end else if (peek_read) begin
+                first_valid <= 1'b1;
+            end
+        end
+    end
+
     // Report the next packet's first word on the SRAM output once
     logic head_read;
     always_ff @(posedge clk) begin
@@ -744,18 +890,27 @@ module packet_queue #(
     // Word whose next pointer the stream holds after this cycle
     logic [5:0] held_word;
     logic       next_in_hand;
-    assign held_word = switch_now ? next_head : ((presenting && taken && stream_half && !stream_last) ? stream_follow : stream_word);
+    assign held_word = switch_now ? next_head : (advance ? stream_follow : stream_word);
     assign next_in_hand = stream_ahead || follow_read;
 
     // A stream left at a stall goes on into the next packet's first word, which it holds only if it
-    // has read it ahead at its packet's last word
+    // has it in its register, on the SRAM output, or read ahead at its packet's last word
     logic switch_in_hand;
-    assign switch_in_hand = stream_end && next_in_hand;
+    assign switch_in_hand = first_in || (stream_end && next_in_hand);
 
-    // Release the next packet's slot once its grant is applied
+    // Let the stream wait for its grant once its request is on the egress
+    // The next slot is then free, so the packet after it can be taken and its first word read
+    // before the grant arrives.
+    assign wait_held = stream_state == HELD && request_pending && !stream_go && !stream_abort;
+    assign wait_switch = switch_now && switch_in_hand && !granted_now && request_pending;
+    assign next_release = wait_held;
+
+    // Release the next packet's slot once its grant is applied or the stream waits for it
     assign next_start = (stream_state == HELD && stream_go && !stream_abort)
                      || (stream_state == FETCH && !stream_resume && read_now && granted_now && !stream_abort)
-                     || (switch_now && switch_in_hand && granted_now);
+                     || (switch_now && switch_in_hand && granted_now)
+                     || wait_held || wait_switch;
+
     // Block a next packet whose path has had a packet left at a stall since it was taken
     always_ff @(posedge clk) begin
         if (rst || fetch_accepted) begin
@@ -779,10 +934,10 @@ module packet_queue #(
                 next_head    <= candidate_word;
                 next_read    <= 1'b0;
                 next_granted <= 1'b0;
-            end else if (stream_abort || next_start) begin
+            end else if (stream_abort || wait_abort || next_start) begin
                 next_valid   <= 1'b0;
                 next_granted <= 1'b0;
-            end else if (stream_go) begin
+            end else if (stream_go && !stream_waiting) begin
                 next_granted <= 1'b1;
             end
             if (next_read_now && !fetch_accepted) begin
@@ -822,9 +977,17 @@ module packet_queue #(
             stream_half       <= 1'b0;
             stream_first_word <= 1'b0;
             stream_ahead      <= 1'b0;
+            stream_held       <= 1'b0;
+            stream_stored     <= 1'b0;
+            stream_beyond     <= 1'b0;
             stream_skip       <= 1'b0;
             skip_pending      <= 1'b0;
+            stream_waiting    <= 1'b0;
         end else begin
+            if (stream_go) begin
+                stream_waiting <= 1'b0;
+            end
+
             case (stream_state)
                 IDLE: begin
                     if (resume_start) begin
@@ -850,6 +1013,7 @@ module packet_queue #(
                     end else if (read_now) begin
                         stream_state      <= (stream_resume || granted_now) ? STREAM : HELD;
                         stream_loaded     <= 1'b1;
+                        stream_held       <= 1'b0;
                         stream_half       <= 1'b0;
                         stream_skip       <= skip_pending;
                         stream_first_word <= 1'b1;
@@ -863,8 +1027,15 @@ module packet_queue #(
                     if (stream_abort) begin
                         stream_state  <= IDLE;
                         stream_loaded <= 1'b0;
+                        stream_ahead  <= 1'b0;
+                        stream_held   <= 1'b0;
+                        stream_stored <= 1'b0;
+                        stream_beyond <= 1'b0;
                     end else if (stream_go) begin
                         stream_state <= STREAM;
+                    end else if (wait_held) begin
+                        stream_state   <= STREAM;
+                        stream_waiting <= 1'b1;
                     end
                 end
 
@@ -879,6 +1050,15 @@ module packet_queue #(
             if (stream_end && (stream_abort || fetch_accepted)) begin
                 stream_ahead <= 1'b0;
             end
+            if (hold_now) begin
+                stream_held <= 1'b1;
+            end
+            if (store_now) begin
+                stream_stored <= 1'b1;
+            end
+            if (follow_read && (store_now || stream_stored)) begin
+                stream_beyond <= 1'b1;
+            end
 
             // Step past the beat of a resumed word that was accepted before the stall
             if (stream_skip) begin
@@ -887,21 +1067,25 @@ module packet_queue #(
             end
 
             if (packet_end) begin
+                stream_stored <= 1'b0;
+                stream_beyond <= 1'b0;
                 if (continue_now) begin
-                    stream_state      <= switch_in_hand ? (granted_now ? STREAM : HELD) : FETCH;
+                    stream_state      <= switch_in_hand ? ((granted_now || wait_switch) ? STREAM : HELD) : FETCH;
+                    stream_waiting    <= wait_switch;
                     stream_resume     <= 1'b0;
                     stream_with_first <= 1'b1;
                     skip_pending      <= 1'b0;
                     stream_path       <= next_path;
                     stream_word       <= next_head;
                     stream_loaded     <= switch_in_hand;
+                    stream_held       <= switch_first;
                     stream_half       <= 1'b0;
                     stream_first_word <= 1'b1;
-                    stream_ahead      <= 1'b0;
+                    stream_ahead      <= switch_first && stream_end && next_in_hand;
                     if (switch_in_hand) begin
-                        stream_end    <= word_end[stream_follow];
-                        stream_single <= word_single[stream_follow];
-                        stream_next   <= next_word[stream_follow];
+                        stream_end    <= word_end[next_head];
+                        stream_single <= word_single[next_head];
+                        stream_next   <= next_word[next_head];
                     end
                 end else if (fetch_accepted) begin
                     // A next packet taken in the last cycle of the stream's packet is fetched at once
@@ -913,10 +1097,12 @@ module packet_queue #(
                     stream_word       <= candidate_word;
                     stream_loaded     <= 1'b0;
                     stream_ahead      <= 1'b0;
+                    stream_held       <= 1'b0;
                 end else begin
                     stream_state  <= IDLE;
                     stream_loaded <= 1'b0;
                     stream_ahead  <= 1'b0;
+                    stream_held   <= 1'b0;
                 end
             end else if (presenting && taken) begin
                 if (!stream_half) begin
@@ -924,7 +1110,10 @@ module packet_queue #(
                 end else begin
                     stream_half       <= 1'b0;
                     stream_first_word <= 1'b0;
-                    stream_ahead      <= 1'b0;
+                    stream_ahead      <= stream_stored ? (stream_beyond || follow_read) : (stream_ahead && follow_read);
+                    stream_held       <= hold_now || stream_stored;
+                    stream_stored     <= 1'b0;
+                    stream_beyond     <= 1'b0;
                     stream_word       <= stream_follow;
                     stream_loaded     <= next_in_hand;
                     if (next_in_hand) begin
@@ -935,6 +1124,7 @@ module packet_queue #(
                 end
             end else if (stream_state == STREAM && !stream_loaded && read_now) begin
                 stream_loaded <= 1'b1;
+                stream_held   <= 1'b0;
                 stream_end    <= lookup_end;
                 stream_single <= lookup_single;
                 stream_next   <= lookup_next;
@@ -944,6 +1134,17 @@ module packet_queue #(
             if (link_now && !link_empty && link_tail == held_word) begin
                 stream_next <= alloc_word;
             end
+
+            // Put back the packet whose request was withdrawn while the stream waited for its grant
+            if (wait_abort) begin
+                stream_state   <= IDLE;
+                stream_waiting <= 1'b0;
+                stream_loaded  <= 1'b0;
+                stream_ahead   <= 1'b0;
+                stream_held    <= 1'b0;
+                stream_stored  <= 1'b0;
+                stream_beyond  <= 1'b0;
+            end
         end
     end
 
diff --git a/rtl/port_egress.sv b/rtl/port_egress.sv
index d2010dc..175e81a 100644
--- a/rtl/port_egress.sv
+++ b/rtl/port_egress.sv
@@ -17,6 +17,10 @@ module port_egress #(
     input  logic [4:0][2:0]  req_priority,
     input  logic [4:0][7:0]  req_weight,
     input  logic [4:0][7:0]  req_hec,
+    input  logic [4:0]       req_held,
+    input  logic [4:0][5:0]  req_held_hop,
+    input  logic [4:0][3:0]  req_held_need,
+    input  logic [4:0][2:0]  req_held_priority,
 
     // answers to the ingresses
     output logic [4:0]       grant_ct,
@@ -72,6 +76,7 @@ module port_egress #(
 
     // request stages
     logic [4:0]       a_valid;
+    logic [4:0]       check_held;
     logic [4:0]       cancel_q;
     logic [4:0]       a_buf;
     logic [5:0]       a_path [5];
@@ -171,8 +176,14 @@ module port_egress #(
         logic b_load;
         logic       in_window;
         logic       granted_here;
+        logic       direct;
 
-        assign a_load = req_ct[i] || req_buf[i];
+        // Take a buffered request straight into the second stage when the first is empty
+        // Its check reads the fields from the ingress's request registers rather than from the bus,
+        // because the bus settles only after the cut-through decision.
+        assign check_held[i] = req_held[i] && !a_valid[i] && !(b_valid[i] && b_buf[i]);
+        assign direct = req_buf[i] && check_held[i];
+        assign a_load = req_ct[i] || (req_buf[i] && !check_held[i]);
 
         clock_gate u_a_gate (
             .clk        (clk),
@@ -230,8 +241,8 @@ module port_egress #(
 
         // Add the charges to the need rather than subtract them from the counter, so that the
         // counter multiplexer meets only the final comparison
-        assign check_hop = a_valid[i] ? a_hop[i] : b_hop[i];
-        assign check_need = a_valid[i] ? a_need[i] : b_need[i];
+        assign check_hop = a_valid[i] ? a_hop[i] : (check_held[i] ? req_held_hop[i] : b_hop[i]);
+        assign check_need = a_valid[i] ? a_need[i] : (check_held[i] ? req_held_need[i] : b_need[i]);
         assign dedicated_charge = (charge_valid && !charge_shared && charge_hop == check_hop) ? charge_need : 4'd0;
         assign dedicated_need = {2'd0, check_need} + {2'd0, dedicated_charge};
         assign shared_need = {2'd0, check_need} + {2'd0, shared_charge};
@@ -256,7 +267,7 @@ module port_egress #(
         assign dedicated_next = grant_any ? |(winner_onehot & dedicated_if) : dedicated_alone;
         assign shared_next = grant_any ? |(winner_onehot & shared_if) : shared_alone;
 
-        assign b_load = a_valid[i] || (b_valid[i] && b_buf[i]);
+        assign b_load = a_valid[i] || direct || (b_valid[i] && b_buf[i]);
 
         clock_gate u_b_gate (
             .clk        (clk),
@@ -287,6 +298,14 @@ module port_egress #(
                     b_priority_q <= a_priority[i];
                     b_weight_q   <= a_weight[i];
                     b_hec_q      <= a_hec[i];
+                end else if (direct) begin
+                    b_buf[i]      <= 1'b1;
+                    b_path_q     <= req_path[i];
+                    b_hop_q      <= req_out_hop[i];
+                    b_need_q     <= req_need[i];
+                    b_priority_q <= req_priority[i];
+                    b_weight_q   <= req_weight[i];
+                    b_hec_q      <= req_hec[i];
                 end
             end
         end
@@ -329,7 +348,7 @@ module port_egress #(
                 grant_ct[i]     <= granted_here && !b_buf[i];
                 grant_buf[i]    <= granted_here && b_buf[i];
                 withdraw_buf[i] <= b_valid[i] && b_buf[i] && (!covered[i] || cancel_q[i]);
-                if (a_valid[i]) begin
+                if (a_valid[i] || direct) begin
                     b_valid[i] <= 1'b1;
                 end else if (granted_here || !b_buf[i] || !covered[i] || cancel_q[i]) begin
                     b_valid[i] <= 1'b0;
@@ -353,7 +372,7 @@ module port_egress #(
     logic [4:0] outranked_by [5];
 
     for (genvar i = 0; i < 5; i++) begin : g_rank
-        assign priority_next[i] = a_valid[i] ? a_priority[i] : b_priority[i];
+        assign priority_next[i] = a_valid[i] ? a_priority[i] : (check_held[i] ? req_held_priority[i] : b_priority[i]);
         for (genvar j = 0; j < 5; j++) begin : g_pair
             always_ff @(posedge clk) begin
                 if (rst) begin
diff --git a/rtl/port_ingress.sv b/rtl/port_ingress.sv
index 94eb2ef..4811a4a 100644
--- a/rtl/port_ingress.sv
+++ b/rtl/port_ingress.sv
@@ -54,6 +54,10 @@ module port_ingress #(
     output logic [2:0]       req_priority,
     output logic [7:0]       req_weight,
     output logic [7:0]       req_hec,
+    output logic [4:0]       req_held,
+    output logic [5:0]       req_held_hop,
+    output logic [3:0]       req_held_need,
+    output logic [2:0]       req_held_priority,
 
     // answers from the egresses
     input  logic [4:0]       grant_ct,
@@ -648,6 +652,10 @@ module port_ingress #(
     logic         next_valid;
     logic         next_blocked;
     logic         next_start;
+    logic         stream_waiting;
+    logic         next_release;
+    logic         request_pending;
+    logic         withdraw_mark;
     logic         stream_carrying;
     logic         stream_on_next;
     logic         stream_to_next;
@@ -695,9 +703,10 @@ module port_ingress #(
         end
     end
 
-    // Take the best buffered packet as the next one while the source is free or carries a packet from
-    // the buffer, or resume a stalled packet once the source is free
-    assign fetch_now = !next_valid && (stream_idle || stream_carrying) && cut_count == 3'd0 && !cut_now
+    // Take the best buffered packet as the next one while the source is free, carries a packet from
+    // the buffer or waits for its grant, or resume a stalled packet once the source is free
+    assign fetch_now = (!next_valid || next_release) && (stream_idle || stream_carrying || next_release)
+                    && cut_count == 3'd0 && !cut_now
                     && candidate_valid && !resume_wait && !resume_any;
     assign resume_now = stream_idle && cut_count == 3'd0 && resume_wait && resume_waiting[resume_port];
     assign fetch_start = fetch_now;
@@ -1017,6 +1026,8 @@ module port_ingress #(
     logic         cancel_sent;
     logic         cancel_stall;
     logic [2:0]   request_port;
+    logic [2:0]   waiting_port;
+    logic [4:0]   waiting_onehot;
     logic [5:0]   request_path;
     logic [5:0]   request_hop;
     logic [3:0]   request_need;
@@ -1040,18 +1051,22 @@ module port_ingress #(
     assign head_port = head_data[20:18];
     assign head_beats = 5'((10'(head_length) + 10'd19) >> 4);
     assign request_onehot = 5'(1) << request_port;
-    assign stream_go = request_wait && |(grant_buf & request_onehot);
-    assign withdrawn = request_wait && |(withdraw_buf & request_onehot);
-    assign request_sent = request_send || request_wait || request_granted;
+    assign waiting_onehot = 5'(1) << waiting_port;
+    assign stream_go = request_wait && |(grant_buf & waiting_onehot);
+    assign withdrawn = request_wait && |(withdraw_buf & waiting_onehot);
+
+    // A request that waits on the egress belongs to the stream once the stream waits for its grant
+    assign request_sent = request_send || (request_wait && !stream_waiting) || request_granted;
 
     // Send the next packet's request once, while the source is free for it or carries a packet to
-    // the same egress, or to another egress from the last word of the stream's packet on
+    // the same egress, or to another egress from the last word of the stream's packet on, and only
+    // after the request before it is answered
     // A packet of the stream's own path goes to another egress only after the stream's packet, so
     // that a stall of that packet never lets it pass.
     logic [2:0] next_port;
     assign next_port = request_load ? head_port : request_port;
     assign send_now = (request_ready || request_load) && !request_sent && !resume_wait
-                   && !egress_stalled[next_port] && !next_blocked
+                   && !egress_stalled[next_port] && !next_blocked && (!request_wait || stream_go)
                    && (stream_on_next || next_port == stream_port
                        || (stream_last_word && request_path != stream_path));
 
@@ -1062,12 +1077,12 @@ module port_ingress #(
     assign drop_now = next_valid && !request_sent
                    && (resume_wait || next_blocked || (request_ready && egress_stalled[request_port]));
     assign drop_stall = !resume_wait && !next_blocked;
-    assign cancel_now = request_wait && (resume_wait || egress_stalled[request_port]) && !cancel_sent
+    assign cancel_now = request_wait && (resume_wait || egress_stalled[waiting_port]) && !cancel_sent
                      && !stream_go && !withdrawn;
-    assign stream_abort = withdrawn || drop_now;
-    assign abort_mark = drop_now ? drop_stall && !accept[request_port]
-                                 : !cancel_sent || (cancel_stall && !accept[request_port]);
+    assign stream_abort = (withdrawn && !stream_waiting) || drop_now;
+    assign abort_mark = drop_now ? drop_stall && !accept[request_port] : withdraw_mark;
     assign abort_stall = drop_now || cancel_sent;
+    assign withdraw_mark = !cancel_sent || (cancel_stall && !accept[waiting_port]);
 
     // Count a buffered request or a cancel as sent only in a cycle in which it is on the request bus
     // A cut-through request takes the bus first, so a displaced request is held and a displaced
@@ -1077,6 +1092,11 @@ module port_ingress #(
     assign request_out = request_send && !cut_now;
     assign cancel_out = cancel_now && !cut_now && !request_send;
 
+    // Tell the queue that the held packet's request is on the egress and no cancel is due
+    assign request_pending = !resume_wait && !withdrawn && !stream_go
+                          && ((request_out && !egress_stalled[request_port])
+                              || (request_wait && !cancel_sent && !cancel_now));
+
     // Latch the next packet's fields once its first word is read
     logic request_clk;
     assign request_load = head_ready;
@@ -1119,12 +1139,14 @@ module port_ingress #(
             request_wait    <= 1'b0;
             request_ready   <= 1'b0;
             request_granted <= 1'b0;
+            waiting_port    <= '0;
             cancel_sent     <= 1'b0;
             cancel_stall    <= 1'b0;
         end else begin
             request_send <= send_now || (request_send && cut_now);
             if (request_out) begin
                 request_wait <= 1'b1;
+                waiting_port <= request_port;
                 cancel_sent  <= 1'b0;
             end else if (stream_go || withdrawn) begin
                 request_wait <= 1'b0;
@@ -1133,14 +1155,14 @@ module port_ingress #(
                 cancel_sent  <= 1'b1;
                 cancel_stall <= !resume_wait;
             end
-            if (fetch_taken || next_start || stream_abort) begin
+            if (fetch_taken || next_start || stream_abort || withdrawn) begin
                 request_ready <= 1'b0;
             end else if (request_load) begin
                 request_ready <= 1'b1;
             end
-            if (fetch_taken || next_start) begin
+            if (fetch_taken || next_start || withdrawn) begin
                 request_granted <= 1'b0;
-            end else if (stream_go) begin
+            end else if (stream_go && !stream_waiting) begin
                 request_granted <= 1'b1;
             end
         end
@@ -1238,10 +1260,16 @@ module port_ingress #(
             req_weight   = request_weight;
             req_hec      = request_hec;
         end else if (cancel_now) begin
-            req_cancel = request_onehot;
+            req_cancel = waiting_onehot;
         end
     end
 
+    // Show the held request to its egress's check
+    assign req_held          = request_send ? request_onehot : 5'd0;
+    assign req_held_hop      = request_hop;
+    assign req_held_need     = request_need;
+    assign req_held_priority = request_priority;
+
     packet_queue #(
         .PATHS(PATHS)
     ) u_queue (
@@ -1274,9 +1302,14 @@ module port_ingress #(
         .resume_word       (resume_word),
         .stream_go         (stream_go),
         .stream_abort      (stream_abort),
+        .request_pending   (request_pending),
+        .stream_withdraw   (withdrawn),
+        .withdraw_mark     (withdraw_mark),
+        .withdraw_stall    (cancel_sent),
+        .withdraw_port     (waiting_port),
         .abort_mark        (abort_mark),
         .abort_stall       (abort_stall),
-        .abort_port        (request_port),
+        .abort_port        (drop_now ? request_port : waiting_port),
         .credit_arrived    (credit_arrived),
         .credit_arrived_last(credit_arrived_last),
         .egress_recovered  (egress_recovered),
@@ -1285,6 +1318,8 @@ module port_ingress #(
         .next_valid        (next_valid),
         .next_blocked      (next_blocked),
         .next_start        (next_start),
+        .stream_waiting    (stream_waiting),
+        .next_release      (next_release),
         .stream_idle       (stream_idle),
         .stream_carrying   (stream_carrying),
         .stream_on_next    (stream_on_next),
diff --git a/rtl/transport_switch.sv b/rtl/transport_switch.sv
index 5fbf677..6e7f107 100644
--- a/rtl/transport_switch.sv
+++ b/rtl/transport_switch.sv
@@ -416,6 +416,11 @@ module transport_switch #(
     logic [PORTS-1:0][2:0]   req_priority;
     logic [PORTS-1:0][7:0]   req_weight;
     logic [PORTS-1:0][7:0]   req_hec;
+    logic [PORTS-1:0][4:0]   ingress_req_held;
+    logic [PORTS-1:0][5:0]   req_held_hop;
+    logic [PORTS-1:0][3:0]   req_held_need;
+    logic [PORTS-1:0][2:0]   req_held_priority;
+    logic [PORTS-1:0][4:0]   egress_req_held;
     logic [PORTS-1:0][4:0]   egress_req_ct;
     logic [PORTS-1:0][4:0]   egress_req_buf;
     logic [PORTS-1:0][4:0]   egress_req_cancel;
@@ -444,6 +449,7 @@ module transport_switch #(
         for (genvar e = 0; e < PORTS; e++) begin : g_pair
             assign egress_req_ct[e][i]        = ingress_req_ct[i][e];
             assign egress_req_buf[e][i]       = ingress_req_buf[i][e];
+            assign egress_req_held[e][i]      = ingress_req_held[i][e];
             assign egress_req_cancel[e][i]    = ingress_req_cancel[i][e];
             assign ingress_grant_ct[i][e]     = egress_grant_ct[e][i];
             assign ingress_grant_buf[i][e]    = egress_grant_buf[e][i];
@@ -552,6 +558,10 @@ module transport_switch #(
             .req_priority            (req_priority[p]),
             .req_weight              (req_weight[p]),
             .req_hec                 (req_hec[p]),
+            .req_held                (ingress_req_held[p]),
+            .req_held_hop            (req_held_hop[p]),
+            .req_held_need           (req_held_need[p]),
+            .req_held_priority       (req_held_priority[p]),
             .grant_ct                (ingress_grant_ct[p]),
             .grant_buf               (ingress_grant_buf[p]),
             .withdraw_buf            (ingress_withdraw_buf[p]),
@@ -579,6 +589,10 @@ module transport_switch #(
             .req_priority     (req_priority),
             .req_weight       (req_weight),
             .req_hec          (req_hec),
+            .req_held         (egress_req_held[p]),
+            .req_held_hop     (req_held_hop),
+            .req_held_need    (req_held_need),
+            .req_held_priority(req_held_priority),
             .grant_ct         (egress_grant_ct[p]),
             .grant_buf        (egress_grant_buf[p]),
             .withdraw_buf     (egress_withdraw_buf[p]),
