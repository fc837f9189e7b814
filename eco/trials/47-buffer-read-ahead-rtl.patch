diff --git a/rtl/packet_queue.sv b/rtl/packet_queue.sv
index 20bb52c..aef88cb 100644
--- a/rtl/packet_queue.sv
+++ b/rtl/packet_queue.sv
@@ -134,6 +134,13 @@ module packet_queue #(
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
@@ -663,7 +670,7 @@ module packet_queue #(
     assign stream_valid = presenting;
     assign stream_first = stream_with_first && stream_first_word && !stream_half;
     assign stream_last = stream_end && (stream_single || stream_half);
-    assign stream_data = stream_half ? upper_beat : read_data[127:0];
+    assign stream_data = stream_half ? upper_beat : (stream_held ? hold_word[127:0] : read_data[127:0]);
     assign packet_done = presenting && taken && stream_last;
     assign abandon_now = stream_abandon && !packet_done;
     assign stream_idle = stream_state == IDLE;
@@ -682,21 +689,6 @@ module packet_queue #(
     assign switch_now = packet_end && continue_now;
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
@@ -706,29 +698,147 @@ module packet_queue #(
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
+                    && !write_now;
+
+    assign ahead_first = stream_end && first_valid && !word_end[next_head];
+    assign ahead_open = !stream_ahead && (!stream_end || (next_other && !first_in) || ahead_first);
+    assign ahead_twice = stream_ahead && !word_end[stream_follow] && !twice_linked
+                      && (stream_stored ? !stream_beyond : (advance || store_room));
+    assign ahead_request = stream_loaded && !stream_skip && (stream_state == STREAM || stream_state == HELD)
+                        && (ahead_open || ahead_twice) && !peek_want && !(abandon_now && !stream_end)
+                        && !(stream_state == HELD && stream_abort);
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
+            if (fetch_accepted || stream_abort || packet_end || stream_state != STREAM) begin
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
@@ -744,18 +854,19 @@ module packet_queue #(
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
 
     // Release the next packet's slot once its grant is applied
     assign next_start = (stream_state == HELD && stream_go && !stream_abort)
                      || (stream_state == FETCH && !stream_resume && read_now && granted_now && !stream_abort)
                      || (switch_now && switch_in_hand && granted_now);
+
     // Block a next packet whose path has had a packet left at a stall since it was taken
     always_ff @(posedge clk) begin
         if (rst || fetch_accepted) begin
@@ -822,6 +933,9 @@ module packet_queue #(
             stream_half       <= 1'b0;
             stream_first_word <= 1'b0;
             stream_ahead      <= 1'b0;
+            stream_held       <= 1'b0;
+            stream_stored     <= 1'b0;
+            stream_beyond     <= 1'b0;
             stream_skip       <= 1'b0;
             skip_pending      <= 1'b0;
         end else begin
@@ -850,6 +964,7 @@ module packet_queue #(
                     end else if (read_now) begin
                         stream_state      <= (stream_resume || granted_now) ? STREAM : HELD;
                         stream_loaded     <= 1'b1;
+                        stream_held       <= 1'b0;
                         stream_half       <= 1'b0;
                         stream_skip       <= skip_pending;
                         stream_first_word <= 1'b1;
@@ -863,6 +978,10 @@ module packet_queue #(
                     if (stream_abort) begin
                         stream_state  <= IDLE;
                         stream_loaded <= 1'b0;
+                        stream_ahead  <= 1'b0;
+                        stream_held   <= 1'b0;
+                        stream_stored <= 1'b0;
+                        stream_beyond <= 1'b0;
                     end else if (stream_go) begin
                         stream_state <= STREAM;
                     end
@@ -879,6 +998,15 @@ module packet_queue #(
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
@@ -887,6 +1015,8 @@ module packet_queue #(
             end
 
             if (packet_end) begin
+                stream_stored <= 1'b0;
+                stream_beyond <= 1'b0;
                 if (continue_now) begin
                     stream_state      <= switch_in_hand ? (granted_now ? STREAM : HELD) : FETCH;
                     stream_resume     <= 1'b0;
@@ -895,13 +1025,14 @@ module packet_queue #(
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
@@ -913,10 +1044,12 @@ module packet_queue #(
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
@@ -924,7 +1057,10 @@ module packet_queue #(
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
@@ -935,6 +1071,7 @@ module packet_queue #(
                 end
             end else if (stream_state == STREAM && !stream_loaded && read_now) begin
                 stream_loaded <= 1'b1;
+                stream_held   <= 1'b0;
                 stream_end    <= lookup_end;
                 stream_single <= lookup_single;
                 stream_next   <= lookup_next;
