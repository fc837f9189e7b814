// Packet queue

module packet_queue #(
    parameter int PATHS = 32
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // beats to the buffer, from the end of the delay line
    input  logic         write_valid,
    input  logic         write_start,
    input  logic         write_last,
    input  logic         write_remainder,
    input  logic [5:0]   write_path,
    input  logic [127:0] write_data,
    input  logic [2:0]   write_priority,
    input  logic [7:0]   write_weight,

    // path state for the cut-through decision
    input  logic [5:0]   check_path,
    output logic         check_busy,

    // buffered candidate
    output logic         candidate_valid,
    output logic [5:0]   candidate_path,
    output logic [2:0]   candidate_priority,
    output logic [7:0]   candidate_weight,

    // read stream control
    input  logic         fetch_start,
    output logic         fetch_taken,
    input  logic         resume_start,
    input  logic [5:0]   resume_path,
    input  logic         resume_first,
    input  logic         stream_go,
    input  logic         stream_abort,
    input  logic         abort_mark,
    input  logic [2:0]   abort_port,
    input  logic [4:0]   credit_arrived,
    input  logic [4:0]   credit_arrived_last,
    input  logic         stream_accept,

    // read stream
    output logic         stream_idle,
    output logic         head_ready,
    output logic [127:0] head_data,
    output logic         stream_valid,
    output logic         stream_first,
    output logic         stream_last,
    output logic [127:0] stream_data
);

    localparam logic [1:0] IDLE   = 2'd0;
    localparam logic [1:0] FETCH  = 2'd1;
    localparam logic [1:0] HELD   = 2'd2;
    localparam logic [1:0] STREAM = 2'd3;

    // Find the index of the lowest set bit with a tree of pairs
    function automatic logic [5:0] lowest_set(input logic [63:0] bits);
        logic [63:0]     found;
        logic [63:0][5:0] index;
        found = bits;
        index = '0;
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | 6'(1 << level));
                found[i] = found[2 * i] || found[2 * i + 1];
            end
        end
        return index[0];
    endfunction

    // per-word state
    logic [5:0]       next_word [64];
    logic [63:0]      word_end;
    logic [63:0]      word_single;
    logic [63:0]      free_map;

    // per-path state
    logic [5:0]       head [PATHS];
    logic [5:0]       tail [PATHS];
    logic [PATHS-1:0] nonempty;
    logic [PATHS-1:0] resume_head;
    logic [PATHS-1:0] passed_over;
    logic [PATHS-1:0][2:0] passed_port;
    logic [2:0]       path_priority [PATHS];
    logic [7:0]       path_weight [PATHS];

    // writer
    logic             writer_open;
    logic             writer_half;
    logic [5:0]       writer_path;
    logic             writer_first_written;
    logic [5:0]       writer_first_word;
    logic [127:0]     assembly;
    logic             write_now;
    logic [5:0]       alloc_word;
    logic [255:0]     write_word;
    logic             link_now;
    logic             link_empty;
    logic [5:0]       link_tail;

    // stream
    logic [1:0]       stream_state;
    logic             stream_resume;
    logic             stream_with_first;
    logic [5:0]       stream_path;
    logic [5:0]       stream_word;
    logic [5:0]       stream_next;
    logic             stream_end;
    logic             stream_single;
    logic             stream_loaded;
    logic             stream_half;
    logic             stream_first_word;
    logic             stream_ahead;
    logic [127:0]     upper_beat;
    logic             presenting;
    logic             taken;
    logic             packet_done;
    logic             read_request;
    logic             read_now;
    logic [5:0]       read_word;
    logic [255:0]     read_data;

    // candidate selection
    logic [PATHS-1:0] eligible;
    logic [PATHS-1:0] eligible_q;
    logic             head_writing;
    logic [5:0]       turn_path;
    logic [7:0]       turn_count;

    // Keep the next free word in a register
    // A word freed in this cycle is seen one cycle later, which is safe because its credits take
    // longer than that to bring a new beat to the writer.
    logic [63:0] free_after_write;
    logic [5:0]  lowest_free;
    logic [5:0]  lowest_after_write;

    assign free_after_write = free_map & ~(64'd1 << alloc_word);

    assign lowest_free = lowest_set(free_map);
    assign lowest_after_write = lowest_set(free_after_write);

    always_ff @(posedge clk) begin
        if (rst) begin
            alloc_word <= '0;
        end else begin
            alloc_word <= write_now ? lowest_after_write : lowest_free;
        end
    end

    // Assemble words from beat pairs
    assign write_now = write_valid && (write_last || writer_half);
    assign write_word = writer_half ? {write_data, assembly} : {128'd0, write_data};
    assign link_now = write_now;
    assign link_empty = !nonempty[write_path] || (packet_done && stream_path == write_path && tail[write_path] == stream_word);
    assign link_tail = tail[write_path];

    always_ff @(posedge clk) begin
        if (rst) begin
            writer_open          <= 1'b0;
            writer_half          <= 1'b0;
            writer_path          <= '0;
            writer_first_written <= 1'b0;
            writer_first_word    <= '0;
        end else if (write_valid) begin
            if (write_start) begin
                writer_path          <= write_path;
                writer_first_written <= 1'b0;
            end
            writer_open <= !write_last;
            writer_half <= !write_last && !writer_half;
            if (write_now && (write_start || !writer_first_written)) begin
                writer_first_written <= 1'b1;
                writer_first_word    <= alloc_word;
            end
        end
    end

    logic assembly_clk;
    clock_gate u_assembly_gate (
        .clk        (clk),
        .enable     ((write_valid && !writer_half) || rst),
        .test_enable(scan_en),
        .gated_clk  (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
        assembly <= write_data;
    end

    // Track free words
    always_ff @(posedge clk) begin
        if (rst) begin
            free_map <= '1;
        end else begin
            for (int w = 0; w < 64; w++) begin
                if (write_now && alloc_word == 6'(w)) begin
                    free_map[w] <= 1'b0;
                end else if (presenting && taken && (stream_half || stream_last) && stream_word == 6'(w)) begin
                    free_map[w] <= 1'b1;
                end
            end
        end
    end

    // Store word flags on allocation and next pointers on linking
    // The per-word and per-path registers keep the complement of their value. The kit's flops
    // have a QN output only, so the read multiplexers then take QN without an inverter on each bit.
    for (genvar w = 0; w < 64; w++) begin : g_word
        logic word_end_n;
        logic word_single_n;
        logic [5:0] next_word_n;
        assign word_end[w] = !word_end_n;
        assign word_single[w] = !word_single_n;
        assign next_word[w] = ~next_word_n;

        logic flag_clk;
        logic next_clk;
        logic alloc_here;
        logic link_here;

        assign alloc_here = write_now && alloc_word == 6'(w);
        assign link_here = link_now && !link_empty && link_tail == 6'(w);

        clock_gate u_flag_gate (
            .clk        (clk),
            .enable     (alloc_here || rst),
            .test_enable(scan_en),
            .gated_clk  (flag_clk)
        );

        always_ff @(posedge flag_clk) begin
            if (rst) begin
                word_end_n    <= 1'b1;
                word_single_n <= 1'b1;
            end else begin
                word_end_n    <= !write_last;
                word_single_n <= writer_half;
            end
        end

        clock_gate u_next_gate (
            .clk        (clk),
            .enable     (link_here || rst),
            .test_enable(scan_en),
            .gated_clk  (next_clk)
        );

        always_ff @(posedge next_clk) begin
            if (rst) begin
                next_word_n <= '1;
            end else begin
                next_word_n <= ~alloc_word;
            end
        end
    end

    // Pad the credit-arrival flags to the port field
    // A withdrawal answers a credit check made two cycles before it reaches the queue, so a grant
    // that arrived in the withdrawal's cycle or the one before was not seen by the check. Such a
    // grant must still end the pass-over, so both cycles' arrivals are kept.
    logic [7:0] arrived_padded;
    logic [7:0] arrived_recent;
    assign arrived_padded = {3'b000, credit_arrived};
    assign arrived_recent = {3'b000, credit_arrived | credit_arrived_last};

    // Update path queues
    for (genvar p = 0; p < PATHS; p++) begin : g_path
        logic [5:0] head_n;
        logic [5:0] tail_n;
        logic [2:0] path_priority_n;
        logic [7:0] path_weight_n;
        assign head[p] = ~head_n;
        assign tail[p] = ~tail_n;
        assign path_priority[p] = ~path_priority_n;
        assign path_weight[p] = ~path_weight_n;

        logic link_here;
        logic done_here;
        logic head_load;
        logic head_clk;
        logic tail_clk;
        logic attribute_clk;
        logic attribute_load;

        assign link_here = link_now && write_path == 6'(p);
        assign done_here = packet_done && stream_path == 6'(p);
        assign head_load = (link_here && link_empty) || (done_here && !(tail[p] == stream_word));
        assign attribute_load = write_valid && write_start && !write_remainder && write_path == 6'(p);

        clock_gate u_head_gate (
            .clk        (clk),
            .enable     (head_load || rst),
            .test_enable(scan_en),
            .gated_clk  (head_clk)
        );

        always_ff @(posedge head_clk) begin
            if (rst) begin
                head_n <= '1;
            end else if (link_here && link_empty) begin
                head_n <= ~alloc_word;
            end else begin
                head_n <= ~stream_next;
            end
        end

        clock_gate u_tail_gate (
            .clk        (clk),
            .enable     (link_here || rst),
            .test_enable(scan_en),
            .gated_clk  (tail_clk)
        );

        always_ff @(posedge tail_clk) begin
            if (rst) begin
                tail_n <= '1;
            end else begin
                tail_n <= ~alloc_word;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                nonempty[p] <= 1'b0;
            end else if (link_here) begin
                nonempty[p] <= 1'b1;
            end else if (done_here && tail[p] == stream_word) begin
                nonempty[p] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                resume_head[p] <= 1'b0;
            end else if (write_valid && write_start && write_remainder && write_path == 6'(p)) begin
                resume_head[p] <= 1'b1;
            end else if (done_here && stream_resume) begin
                resume_head[p] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                passed_over[p] <= 1'b0;
                passed_port[p] <= '0;
            end else if (stream_abort && abort_mark && stream_path == 6'(p)) begin
                passed_over[p] <= !arrived_recent[abort_port];
                passed_port[p] <= abort_port;
            end else if (arrived_padded[passed_port[p]]) begin
                passed_over[p] <= 1'b0;
            end
        end

        clock_gate u_attribute_gate (
            .clk        (clk),
            .enable     (attribute_load || rst),
            .test_enable(scan_en),
            .gated_clk  (attribute_clk)
        );

        always_ff @(posedge attribute_clk) begin
            if (rst) begin
                path_priority_n <= '1;
                path_weight_n   <= '1;
            end else begin
                path_priority_n <= ~write_priority;
                path_weight_n   <= ~write_weight;
            end
        end

        assign eligible[p] = nonempty[p] && !passed_over[p] && !resume_head[p]
                          && !(stream_state != IDLE && stream_path == 6'(p))
                          && !(head_writing && writer_path == 6'(p));
    end

    // A head that the writer is still filling is not complete
    assign head_writing = writer_open && writer_first_written && head[writer_path] == writer_first_word;

    // Report a path that has packets in the buffer or on their way there
    assign check_busy = nonempty[check_path] || (writer_open && writer_path == check_path);

    // Register eligibility
    always_ff @(posedge clk) begin
        if (rst) begin
            eligible_q <= '0;
        end else begin
            eligible_q <= eligible;
        end
    end

    // Find the top priority level with an eligible path
    logic [7:0]       level_any;
    logic [7:0]       top_level;
    logic [2:0]       top_priority;
    logic [PATHS-1:0] top_mask;

    always_comb begin
        level_any = '0;
        for (int p = 0; p < PATHS; p++) begin
            level_any = level_any | ({8{eligible_q[p]}} & (8'd1 << path_priority[p]));
        end
    end

    always_comb begin
        top_level    = '0;
        top_priority = '0;
        for (int k = 0; k < 8; k++) begin
            if (level_any[k]) begin
                top_level    = 8'd1 << k;
                top_priority = 3'(k);
            end
        end
    end

    for (genvar p = 0; p < PATHS; p++) begin : g_top
        assign top_mask[p] = eligible_q[p] && (|(top_level & (8'd1 << path_priority[p])));
    end

    // Keep the selection at two cycles from eligibility, as the buffered requests' arbitration
    // at the egress depends on it
    logic [PATHS-1:0] top_mask_q;
    logic [2:0]       top_priority_q;
    assign top_mask_q = top_mask;
    assign top_priority_q = top_priority;

    // Pick round robin among them, staying with the path whose turn it is up to its weight
    logic [PATHS-1:0] after_turn;
    logic [PATHS-1:0] after_mask;
    logic             wrap_found;
    logic [5:0]       wrap_path;
    logic             after_found;
    logic [5:0]       after_path;
    logic             turn_stays;
    logic [7:0]       turn_weight;

    assign after_turn = PATHS'((~64'd0 << turn_path) << 1);

    assign after_mask = top_mask_q & after_turn;

    assign wrap_found = |top_mask_q;
    assign wrap_path = lowest_set(64'(top_mask_q));
    assign after_found = |after_mask;
    assign after_path = lowest_set(64'(after_mask));

    assign turn_weight = path_weight[turn_path];
    assign turn_stays = top_mask_q[turn_path] && (turn_count < turn_weight);

    always_ff @(posedge clk) begin
        if (rst) begin
            candidate_valid    <= 1'b0;
            candidate_path     <= '0;
            candidate_priority <= '0;
        end else begin
            candidate_valid    <= wrap_found;
            candidate_path     <= turn_stays ? turn_path : (after_found ? after_path : wrap_path);
            candidate_priority <= top_priority_q;
        end
    end

    assign candidate_weight = path_weight[candidate_path];

    // Count packets of the path whose turn it is
    // The candidate is up to two cycles old, so it is checked again against last cycle's
    // eligibility. A path that was eligible then and is idle now is still eligible, because only its
    // own stream can empty it, pass it over or advance its head.
    logic fetch_accepted;
    logic [PATHS-1:0] still_eligible;
    assign still_eligible = eligible_q & nonempty & ~passed_over & ~resume_head;
    assign fetch_accepted = fetch_start && stream_state == IDLE && still_eligible[candidate_path];
    assign fetch_taken = fetch_accepted;

    always_ff @(posedge clk) begin
        if (rst) begin
            turn_path  <= '0;
            turn_count <= '0;
        end else if (fetch_accepted) begin
            if (candidate_path == turn_path && turn_count != 8'hff) begin
                turn_count <= turn_count + 8'd1;
            end else if (candidate_path != turn_path) begin
                turn_path  <= candidate_path;
                turn_count <= 8'd1;
            end
        end
    end

    // Present the first beat of a word from the SRAM output and the second from its register
    assign presenting = (stream_state == HELD && stream_go) || (stream_state == STREAM && stream_loaded);
    assign taken = stream_accept;
    assign stream_valid = presenting;
    assign stream_first = stream_with_first && stream_first_word && !stream_half;
    assign stream_last = stream_end && (stream_single || stream_half);
    assign stream_data = stream_half ? upper_beat : read_data[127:0];
    assign packet_done = presenting && taken && stream_last;
    assign stream_idle = stream_state == IDLE;
    assign head_ready = stream_state == HELD;
    assign head_data = read_data[127:0];

    // Keep the second beat of the word being presented
    // The next word can then be read in either cycle of the current one, so a read loses the
    // stream a cycle only when writes take both.
    logic upper_clk;
    clock_gate u_upper_gate (
        .clk        (clk),
        .enable     ((stream_loaded && !stream_half) || rst),
        .test_enable(scan_en),
        .gated_clk  (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
        upper_beat <= read_data[255:128];
    end

    // Read when the stream needs a word and no write takes the port
    logic ahead_allowed;
    logic ahead_request;
    assign ahead_allowed = !stream_end && (stream_half ? !stream_ahead : taken);
    assign ahead_request = presenting && ahead_allowed;
    assign read_request = stream_state == FETCH
                       || (stream_state == STREAM && !stream_loaded)
                       || ahead_request;
    assign read_now = read_request && !write_now;
    assign read_word = (stream_state == FETCH || (stream_state == STREAM && !stream_loaded)) ? stream_word : stream_next;

    // Word whose next pointer the stream holds after this cycle
    logic [5:0] held_word;
    logic       next_in_hand;
    assign held_word = (presenting && taken && stream_half && !stream_last) ? stream_next : stream_word;
    assign next_in_hand = stream_ahead || read_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_state      <= IDLE;
            stream_resume     <= 1'b0;
            stream_with_first <= 1'b0;
            stream_path       <= '0;
            stream_word       <= '0;
            stream_next       <= '0;
            stream_end        <= 1'b0;
            stream_single     <= 1'b0;
            stream_loaded     <= 1'b0;
            stream_half       <= 1'b0;
            stream_first_word <= 1'b0;
            stream_ahead      <= 1'b0;
        end else begin
            case (stream_state)
                IDLE: begin
                    if (resume_start) begin
                        stream_state      <= FETCH;
                        stream_resume     <= 1'b1;
                        stream_with_first <= resume_first;
                        stream_path       <= resume_path;
                        stream_word       <= head[resume_path];
                    end else if (fetch_accepted) begin
                        stream_state      <= FETCH;
                        stream_resume     <= 1'b0;
                        stream_with_first <= 1'b1;
                        stream_path       <= candidate_path;
                        stream_word       <= head[candidate_path];
                    end
                end

                FETCH: begin
                    if (read_now) begin
                        stream_state      <= stream_resume ? STREAM : HELD;
                        stream_loaded     <= 1'b1;
                        stream_half       <= 1'b0;
                        stream_first_word <= 1'b1;
                        stream_end        <= word_end[stream_word];
                        stream_single     <= word_single[stream_word];
                        stream_next       <= next_word[stream_word];
                    end
                end

                HELD: begin
                    if (stream_abort) begin
                        stream_state <= IDLE;
                    end else if (stream_go) begin
                        stream_state <= STREAM;
                    end
                end

                default: begin
                end
            endcase

            if (ahead_request && read_now) begin
                stream_ahead <= 1'b1;
            end

            if (presenting && taken) begin
                if (stream_last) begin
                    stream_state  <= IDLE;
                    stream_loaded <= 1'b0;
                end else if (!stream_half) begin
                    stream_half <= 1'b1;
                end else begin
                    stream_half       <= 1'b0;
                    stream_first_word <= 1'b0;
                    stream_ahead      <= 1'b0;
                    stream_word       <= stream_next;
                    stream_loaded     <= next_in_hand;
                    if (next_in_hand) begin
                        stream_end    <= word_end[stream_next];
                        stream_single <= word_single[stream_next];
                        stream_next   <= next_word[stream_next];
                    end
                end
            end else if (stream_state == STREAM && !stream_loaded && read_now) begin
                stream_loaded <= 1'b1;
                stream_end    <= word_end[stream_word];
                stream_single <= word_single[stream_word];
                stream_next   <= next_word[stream_word];
            end

            // Follow a link written this cycle to the word being held
            if (link_now && !link_empty && link_tail == held_word) begin
                stream_next <= alloc_word;
            end
        end
    end

    // Packet buffer
    sram_64x256 u_buffer (
        .clk       (clk),
        .enable    (write_now || read_now),
        .write     (write_now),
        .address   (write_now ? alloc_word : read_word),
        .write_data(write_word),
        .read_data (read_data)
    );

endmodule
