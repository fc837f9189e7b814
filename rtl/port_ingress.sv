// Port ingress

module port_ingress #(
    parameter int PATHS = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // rx pins
    input  logic             rx_valid,
    input  logic             rx_first,
    input  logic             rx_last,
    input  logic [127:0]     rx_data,
    input  logic             rx_charge_shared,
    input  logic [5:0]       rx_charge_hopid,

    // credit grants to the partner
    output logic             credit_tx_valid,
    output logic             credit_tx_shared,
    output logic [5:0]       credit_tx_hopid,
    output logic [3:0]       credit_tx_count,

    // path table
    output logic             lookup_valid,
    output logic [5:0]       lookup_index,
    // The allocation field reaches the credits through the enable report
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [27:0]      lookup_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             lookup_same,
    input  logic             entry_reused,
    input  logic             cfg_urgent,
    input  logic [PATHS-1:0] path_enable,
    input  logic             enable_change_valid,
    input  logic [5:0]       enable_change_index,
    input  logic             enable_change_on,
    input  logic [6:0]       enable_change_allocation,

    // configuration and statistics
    input  logic [6:0]       pool,
    output logic             stat_hec_error,
    output logic             stat_hopid_error,
    output logic             stat_length_error,
    output logic             stat_packet_in,

    // requests to the egresses
    output logic [4:0]       req_ct,
    output logic [4:0]       req_buf,
    output logic [4:0]       req_cancel,
    output logic [5:0]       req_path,
    output logic [5:0]       req_out_hop,
    output logic [3:0]       req_need,
    output logic [2:0]       req_priority,
    output logic [7:0]       req_weight,
    output logic [7:0]       req_hec,

    // answers from the egresses
    input  logic [4:0]       grant_ct,
    input  logic [4:0]       grant_buf,
    input  logic [4:0]       withdraw_buf,
    input  logic [4:0]       accept,
    input  logic [4:0]       credit_arrived,
    input  logic [4:0]       credit_arrived_last,

    // crossbar source
    output logic [4:0]       src_valid,
    output logic             src_first,
    output logic             src_last,
    output logic [127:0]     src_data
);

    // HEC over header bits [31:8], bit 31 first
    // Each CRC bit is written as the parity of the header bits that feed it, which synthesis
    // builds as a balanced tree rather than the serial chain of the bitwise form.
    function automatic logic [7:0] header_crc(input logic [23:0] bits);
        logic [7:0] crc;
        crc[0] = ^(bits & 24'had51c1);
        crc[1] = ^(bits & 24'hf7f243);
        crc[2] = ^(bits & 24'h42b547);
        crc[3] = ^(bits & 24'h856a8e);
        crc[4] = ^(bits & 24'h0ad51c);
        crc[5] = ^(bits & 24'h15aa38);
        crc[6] = ^(bits & 24'h2b5470);
        crc[7] = ^(bits & 24'h56a8e0);
        return crc;
    endfunction

    // Per-beat tag and per-packet descriptor of the delay line
    typedef struct packed {
        logic       valid;
        logic       start;
        logic       last;
        logic       cut;
    } tag_t;

    typedef struct packed {
        logic       valid;
        logic       start;
        logic       last;
    } stage_t;

    typedef struct packed {
        logic [5:0] path;
        logic       charge_shared;
        logic [5:0] charge_hop;
        logic [3:0] words;
        logic [2:0] out_port;
        logic [5:0] out_hop;
        logic [2:0] rank;
        logic [7:0] weight;
    } packet_t;

    //----------------------------------------------------------------
    // rx register and elastic stage
    //----------------------------------------------------------------

    logic         rx_q_valid;
    logic         rx_q_first;
    logic         rx_q_last;
    logic [127:0] rx_q_data;
    logic         rx_q_shared;
    logic [5:0]   rx_q_hop;
    logic [5:0]   rx_previous_hop;
    logic         rx_q_same;
    logic         elastic_valid;
    logic         elastic_first;
    logic         elastic_last;
    logic [127:0] elastic_data;
    logic         elastic_shared;
    logic [5:0]   elastic_hop;
    logic         elastic_same;
    logic         skip;
    logic         elastic_next;

    // Capture the pins
    logic rx_clk;
    clock_gate u_rx_gate (
        .clk        (clk),
        .enable     (rx_valid || rst),
        .test_enable(scan_en),
        .gated_clk  (rx_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            rx_q_valid <= 1'b0;
        end else begin
            rx_q_valid <= rx_valid;
        end
    end

    always_ff @(posedge rx_clk) begin
        rx_q_first  <= rx_first;
        rx_q_last   <= rx_last;
        rx_q_data   <= rx_data;
        rx_q_shared <= rx_charge_shared;
        rx_q_hop    <= rx_charge_hopid;
    end

    // Mark a beat whose HopID bits [5:0] equal those of the beat before it
    // The compare is made on the rx register against a copy of the previous beat's bits, because
    // the input delay leaves it no time on the pins.
    always_ff @(posedge rx_clk) begin
        rx_previous_hop <= rx_q_data[22:17];
    end

    assign rx_q_same = rx_q_data[22:17] == rx_previous_hop;

    // Leave one cycle free for a register access that has waited, while the elastic stage is empty
    assign elastic_next = rx_q_valid && (skip || elastic_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            skip          <= 1'b0;
            elastic_valid <= 1'b0;
        end else begin
            skip          <= cfg_urgent && !skip && !elastic_next;
            elastic_valid <= elastic_next;
        end
    end

    logic elastic_clk;
    clock_gate u_elastic_gate (
        .clk        (clk),
        .enable     (elastic_next || rst),
        .test_enable(scan_en),
        .gated_clk  (elastic_clk)
    );

    always_ff @(posedge elastic_clk) begin
        elastic_first  <= rx_q_first;
        elastic_last   <= rx_q_last;
        elastic_data   <= rx_q_data;
        elastic_shared <= rx_q_shared;
        elastic_hop    <= rx_q_hop;
        elastic_same   <= rx_q_same;
    end

    //----------------------------------------------------------------
    // Cycle 1: framing and header checks, path-table read
    //----------------------------------------------------------------

    logic         s1_valid;
    logic         s1_first;
    logic         s1_last;
    logic [127:0] s1_data;
    logic         s1_shared;
    logic [5:0]   s1_hop;
    logic         s1_same;

    assign s1_valid  = skip ? 1'b0 : (elastic_valid || rx_q_valid);
    assign s1_first  = elastic_valid ? elastic_first : rx_q_first;
    assign s1_last   = elastic_valid ? elastic_last : rx_q_last;
    assign s1_data   = elastic_valid ? elastic_data : rx_q_data;
    assign s1_shared = elastic_valid ? elastic_shared : rx_q_shared;
    assign s1_hop    = elastic_valid ? elastic_hop : rx_q_hop;
    assign s1_same   = elastic_valid ? elastic_same : rx_q_same;

    // framing state
    logic       s1_keep;
    logic       s1_keep_open;
    logic       frame_open;
    logic       frame_counted;
    logic [4:0] frame_remaining;
    logic       frame_error_seen;
    logic [7:0] drop_beats;
    logic       drop_shared;
    logic [5:0] drop_hop;

    // header checks
    logic [10:0] header_hop;
    logic [8:0]  header_length;
    logic        hec_ok;
    logic        length_ok;
    logic        hop_ok;
    logic        charge_ok;
    logic [4:0]  header_beats;
    logic [3:0]  header_words;

    assign header_hop    = s1_data[27:17];
    assign header_length = s1_data[16:8];
    assign hec_ok        = header_crc(s1_data[31:8]) == s1_data[7:0];
    assign length_ok     = header_length <= 9'd256;
    assign hop_ok        = 32'(header_hop) < PATHS;
    assign charge_ok     = 32'(s1_hop) < PATHS;
    assign header_beats  = 5'((10'(header_length) + 10'd19) >> 4);
    assign header_words  = 4'((6'(header_beats) + 6'd1) >> 1);

    logic start_now;
    logic stray_now;
    logic counted_start;
    logic flagged_start;
    logic good_start;
    logic continue_counted;
    logic continue_dropped;
    logic counted_end;
    logic dropped_end_before;
    logic framing_error;

    assign start_now          = s1_valid && s1_first && (!frame_open || !frame_counted);
    assign stray_now          = s1_valid && !s1_first && !frame_open;
    assign counted_start      = start_now && hec_ok && length_ok;
    assign flagged_start      = start_now && !(hec_ok && length_ok);
    assign good_start         = counted_start && hop_ok && charge_ok;
    assign continue_counted   = s1_valid && frame_open && frame_counted;
    assign continue_dropped   = s1_valid && frame_open && !frame_counted && !s1_first;
    assign counted_end        = (counted_start && header_beats == 5'd1) || (continue_counted && frame_remaining == 5'd1);
    assign dropped_end_before = s1_valid && s1_first && frame_open && !frame_counted;

    // A counted packet flags a length error once, on a misplaced first or a missing last
    assign framing_error = ((good_start && header_beats == 5'd1 && !s1_last)
                          || (continue_counted && s1_keep_open && (s1_first || (frame_remaining == 5'd1 && !s1_last))))
                         && !frame_error_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_open       <= 1'b0;
            frame_counted    <= 1'b0;
            frame_remaining  <= '0;
            frame_error_seen <= 1'b0;
            drop_beats       <= '0;
            drop_shared      <= 1'b0;
            drop_hop         <= '0;
        end else begin
            if (counted_start) begin
                frame_open       <= header_beats != 5'd1;
                frame_counted    <= 1'b1;
                frame_remaining  <= header_beats - 5'd1;
                frame_error_seen <= framing_error;
                drop_beats       <= 8'd1;
                drop_shared      <= s1_shared;
                drop_hop         <= s1_hop;
            end else if (flagged_start) begin
                frame_open       <= !s1_last;
                frame_counted    <= 1'b0;
                frame_error_seen <= 1'b0;
                drop_beats       <= 8'd1;
                drop_shared      <= s1_shared;
                drop_hop         <= s1_hop;
            end else if (continue_counted) begin
                frame_open       <= frame_remaining != 5'd1;
                frame_remaining  <= frame_remaining - 5'd1;
                frame_error_seen <= frame_error_seen || framing_error;
                drop_beats       <= drop_beats + 8'd1;
            end else if (continue_dropped) begin
                frame_open <= !s1_last;
                if (drop_beats != 8'd255) begin
                    drop_beats <= drop_beats + 8'd1;
                end
            end
        end
    end

    // Read the path table for a header whose Length and HopIDs pass
    // The HEC result is left out of the read request to keep the CRC off the path-table address,
    // and a header that fails it is dropped from the lookup register as before.
    assign lookup_valid = start_now && length_ok && hop_ok && charge_ok;
    assign lookup_index = header_hop[5:0];

    // Return the credits of a packet dropped in cycle 1 once its end is seen
    logic       natural_valid;
    logic       natural_shared;
    logic [5:0] natural_hop;
    logic [7:0] natural_beats;
    logic       counted_dropped;

    always_ff @(posedge clk) begin
        if (rst) begin
            counted_dropped <= 1'b0;
        end else if (counted_start) begin
            counted_dropped <= !(hop_ok && charge_ok);
        end
    end

    always_comb begin
        natural_valid  = 1'b0;
        natural_shared = drop_shared;
        natural_hop    = drop_hop;
        natural_beats  = drop_beats + 8'd1;
        if ((flagged_start && s1_last) || (counted_start && header_beats == 5'd1 && !(hop_ok && charge_ok))) begin
            natural_valid  = 1'b1;
            natural_shared = s1_shared;
            natural_hop    = s1_hop;
            natural_beats  = 8'd1;
        end else if ((continue_dropped && s1_last) || (continue_counted && frame_remaining == 5'd1 && counted_dropped)) begin
            natural_valid = 1'b1;
        end
    end

    // Beats that continue toward the delay line

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_keep_open <= 1'b0;
        end else if (counted_start) begin
            s1_keep_open <= good_start && header_beats != 5'd1;
        end else if (counted_end) begin
            s1_keep_open <= 1'b0;
        end
    end

    assign s1_keep = good_start || (continue_counted && s1_keep_open);

    //----------------------------------------------------------------
    // Cycle 2: path-table entry, lookup register
    //----------------------------------------------------------------

    stage_t       d2_tag;
    logic [127:0] d2_data;
    logic [5:0]   d2_path;
    logic         d2_shared;
    logic [5:0]   d2_charge_hop;
    logic [3:0]   d2_words;
    logic [4:0]   d2_beats;
    packet_t      d3_packet;

    // Offer the entry of the good header in the cycle before when the HopID is the same
    assign lookup_same = s1_same && d2_tag.start;

    // Load the lookup register for every header that is looked up, so that the HEC result only
    // reaches the tag
    logic d2_clk;
    clock_gate u_d2_gate (
        .clk        (clk),
        .enable     (lookup_valid || (continue_counted && s1_keep_open) || rst),
        .test_enable(scan_en),
        .gated_clk  (d2_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            d2_tag <= '0;
        end else begin
            d2_tag.valid <= s1_keep;
            d2_tag.start <= good_start;
            d2_tag.last  <= counted_end;
        end
    end

    always_ff @(posedge d2_clk) begin
        d2_data <= s1_data;
        if (lookup_valid) begin
            d2_path       <= header_hop[5:0];
            d2_shared     <= s1_shared;
            d2_charge_hop <= s1_hop;
            d2_words      <= header_words;
            d2_beats      <= header_beats;
        end
    end

    // Drop a packet whose path is disabled or whose output port does not exist
    logic    d2_path_ok;
    logic    d2_drop_open;
    logic    d2_keep;
    logic    d2_drop_start;
    packet_t d2_packet;

    // Take a reused entry from the checks of the cycle before and from the lookup register's
    // successor, which holds that packet's fields by now
    logic d2_path_ok_q;
    assign d2_path_ok = entry_reused ? d2_path_ok_q : (lookup_entry[27] && lookup_entry[26:24] <= 3'd4);

    always_ff @(posedge clk) begin
        if (rst) begin
            d2_path_ok_q <= 1'b0;
        end else begin
            d2_path_ok_q <= d2_path_ok;
        end
    end
    assign d2_drop_start = d2_tag.valid && d2_tag.start && !d2_path_ok;
    assign d2_keep = d2_tag.valid && (d2_tag.start ? d2_path_ok : !d2_drop_open);

    always_ff @(posedge clk) begin
        if (rst) begin
            d2_drop_open <= 1'b0;
        end else if (d2_tag.valid && d2_tag.start) begin
            d2_drop_open <= !d2_path_ok && !d2_tag.last;
        end else if (d2_tag.valid && d2_tag.last) begin
            d2_drop_open <= 1'b0;
        end
    end

    // Return the credits of a packet dropped in cycle 2 at its last beat
    logic       d2_drop_return;
    logic [5:0] d2_drop_hop;
    logic       d2_drop_shared;
    logic [4:0] d2_drop_beats;

    always_ff @(posedge clk) begin
        if (rst) begin
            d2_drop_hop    <= '0;
            d2_drop_shared <= 1'b0;
            d2_drop_beats  <= '0;
        end else if (d2_drop_start) begin
            d2_drop_hop    <= d2_charge_hop;
            d2_drop_shared <= d2_shared;
            d2_drop_beats  <= d2_beats;
        end
    end

    assign d2_drop_return = d2_tag.valid && d2_tag.last && (d2_drop_start || (!d2_tag.start && d2_drop_open));

    assign d2_packet.path          = d2_path;
    assign d2_packet.charge_shared = d2_shared;
    assign d2_packet.charge_hop    = d2_charge_hop;
    assign d2_packet.words         = d2_words;
    assign d2_packet.out_port      = entry_reused ? d3_packet.out_port : lookup_entry[26:24];
    assign d2_packet.out_hop       = entry_reused ? d3_packet.out_hop : lookup_entry[23:18];
    assign d2_packet.rank          = entry_reused ? d3_packet.rank : lookup_entry[17:15];
    assign d2_packet.weight        = entry_reused ? d3_packet.weight : lookup_entry[14:7];

    // Carry a header HopID error into cycle 2
    // Every HopID error is counted from cycle 2, so that the drops of two packets in consecutive
    // cycles never fall into one pulse.
    logic d2_hop_error;

    always_ff @(posedge clk) begin
        if (rst) begin
            d2_hop_error <= 1'b0;
        end else begin
            d2_hop_error <= counted_start && !(hop_ok && charge_ok);
        end
    end

    // Count the events of cycles 1 and 2
    always_ff @(posedge clk) begin
        if (rst) begin
            stat_hec_error    <= 1'b0;
            stat_length_error <= 1'b0;
            stat_hopid_error  <= 1'b0;
            stat_packet_in    <= 1'b0;
        end else begin
            stat_hec_error    <= start_now && !hec_ok;
            stat_length_error <= (start_now && hec_ok && !length_ok) || stray_now || framing_error;
            stat_hopid_error  <= d2_hop_error || d2_drop_start;
            stat_packet_in    <= d2_tag.valid && d2_tag.start && d2_path_ok;
        end
    end

    // Delay a return that ends with its own beat by two cycles, and one that ends before a first
    // beat by one, so that every drop return gets a cycle of its own
    logic       natural_valid_q;
    logic       natural_shared_q;
    logic [5:0] natural_hop_q;
    logic [7:0] natural_beats_q;
    logic       drop_return_valid;
    logic       drop_return_shared;
    logic [5:0] drop_return_hop;
    logic [7:0] drop_return_words;
    logic       merged_valid;
    logic       merged_shared;
    logic [5:0] merged_hop;
    logic [7:0] merged_beats;

    always_ff @(posedge clk) begin
        if (rst) begin
            natural_valid_q  <= 1'b0;
            natural_shared_q <= 1'b0;
            natural_hop_q    <= '0;
            natural_beats_q  <= '0;
        end else begin
            natural_valid_q  <= natural_valid;
            natural_shared_q <= natural_shared;
            natural_hop_q    <= natural_hop;
            natural_beats_q  <= natural_beats;
        end
    end

    always_comb begin
        merged_valid  = 1'b0;
        merged_shared = natural_shared_q;
        merged_hop    = natural_hop_q;
        merged_beats  = natural_beats_q;
        if (natural_valid_q) begin
            merged_valid = 1'b1;
        end else if (dropped_end_before) begin
            merged_valid  = 1'b1;
            merged_shared = drop_shared;
            merged_hop    = drop_hop;
            merged_beats  = drop_beats;
        end else if (d2_drop_return) begin
            merged_valid  = 1'b1;
            merged_shared = d2_drop_start ? d2_shared : d2_drop_shared;
            merged_hop    = d2_drop_start ? d2_charge_hop : d2_drop_hop;
            merged_beats  = 8'(d2_drop_start ? d2_beats : d2_drop_beats);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            drop_return_valid  <= 1'b0;
            drop_return_shared <= 1'b0;
            drop_return_hop    <= '0;
            drop_return_words  <= '0;
        end else begin
            drop_return_valid  <= merged_valid && (merged_shared || 32'(merged_hop) < PATHS);
            drop_return_shared <= merged_shared;
            drop_return_hop    <= merged_hop;
            drop_return_words  <= 8'((9'(merged_beats) + 9'd1) >> 1);
        end
    end

    //----------------------------------------------------------------
    // Cycle 3: source check and cut-through decision
    //----------------------------------------------------------------

    stage_t       d3_tag;
    logic [127:0] d3_data;

    // Store cycles 3 and 5 of the delay line inverted
    // The kit's flops have a QN output only, so a stage that keeps the complement of the stage
    // before it is fed from that QN and leaves no inverter between the two.
    logic [127:0] d3_data_n;
    assign d3_data = ~d3_data_n;

    logic d3_clk;
    clock_gate u_d3_gate (
        .clk        (clk),
        .enable     (d2_keep || rst),
        .test_enable(scan_en),
        .gated_clk  (d3_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            d3_tag <= '0;
        end else begin
            d3_tag.valid <= d2_keep;
            d3_tag.start <= d2_tag.start;
            d3_tag.last  <= d2_tag.last;
        end
    end

    always_ff @(posedge d3_clk) begin
        d3_data_n <= ~d2_data;
        if (d2_tag.start) begin
            d3_packet <= d2_packet;
        end
    end

    tag_t         d4_tag;
    tag_t         d5_tag;
    tag_t         d6_tag;
    packet_t      d4_packet;
    packet_t      d5_packet;
    packet_t      d6_packet;
    logic [127:0] d4_data;
    logic [127:0] d5_data;
    logic [127:0] d6_data;
    logic [127:0] d5_data_n;
    logic [$bits(packet_t)-1:0] d5_packet_n;
    assign d5_data = ~d5_data_n;
    assign d5_packet = ~d5_packet_n;

    // queue interface
    logic         queue_busy;
    logic         candidate_valid;
    logic [5:0]   candidate_path;
    logic [2:0]   candidate_priority;
    logic [7:0]   candidate_weight;
    logic         stream_idle;
    logic         head_ready;
    // Only the queue's fields of a stored header are read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] head_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         stream_valid;
    logic         stream_first;
    logic         stream_last;
    logic [127:0] stream_data;
    logic         stream_accept;
    logic         fetch_start;
    logic         fetch_taken;
    logic         resume_start;
    logic [5:0]   resume_path;
    logic         resume_first;
    logic         stream_go;
    logic         stream_abort;
    logic         abort_mark;

    // source state
    logic [2:0]   cut_count;
    logic         buffer_wait;
    logic         resume_wait;
    logic         new_turn;
    logic         path_busy;
    logic         source_open;
    logic         new_wins;
    logic         tie;
    logic         cut_now;
    logic         compete_now;
    logic         cut_decided;
    logic         resume_any;
    logic [4:0]   resume_waiting;
    logic         fetch_now;
    logic         resume_now;

    assign path_busy = queue_busy
                    || (d4_tag.valid && d4_tag.start && !d4_tag.cut && d4_packet.path == d3_packet.path)
                    || (d5_tag.valid && d5_tag.start && !d5_tag.cut && d5_packet.path == d3_packet.path)
                    || (d6_tag.valid && d6_tag.start && !d6_tag.cut && d6_packet.path == d3_packet.path);

    // The source takes new packets while free or cutting through
    assign source_open = stream_idle && !buffer_wait && !resume_wait;
    assign tie = candidate_valid && d3_packet.rank == candidate_priority;
    assign new_wins = !candidate_valid || d3_packet.rank > candidate_priority || (tie && new_turn);
    assign compete_now = d3_tag.valid && d3_tag.start && !path_busy && source_open;
    assign cut_now = compete_now && new_wins;

    // Decide continuation beats as their packet was decided
    always_ff @(posedge clk) begin
        if (rst) begin
            cut_decided <= 1'b0;
        end else if (d3_tag.valid && d3_tag.start) begin
            cut_decided <= cut_now;
        end
    end

    // Fetch a buffered head or resume a stalled packet once the source is free
    assign fetch_now = stream_idle && cut_count == 3'd0 && !cut_now && candidate_valid && !resume_wait
                    && !(resume_any && !resume_wait);
    assign resume_now = stream_idle && cut_count == 3'd0 && resume_wait && |resume_waiting;
    assign fetch_start = fetch_now;
    assign resume_start = resume_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            new_turn    <= 1'b0;
            buffer_wait <= 1'b0;
        end else begin
            if (compete_now && tie) begin
                new_turn <= !new_wins;
            end
            if (fetch_taken || !candidate_valid) begin
                buffer_wait <= 1'b0;
            end else if (compete_now && !new_wins) begin
                buffer_wait <= 1'b1;
            end
        end
    end

    //----------------------------------------------------------------
    // Cycles 4 to 6: delay line
    //----------------------------------------------------------------

    tag_t d3_out;
    assign d3_out.valid = d3_tag.valid;
    assign d3_out.start = d3_tag.start;
    assign d3_out.last  = d3_tag.last;
    assign d3_out.cut   = d3_tag.start ? cut_now : cut_decided;

    logic d4_clk;
    logic d5_clk;
    logic d6_clk;

    clock_gate u_d4_gate (
        .clk        (clk),
        .enable     (d3_tag.valid || rst),
        .test_enable(scan_en),
        .gated_clk  (d4_clk)
    );

    clock_gate u_d5_gate (
        .clk        (clk),
        .enable     (d4_tag.valid || rst),
        .test_enable(scan_en),
        .gated_clk  (d5_clk)
    );

    clock_gate u_d6_gate (
        .clk        (clk),
        .enable     (d5_tag.valid || rst),
        .test_enable(scan_en),
        .gated_clk  (d6_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            d4_tag <= '0;
            d5_tag <= '0;
            d6_tag <= '0;
        end else begin
            d4_tag <= d3_out;
            d5_tag <= d4_tag;
            d6_tag <= d5_tag;
        end
    end

    always_ff @(posedge d4_clk) begin
        d4_data   <= d3_data;
        d4_packet <= d3_packet;
    end

    always_ff @(posedge d5_clk) begin
        d5_data_n   <= ~d4_data;
        d5_packet_n <= ~d4_packet;
    end

    // Keep the output port of the beat at the end of the delay line also as a one-hot code
    logic [4:0] port_onehot;

    always_ff @(posedge d6_clk) begin
        d6_data     <= d5_data;
        d6_packet   <= d5_packet;
        port_onehot <= 5'(1) << d5_packet.out_port;
    end

    // Count cut-through packets until their last beat leaves the delay line
    always_ff @(posedge clk) begin
        if (rst) begin
            cut_count <= '0;
        end else begin
            cut_count <= cut_count + 3'(cut_now) - 3'(d6_tag.valid && d6_tag.cut && d6_tag.last);
        end
    end

    //----------------------------------------------------------------
    // Cycle 6: source, stall diversion and buffer writes
    //----------------------------------------------------------------

    localparam logic [1:0] MODE_CUT    = 2'd0;
    localparam logic [1:0] MODE_BUFFER = 2'd1;
    localparam logic [1:0] MODE_DIVERT = 2'd2;

    logic [1:0]   current_mode;
    logic         d6_granted;
    logic         d6_present;
    logic [1:0]   d6_mode;
    logic         d6_divert_start;
    logic         cut_done;
    logic [2:0]   d6_port;

    assign d6_port = d6_packet.out_port;
    assign d6_granted = |(grant_ct & port_onehot);

    always_comb begin
        d6_mode = current_mode;
        if (d6_tag.start) begin
            d6_mode = (d6_tag.cut && d6_granted) ? MODE_CUT : MODE_BUFFER;
        end
    end

    // A cut-through beat that the egress does not accept is diverted with the rest of its packet
    assign d6_present = d6_tag.valid && d6_mode == MODE_CUT;
    assign d6_divert_start = d6_present && !(|(accept & port_onehot));
    assign cut_done = d6_present && !d6_divert_start && d6_tag.last;

    always_ff @(posedge clk) begin
        if (rst) begin
            current_mode <= MODE_BUFFER;
        end else if (d6_tag.valid) begin
            current_mode <= d6_divert_start ? MODE_DIVERT : d6_mode;
        end
    end

    // Every valid beat in the delay line carries its own packet's descriptor, because the
    // descriptor moves with the beats from the lookup register onward
    packet_t d6_current;
    assign d6_current = d6_packet;

    // Write beats that are not sent, with the queue's fields in the header of a first beat
    logic         write_valid;
    logic         write_start;
    logic         write_remainder;
    logic [127:0] write_data;

    assign write_valid = d6_tag.valid && !(d6_present && !d6_divert_start);
    assign write_start = (d6_tag.start && !(d6_present && !d6_divert_start)) || d6_divert_start;
    assign write_remainder = d6_divert_start;
    assign write_data = d6_tag.start
                      ? {d6_data[127:28], d6_current.charge_shared, d6_current.charge_hop, d6_current.out_port,
                         1'b0, d6_data[16:8], 2'b00, d6_current.out_hop}
                      : d6_data;

    //----------------------------------------------------------------
    // Stall records, one per egress
    //----------------------------------------------------------------

    logic [4:0]   stall_valid;
    logic [4:0]   stall_complete;
    logic [4:0]   stall_first;
    logic [5:0]   stall_path [5];
    logic         stall_shared [5];
    logic [5:0]   stall_hop [5];
    logic [3:0]   stall_words [5];
    logic [4:0]   resume_ready;
    logic [2:0]   resume_port;
    logic [2:0]   stream_port;
    logic         stream_resume;
    logic         stream_done;

    for (genvar e = 0; e < 5; e++) begin : g_stall
        logic stall_first_q;
        logic [5:0] stall_path_q;
        logic stall_shared_q;
        logic [5:0] stall_hop_q;
        logic [3:0] stall_words_q;
        assign stall_first[e] = stall_first_q;
        assign stall_path[e] = stall_path_q;
        assign stall_shared[e] = stall_shared_q;
        assign stall_hop[e] = stall_hop_q;
        assign stall_words[e] = stall_words_q;

        logic stall_clk;
        logic stall_load;

        assign stall_load = d6_divert_start && d6_port == 3'(e);
        assign resume_waiting[e] = stall_valid[e] && stall_complete[e] && !(stream_resume && !stream_idle && stream_port == 3'(e));
        assign resume_ready[e] = resume_waiting[e] && accept[e];

        clock_gate u_stall_gate (
            .clk        (clk),
            .enable     (stall_load || rst),
            .test_enable(scan_en),
            .gated_clk  (stall_clk)
        );

        always_ff @(posedge stall_clk) begin
            if (rst) begin
                stall_first_q  <= 1'b0;
                stall_path_q   <= '0;
                stall_shared_q <= 1'b0;
                stall_hop_q    <= '0;
                stall_words_q  <= '0;
            end else begin
                stall_first_q  <= d6_tag.start;
                stall_path_q   <= d6_current.path;
                stall_shared_q <= d6_current.charge_shared;
                stall_hop_q    <= d6_current.charge_hop;
                stall_words_q  <= d6_current.words;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                stall_valid[e]    <= 1'b0;
                stall_complete[e] <= 1'b0;
            end else if (stall_load) begin
                stall_valid[e]    <= 1'b1;
                stall_complete[e] <= d6_tag.last;
            end else begin
                if (write_valid && !d6_tag.start && d6_tag.last && current_mode == MODE_DIVERT && d6_port == 3'(e)) begin
                    stall_complete[e] <= 1'b1;
                end
                if (stream_done && stream_resume && stream_port == 3'(e)) begin
                    stall_valid[e]    <= 1'b0;
                    stall_complete[e] <= 1'b0;
                end
            end
        end
    end

    assign resume_any = |resume_ready;

    always_comb begin
        resume_port = '0;
        for (int e = 4; e >= 0; e--) begin
            if (resume_waiting[e]) begin
                resume_port = 3'(e);
            end
        end
    end

    assign resume_path = stall_path[resume_port];
    assign resume_first = stall_first[resume_port];

    //----------------------------------------------------------------
    // Buffered requests and the read stream
    //----------------------------------------------------------------

    logic         request_send;
    logic         request_wait;
    logic         cancel_sent;
    logic [2:0]   request_port;
    logic [5:0]   request_path;
    logic [5:0]   request_hop;
    logic [3:0]   request_need;
    logic [2:0]   request_priority;
    logic [7:0]   request_weight;
    logic [7:0]   request_hec;
    logic         request_shared;
    logic [5:0]   request_charge_hop;
    logic [4:0]   request_onehot;
    logic         cancel_now;
    logic [8:0]   head_length;
    logic [4:0]   head_beats;

    assign head_length = head_data[16:8];
    assign head_beats = 5'((10'(head_length) + 10'd19) >> 4);
    assign request_onehot = 5'(1) << request_port;
    assign stream_go = request_wait && |(grant_buf & request_onehot);
    assign stream_abort = request_wait && |(withdraw_buf & request_onehot);
    assign abort_mark = !cancel_sent;
    assign cancel_now = request_wait && resume_wait && !cancel_sent && !stream_go && !stream_abort;

    // Latch the fetched head's fields, send the request once and wait for its answer
    logic request_clk;
    logic request_load;
    assign request_load = head_ready && !request_send && !request_wait;

    clock_gate u_request_gate (
        .clk        (clk),
        .enable     (request_load || fetch_taken || rst),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (rst) begin
            request_port       <= '0;
            request_path       <= '0;
            request_hop        <= '0;
            request_need       <= '0;
            request_priority   <= '0;
            request_weight     <= '0;
            request_hec        <= '0;
            request_shared     <= 1'b0;
            request_charge_hop <= '0;
        end else if (fetch_taken) begin
            request_path     <= candidate_path;
            request_priority <= candidate_priority;
            request_weight   <= candidate_weight;
        end else begin
            request_port       <= head_data[20:18];
            request_hop        <= head_data[5:0];
            request_need       <= 4'((6'(head_beats) + 6'd1) >> 1);
            request_hec        <= header_crc({head_data[31:28], 5'd0, head_data[5:0], head_data[16:8]});
            request_shared     <= head_data[27];
            request_charge_hop <= head_data[26:21];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            request_send <= 1'b0;
            request_wait <= 1'b0;
            cancel_sent  <= 1'b0;
        end else begin
            request_send <= request_load;
            if (request_send) begin
                request_wait <= 1'b1;
                cancel_sent  <= 1'b0;
            end else if (stream_go || stream_abort) begin
                request_wait <= 1'b0;
            end
            if (cancel_now) begin
                cancel_sent <= 1'b1;
            end
        end
    end

    // Remember where the stream goes
    always_ff @(posedge clk) begin
        if (rst) begin
            stream_port   <= '0;
            stream_resume <= 1'b0;
            resume_wait   <= 1'b0;
        end else begin
            if (resume_now) begin
                stream_port   <= resume_port;
                stream_resume <= 1'b1;
            end else if (fetch_taken) begin
                stream_resume <= 1'b0;
            end else if (request_send) begin
                stream_port <= request_port;
            end
            if (resume_now || !(|resume_waiting)) begin
                resume_wait <= 1'b0;
            end else if (resume_any) begin
                resume_wait <= 1'b1;
            end
        end
    end

    assign stream_accept = |(accept & (5'(1) << stream_port));
    assign stream_done = stream_valid && stream_last && stream_accept;

    // Drive the crossbar source
    // No cut-through beat reaches the source while the stream is busy, and the stream presents
    // nothing while it is idle, so the two sources are merged by OR and selected by the stream state.
    assign src_valid = ({5{d6_present}} & port_onehot) | ({5{stream_valid}} & (5'(1) << stream_port));
    assign src_first = stream_idle ? d6_tag.start : stream_first;
    assign src_last  = stream_idle ? d6_tag.last : stream_last;
    assign src_data  = stream_idle ? d6_data : stream_data;

    // Drive the request bus
    always_comb begin
        req_ct       = '0;
        req_buf      = '0;
        req_cancel   = '0;
        req_path     = d3_packet.path;
        req_out_hop  = d3_packet.out_hop;
        req_need     = d3_packet.words;
        req_priority = d3_packet.rank;
        req_weight   = d3_packet.weight;
        req_hec      = header_crc({d3_data[31:28], 5'd0, d3_packet.out_hop, d3_data[16:8]});
        if (cut_now) begin
            req_ct = 5'(1) << d3_packet.out_port;
        end else if (request_send) begin
            req_buf      = request_onehot;
            req_path     = request_path;
            req_out_hop  = request_hop;
            req_need     = request_need;
            req_priority = request_priority;
            req_weight   = request_weight;
            req_hec      = request_hec;
        end else if (cancel_now) begin
            req_cancel = request_onehot;
        end
    end

    packet_queue #(
        .PATHS(PATHS)
    ) u_queue (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .write_valid       (write_valid),
        .write_start       (write_start),
        .write_last        (d6_tag.last),
        .write_remainder   (write_remainder),
        .write_path        (d6_current.path),
        .write_data        (write_data),
        .write_priority    (d6_current.rank),
        .write_weight      (d6_current.weight),
        .check_path        (d3_packet.path),
        .check_busy        (queue_busy),
        .candidate_valid   (candidate_valid),
        .candidate_path    (candidate_path),
        .candidate_priority(candidate_priority),
        .candidate_weight  (candidate_weight),
        .fetch_start       (fetch_start),
        .fetch_taken       (fetch_taken),
        .resume_start      (resume_start),
        .resume_path       (resume_path),
        .resume_first      (resume_first),
        .stream_go         (stream_go),
        .stream_abort      (stream_abort),
        .abort_mark        (abort_mark),
        .abort_port        (request_port),
        .credit_arrived    (credit_arrived),
        .credit_arrived_last(credit_arrived_last),
        .stream_accept     (stream_accept),
        .stream_idle       (stream_idle),
        .head_ready        (head_ready),
        .head_data         (head_data),
        .stream_valid      (stream_valid),
        .stream_first      (stream_first),
        .stream_last       (stream_last),
        .stream_data       (stream_data)
    );

    //----------------------------------------------------------------
    // Credits owed to the partner
    //----------------------------------------------------------------

    // Return of the packet that leaves the source
    logic       leave_valid;
    logic       leave_shared;
    logic [5:0] leave_hop;
    logic [3:0] leave_words;

    always_comb begin
        leave_valid  = 1'b0;
        leave_shared = d6_current.charge_shared;
        leave_hop    = d6_current.charge_hop;
        leave_words  = d6_current.words;
        if (cut_done) begin
            leave_valid = 1'b1;
        end else if (stream_done) begin
            leave_valid  = 1'b1;
            leave_shared = stream_resume ? stall_shared[stream_port] : request_shared;
            leave_hop    = stream_resume ? stall_hop[stream_port] : request_charge_hop;
            leave_words  = stream_resume ? stall_words[stream_port] : request_need;
        end
    end

    logic [6:0] allocation [PATHS];
    logic [6:0] held [PATHS];
    logic [6:0] pool_held;
    logic [PATHS:0] owed_nonzero;
    logic [PATHS:0] owed_nonzero_q;

    // Keep each allocation as its complement, which the flops' QN output turns back for free
    for (genvar p = 0; p < PATHS; p++) begin : g_owed
        logic [6:0] allocation_n;
        assign allocation[p] = ~allocation_n;

        logic allocation_clk;

        clock_gate u_allocation_gate (
            .clk        (clk),
            .enable     ((enable_change_valid && enable_change_on && enable_change_index == 6'(p)) || rst),
            .test_enable(scan_en),
            .gated_clk  (allocation_clk)
        );

        always_ff @(posedge allocation_clk) begin
            if (rst) begin
                allocation_n <= '1;
            end else begin
                allocation_n <= ~enable_change_allocation;
            end
        end

        assign owed_nonzero[p] = path_enable[p] && allocation[p] > held[p];
    end

    assign owed_nonzero[PATHS] = pool > pool_held;

    // Choose the next owed count round robin from registered flags
    logic       pick_valid;
    logic [6:0] pick_index;
    logic       select_valid;
    logic [6:0] select_index;
    logic [6:0] drain_pointer;

    always_comb begin
        logic found_after;
        logic found_any;
        logic [6:0] first_after;
        logic [6:0] first_any;
        found_after = 1'b0;
        found_any   = 1'b0;
        first_after = '0;
        first_any   = '0;
        for (int p = PATHS; p >= 0; p--) begin
            if (owed_nonzero_q[p]) begin
                found_any = 1'b1;
                first_any = 7'(p);
                if (7'(p) > drain_pointer) begin
                    found_after = 1'b1;
                    first_after = 7'(p);
                end
            end
        end
        pick_valid = found_any;
        pick_index = found_after ? first_after : first_any;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            owed_nonzero_q <= '0;
            select_valid   <= 1'b0;
            select_index   <= '0;
            drain_pointer  <= '0;
        end else begin
            owed_nonzero_q <= owed_nonzero;
            select_valid   <= pick_valid;
            select_index   <= pick_index;
            if (pick_valid) begin
                drain_pointer <= pick_index;
            end
        end
    end

    // Grant up to 15 words of the selected count when no drop return takes the port
    // The held counts take a grant one cycle after it is sent, so a grant still in the
    // credit_tx register is deducted here.
    logic       select_pool;
    logic [6:0] select_allocation;
    logic [6:0] select_held;
    logic       select_pending;
    logic [7:0] select_owed;
    logic [3:0] drain_count;
    logic       drain_valid;

    assign select_pool = select_index == 7'(PATHS);
    assign select_allocation = select_pool ? pool : allocation[select_index[5:0]];
    assign select_held = select_pool ? pool_held : held[select_index[5:0]];
    assign select_pending = credit_tx_valid && (credit_tx_shared ? select_pool
                                                                 : !select_pool && credit_tx_hopid == select_index[5:0]);
    assign select_owed = {1'b0, select_allocation} - {1'b0, select_held}
                       - (select_pending ? {4'd0, credit_tx_count} : 8'd0);
    assign drain_count = (select_owed[7] || !(select_pool || path_enable[select_index[5:0]])) ? 4'd0
                       : (select_owed > 8'd15) ? 4'd15 : select_owed[3:0];
    assign drain_valid = select_valid && !drop_return_valid && drain_count != 4'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_tx_valid  <= 1'b0;
            credit_tx_shared <= 1'b0;
            credit_tx_hopid  <= '0;
            credit_tx_count  <= '0;
        end else begin
            credit_tx_valid  <= drain_valid;
            credit_tx_shared <= drain_valid && select_pool;
            credit_tx_hopid  <= (drain_valid && !select_pool) ? select_index[5:0] : 6'd0;
            credit_tx_count  <= drain_valid ? drain_count : 4'd0;
        end
    end

    // Register the returns and the grant of this cycle, and apply them to the held counts next cycle
    logic       first_path;
    logic       second_path;
    logic [5:0] second_index;
    logic [7:0] second_delta;
    logic [7:0] pool_return;
    logic       first_path_q;
    logic [5:0] first_index_q;
    logic [3:0] first_words_q;
    logic       second_path_q;
    logic [5:0] second_index_q;
    logic [7:0] second_delta_q;
    logic       pool_change_q;
    logic [7:0] pool_return_q;
    logic [3:0] pool_grant_q;

    assign first_path = leave_valid && !leave_shared && 32'(leave_hop) < PATHS;
    assign second_path = drop_return_valid ? !drop_return_shared : (drain_valid && !select_pool);
    assign second_index = drop_return_valid ? drop_return_hop : select_index[5:0];
    assign second_delta = drop_return_valid ? -drop_return_words : 8'(drain_count);
    assign pool_return = ((drop_return_valid && drop_return_shared) ? drop_return_words : 8'd0)
                       + ((leave_valid && leave_shared) ? 8'(leave_words) : 8'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            first_path_q   <= 1'b0;
            first_index_q  <= '0;
            first_words_q  <= '0;
            second_path_q  <= 1'b0;
            second_index_q <= '0;
            second_delta_q <= '0;
            pool_change_q  <= 1'b0;
            pool_return_q  <= '0;
            pool_grant_q   <= '0;
        end else begin
            first_path_q   <= first_path;
            first_index_q  <= leave_hop;
            first_words_q  <= leave_words;
            second_path_q  <= second_path;
            second_index_q <= second_index;
            second_delta_q <= second_delta;
            pool_change_q  <= (leave_valid && leave_shared) || (drop_return_valid && drop_return_shared)
                           || (!drop_return_valid && drain_valid && select_pool);
            pool_return_q  <= pool_return;
            pool_grant_q   <= (!drop_return_valid && drain_valid && select_pool) ? drain_count : 4'd0;
        end
    end

    // Apply a return on the first port and a drop return or a grant on the second
    logic [7:0] first_value;
    logic [7:0] second_value;
    logic [7:0] pool_value;

    assign first_value = {1'b0, held[first_index_q]} - 8'(first_words_q)
                       + ((second_path_q && second_index_q == first_index_q) ? second_delta_q : 8'd0);
    assign second_value = {1'b0, held[second_index_q]} + second_delta_q;
    assign pool_value = {1'b0, pool_held} + 8'(pool_grant_q) - pool_return_q;

    for (genvar p = 0; p < PATHS; p++) begin : g_held
        logic [6:0] held_q;
        assign held[p] = held_q;

        logic held_clk;
        logic first_here;
        logic second_here;

        assign first_here = first_path_q && first_index_q == 6'(p);
        assign second_here = second_path_q && second_index_q == 6'(p);

        clock_gate u_held_gate (
            .clk        (clk),
            .enable     (first_here || second_here || rst),
            .test_enable(scan_en),
            .gated_clk  (held_clk)
        );

        // Clamp at zero so that a partner's excess return cannot wrap the count
        always_ff @(posedge held_clk) begin
            if (rst) begin
                held_q <= '0;
            end else if (first_here) begin
                held_q <= first_value[7] ? 7'd0 : first_value[6:0];
            end else begin
                held_q <= second_value[7] ? 7'd0 : second_value[6:0];
            end
        end
    end

    logic pool_clk;
    clock_gate u_pool_gate (
        .clk        (clk),
        .enable     (pool_change_q || rst),
        .test_enable(scan_en),
        .gated_clk  (pool_clk)
    );

    always_ff @(posedge pool_clk) begin
        if (rst) begin
            pool_held <= '0;
        end else begin
            pool_held <= pool_value[7] ? 7'd0 : pool_value[6:0];
        end
    end

endmodule
