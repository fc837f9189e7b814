// Port egress

module port_egress #(
    parameter int PATHS = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // requests, one bus per ingress
    input  logic [4:0]       req_ct,
    input  logic [4:0]       req_buf,
    input  logic [4:0]       req_cancel,
    input  logic [4:0][5:0]  req_path,
    input  logic [4:0][5:0]  req_out_hop,
    input  logic [4:0][3:0]  req_need,
    input  logic [4:0][2:0]  req_priority,
    input  logic [4:0][7:0]  req_weight,
    input  logic [4:0][7:0]  req_hec,

    // answers to the ingresses
    output logic [4:0]       grant_ct,
    output logic [4:0]       grant_buf,
    output logic [4:0]       withdraw_buf,
    output logic             accept,
    output logic             credit_arrived,

    // crossbar
    output logic             lock_active,
    output logic [4:0]       lock_select,
    input  logic             xbar_valid,
    input  logic             xbar_first,
    input  logic             xbar_last,
    input  logic [127:0]     xbar_data,

    // tx pins
    output logic             tx_valid,
    output logic             tx_first,
    output logic             tx_last,
    output logic [127:0]     tx_data,
    output logic             tx_charge_shared,
    output logic [5:0]       tx_charge_hopid,
    input  logic             tx_ready,

    // credit grants from the partner
    input  logic             credit_rx_valid,
    input  logic             credit_rx_shared,
    input  logic [5:0]       credit_rx_hopid,
    input  logic [3:0]       credit_rx_count,

    // statistics
    output logic             stat_credit_error,
    output logic             stat_packet_out
);

    // credit counters
    logic [7:0]       counter [PATHS];
    logic [4:0]       counter_sat [PATHS];
    logic [7:0]       shared_counter;

    // charge of the grant made last cycle
    logic             charge_valid;
    logic             charge_shared;
    logic [5:0]       charge_hop;
    logic [3:0]       charge_need;

    // registered partner grant
    logic             credit_valid_q;
    logic             credit_shared_q;
    logic [5:0]       credit_hop_q;
    logic [3:0]       credit_count_q;

    // request stages
    logic [4:0]       a_valid;
    logic [4:0]       cancel_q;
    logic [4:0]       a_buf;
    logic [5:0]       a_path [5];
    logic [5:0]       a_hop [5];
    logic [3:0]       a_need [5];
    logic [2:0]       a_priority [5];
    logic [7:0]       a_weight [5];
    logic [7:0]       a_hec [5];
    logic [4:0]       b_valid;
    logic [4:0]       b_buf;
    logic [5:0]       b_path [5];
    logic [5:0]       b_hop [5];
    logic [3:0]       b_need [5];
    logic [2:0]       b_priority [5];
    logic [7:0]       b_weight [5];
    logic [7:0]       b_hec [5];

    // refusal window per ingress
    logic [1:0]       window_count [5];
    logic [5:0]       window_path [5];

    // arbitration
    logic [4:0]       covered;
    logic [4:0]       use_shared;
    logic [4:0]       eligible;
    logic             free_now;
    logic             grant_any;
    logic [2:0]       winner;
    logic [2:0]       turn_ingress;
    logic [7:0]       turn_count;
    logic             lock_shared;
    logic [5:0]       lock_hop;
    logic [7:0]       lock_hec;

    // tx and skid
    logic             skid_valid;
    logic             beat_in;
    logic             tx_free;
    logic [127:0]     beat_data;
    logic             beat_charge_shared;
    logic [5:0]       beat_charge_hop;
    logic             skid_first;
    logic             skid_last;
    logic [127:0]     skid_data;
    logic             skid_charge_shared;
    logic [5:0]       skid_charge_hop;

    // Saturate counters for the credit check
    for (genvar h = 0; h < PATHS; h++) begin : g_sat
        assign counter_sat[h] = (counter[h][7:5] != 3'd0) ? 5'd31 : counter[h][4:0];
    end

    // Shared credits that the counter holds next cycle, and the charge of last cycle's grant
    logic [5:0] shared_base;
    logic [3:0] shared_charge;
    assign shared_base = 6'((shared_counter[7:5] != 3'd0) ? 5'd31 : shared_counter[4:0])
                       + ((credit_valid_q && credit_shared_q) ? {2'd0, credit_count_q} : 6'd0);
    assign shared_charge = (charge_valid && charge_shared) ? charge_need : 4'd0;

    // Arbitration results that the credit check needs in the same cycle
    logic [4:0] winner_onehot;

    // Capture requests
    for (genvar i = 0; i < 5; i++) begin : g_request
        logic [5:0] a_path_q;
        logic [5:0] a_hop_q;
        logic [3:0] a_need_q;
        logic [2:0] a_priority_q;
        logic [7:0] a_weight_q;
        logic [7:0] a_hec_q;
        logic [5:0] b_path_q;
        logic [5:0] b_hop_q;
        logic [3:0] b_need_q;
        logic [2:0] b_priority_q;
        logic [7:0] b_weight_q;
        logic [7:0] b_hec_q;
        logic       covered_q;
        logic       use_shared_q;
        assign a_path[i] = a_path_q;
        assign a_hop[i] = a_hop_q;
        assign a_need[i] = a_need_q;
        assign a_priority[i] = a_priority_q;
        assign a_weight[i] = a_weight_q;
        assign a_hec[i] = a_hec_q;
        assign b_path[i] = b_path_q;
        assign b_hop[i] = b_hop_q;
        assign b_need[i] = b_need_q;
        assign b_priority[i] = b_priority_q;
        assign b_weight[i] = b_weight_q;
        assign b_hec[i] = b_hec_q;
        assign covered[i] = covered_q;
        assign use_shared[i] = use_shared_q;

        logic a_clk;
        logic b_clk;
        logic a_load;
        logic b_load;
        logic       in_window;
        logic       granted_here;

        assign a_load = req_ct[i] || req_buf[i];

        clock_gate u_a_gate (
            .clk        (clk),
            .enable     (a_load || rst),
            .test_enable(scan_en),
            .gated_clk  (a_clk)
        );

        always_ff @(posedge a_clk) begin
            if (rst) begin
                a_buf[i]      <= 1'b0;
                a_path_q     <= '0;
                a_hop_q      <= '0;
                a_need_q     <= '0;
                a_priority_q <= '0;
                a_weight_q   <= '0;
                a_hec_q      <= '0;
            end else begin
                a_buf[i]      <= req_buf[i];
                a_path_q     <= req_path[i];
                a_hop_q      <= req_out_hop[i];
                a_need_q     <= req_need[i];
                a_priority_q <= req_priority[i];
                a_weight_q   <= req_weight[i];
                a_hec_q      <= req_hec[i];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                a_valid[i]  <= 1'b0;
                cancel_q[i] <= 1'b0;
            end else begin
                a_valid[i]  <= a_load;
                cancel_q[i] <= req_cancel[i];
            end
        end

        // Check the new request, or recheck a waiting buffered one, for the next cycle
        // Each request in the arbitration stage may be granted in this cycle, so the check is done
        // once for each of them, and the winner's result is registered.
        logic [5:0]      check_hop;
        logic [3:0]      check_need;
        logic [4:0]      check_counter;
        logic [3:0]      dedicated_charge;
        logic [5:0]      dedicated_need;
        logic [5:0]      shared_need;
        logic            dedicated_alone;
        logic            shared_alone;
        logic [4:0]      dedicated_if;
        logic [4:0]      shared_if;
        logic            dedicated_next;
        logic            shared_next;

        // Add the charges to the need rather than subtract them from the counter, so that the
        // counter multiplexer meets only the final comparison
        assign check_hop = a_valid[i] ? a_hop[i] : b_hop[i];
        assign check_need = a_valid[i] ? a_need[i] : b_need[i];
        assign dedicated_charge = (charge_valid && !charge_shared && charge_hop == check_hop) ? charge_need : 4'd0;
        assign dedicated_need = {2'd0, check_need} + {2'd0, dedicated_charge};
        assign shared_need = {2'd0, check_need} + {2'd0, shared_charge};
        assign check_counter = counter_sat[check_hop];
        assign dedicated_alone = {1'b0, check_counter} >= dedicated_need;
        assign shared_alone = shared_base >= shared_need;

        for (genvar w = 0; w < 5; w++) begin : g_winner
            logic [5:0] dedicated_both;
            logic [5:0] shared_both;
            assign dedicated_both = dedicated_need + {2'd0, b_need[w]};
            assign shared_both = shared_need + {2'd0, b_need[w]};
            assign dedicated_if[w] = (!use_shared[w] && b_hop[w] == check_hop)
                                   ? {1'b0, check_counter} >= dedicated_both
                                   : dedicated_alone;
            assign shared_if[w] = use_shared[w] ? shared_base >= shared_both : shared_alone;
        end

        assign dedicated_next = grant_any ? |(winner_onehot & dedicated_if) : dedicated_alone;
        assign shared_next = grant_any ? |(winner_onehot & shared_if) : shared_alone;

        assign b_load = a_valid[i] || (b_valid[i] && b_buf[i]);

        clock_gate u_b_gate (
            .clk        (clk),
            .enable     (b_load || rst),
            .test_enable(scan_en),
            .gated_clk  (b_clk)
        );

        always_ff @(posedge b_clk) begin
            if (rst) begin
                b_buf[i]       <= 1'b0;
                b_path_q      <= '0;
                b_hop_q       <= '0;
                b_need_q      <= '0;
                b_priority_q  <= '0;
                b_weight_q    <= '0;
                b_hec_q       <= '0;
                covered_q     <= 1'b0;
                use_shared_q  <= 1'b0;
            end else begin
                covered_q     <= dedicated_next || shared_next;
                use_shared_q  <= !dedicated_next;
                if (a_valid[i]) begin
                    b_buf[i]      <= a_buf[i];
                    b_path_q     <= a_path[i];
                    b_hop_q      <= a_hop[i];
                    b_need_q     <= a_need[i];
                    b_priority_q <= a_priority[i];
                    b_weight_q   <= a_weight[i];
                    b_hec_q      <= a_hec[i];
                end
            end
        end

        assign eligible[i] = b_valid[i] && covered[i] && !(!b_buf[i] && in_window) && !cancel_q[i];
        assign granted_here = grant_any && winner_onehot[i];

        // Register whether the next request falls in its path's refusal window
        logic [5:0] path_next;
        logic       refused_now;
        logic       same_as_refused;
        logic       same_as_window;
        assign path_next = a_valid[i] ? a_path[i] : b_path[i];
        assign refused_now = b_valid[i] && !b_buf[i] && !granted_here;
        assign same_as_refused = b_path[i] == path_next;
        assign same_as_window = window_count[i] > 2'd1 && window_path[i] == path_next;

        always_ff @(posedge clk) begin
            if (rst) begin
                in_window <= 1'b0;
            end else begin
                in_window <= refused_now ? same_as_refused : same_as_window;
            end
        end

        // Answer requests: a cut-through request lives one cycle, a buffered one until granted or withdrawn
        always_ff @(posedge clk) begin
            if (rst) begin
                b_valid[i]      <= 1'b0;
                grant_ct[i]     <= 1'b0;
                grant_buf[i]    <= 1'b0;
                withdraw_buf[i] <= 1'b0;
                window_count[i] <= '0;
                window_path[i]  <= '0;
            end else begin
                grant_ct[i]     <= granted_here && !b_buf[i];
                grant_buf[i]    <= granted_here && b_buf[i];
                withdraw_buf[i] <= b_valid[i] && b_buf[i] && (!covered[i] || cancel_q[i]);
                if (a_valid[i]) begin
                    b_valid[i] <= 1'b1;
                end else if (granted_here || !b_buf[i] || !covered[i] || cancel_q[i]) begin
                    b_valid[i] <= 1'b0;
                end
                if (b_valid[i] && !b_buf[i] && !granted_here) begin
                    window_count[i] <= 2'd3;
                    window_path[i]  <= b_path[i];
                end else if (window_count[i] != 2'd0) begin
                    window_count[i] <= window_count[i] - 2'd1;
                end
            end
        end
    end

    // Free when idle or when the last beat enters this cycle
    assign free_now = !lock_active || (xbar_valid && xbar_last && accept);

    // Register which request outranks which, for the requests of the next cycle
    logic [2:0] priority_next [5];
    logic [4:0] outranked_by [5];

    for (genvar i = 0; i < 5; i++) begin : g_rank
        assign priority_next[i] = a_valid[i] ? a_priority[i] : b_priority[i];
        for (genvar j = 0; j < 5; j++) begin : g_pair
            always_ff @(posedge clk) begin
                if (rst) begin
                    outranked_by[i][j] <= 1'b0;
                end else begin
                    outranked_by[i][j] <= priority_next[j] > priority_next[i];
                end
            end
        end
    end

    // Keep the eligible requests that no eligible request outranks
    logic [4:0] top_mask;

    for (genvar i = 0; i < 5; i++) begin : g_top
        assign top_mask[i] = eligible[i] && !(|(eligible & outranked_by[i]));
    end

    // Take the ingresses round robin, up to weight packets a turn
    logic [4:0] turn_onehot;
    logic [4:0] under_weight;
    logic [4:0] after_turn;
    logic [4:0] after_mask;
    logic [4:0] after_first;
    logic [4:0] wrap_first;
    logic       turn_stays;

    assign turn_onehot = 5'(1) << turn_ingress;
    assign after_turn = 5'(5'h1e << turn_ingress);
    assign after_mask = top_mask & after_turn;
    assign after_first = after_mask & ~(after_mask - 5'd1);
    assign wrap_first = top_mask & ~(top_mask - 5'd1);

    for (genvar i = 0; i < 5; i++) begin : g_weight
        assign under_weight[i] = turn_count < b_weight[i];
    end

    assign turn_stays = |(top_mask & turn_onehot & under_weight);
    assign winner_onehot = turn_stays ? turn_onehot : ((after_mask != 5'd0) ? after_first : wrap_first);
    assign grant_any = free_now && (top_mask != 5'd0);

    always_comb begin
        winner = '0;
        for (int i = 0; i < 5; i++) begin
            winner = winner | ({3{winner_onehot[i]}} & 3'(i));
        end
    end

    // Select the winner's fields
    logic [5:0] winner_hop;
    logic [3:0] winner_need;
    logic [7:0] winner_hec;
    logic       winner_shared;

    always_comb begin
        winner_hop    = '0;
        winner_need   = '0;
        winner_hec    = '0;
        winner_shared = 1'b0;
        for (int i = 0; i < 5; i++) begin
            winner_hop    = winner_hop | ({6{winner_onehot[i]}} & b_hop[i]);
            winner_need   = winner_need | ({4{winner_onehot[i]}} & b_need[i]);
            winner_hec    = winner_hec | ({8{winner_onehot[i]}} & b_hec[i]);
            winner_shared = winner_shared || (winner_onehot[i] && use_shared[i]);
        end
    end

    // Lock to the winner and record its charge
    always_ff @(posedge clk) begin
        if (rst) begin
            lock_active     <= 1'b0;
            lock_select     <= '0;
            lock_hop        <= '0;
            lock_hec        <= '0;
            lock_shared     <= 1'b0;
            charge_valid    <= 1'b0;
            charge_need     <= '0;
            turn_ingress    <= '0;
            turn_count      <= '0;
        end else begin
            charge_valid    <= grant_any;
            if (grant_any) begin
                lock_active   <= 1'b1;
                lock_select   <= winner_onehot;
                lock_hop      <= winner_hop;
                lock_hec      <= winner_hec;
                lock_shared   <= winner_shared;
                charge_need   <= winner_need;
                if (|(winner_onehot & turn_onehot)) begin
                    if (turn_count != 8'hff) begin
                        turn_count <= turn_count + 8'd1;
                    end
                end else begin
                    turn_ingress <= winner;
                    turn_count   <= 8'd1;
                end
            end else if (free_now) begin
                lock_active <= 1'b0;
            end
        end
    end

    // Charge the last grant from the lock
    // The lock takes the winner's hop and pool on every grant, so it already holds the charge's.
    assign charge_shared   = lock_shared;
    assign charge_hop      = lock_hop;
    assign stat_packet_out = charge_valid;

    // Register partner grants before they are applied
    always_ff @(posedge clk) begin
        if (rst) begin
            credit_valid_q  <= 1'b0;
            credit_shared_q <= 1'b0;
            credit_hop_q    <= '0;
            credit_count_q  <= '0;
        end else begin
            credit_valid_q  <= credit_rx_valid;
            credit_shared_q <= credit_rx_shared;
            credit_hop_q    <= credit_rx_hopid;
            credit_count_q  <= credit_rx_count;
        end
    end

    // Combine the charge and the partner grant of this cycle
    // When both name one counter, the grant's sum already holds the charge, so each counter takes
    // one of two sums. Both grant sums are formed before the counter match is known.
    logic       charge_dedicated;
    logic       credit_dedicated;
    logic       same_counter;
    logic [4:0] credit_delta;
    logic [7:0] credit_base;
    logic [8:0] credit_raw;
    logic [8:0] credit_charged;
    logic [7:0] charge_result;
    logic [7:0] credit_result;
    logic [8:0] shared_charged;
    logic [8:0] shared_value;
    logic       credit_overflow;
    logic       credit_apply;

    assign charge_dedicated = charge_valid && !charge_shared;
    assign credit_dedicated = credit_valid_q && !credit_shared_q;
    assign same_counter = charge_dedicated && credit_dedicated && charge_hop == credit_hop_q;
    assign credit_delta = {1'b0, credit_count_q} - {1'b0, charge_need};
    assign credit_base = counter[credit_hop_q];
    assign credit_raw = {1'b0, credit_base} + {5'd0, credit_count_q};
    assign credit_charged = {1'b0, credit_base} + {{4{credit_delta[4]}}, credit_delta};
    assign credit_result = same_counter ? credit_charged[7:0] : credit_raw[7:0];
    assign charge_result = counter[charge_hop] - {4'd0, charge_need};
    assign shared_charged = {1'b0, shared_counter} - ((charge_valid && charge_shared) ? {5'd0, charge_need} : 9'd0);
    assign shared_value = shared_charged + {5'd0, credit_count_q};

    always_comb begin
        credit_overflow = 1'b0;
        if (credit_valid_q) begin
            if (credit_shared_q) begin
                credit_overflow = shared_value[8];
            end else if (32'(credit_hop_q) >= PATHS) begin
                credit_overflow = 1'b1;
            end else begin
                credit_overflow = same_counter ? credit_charged[8] && !credit_delta[4] : credit_raw[8];
            end
        end
    end

    assign credit_apply = credit_valid_q && !credit_overflow;

    always_ff @(posedge clk) begin
        if (rst) begin
            stat_credit_error <= 1'b0;
            credit_arrived    <= 1'b0;
        end else begin
            stat_credit_error <= credit_valid_q && credit_overflow;
            credit_arrived    <= credit_apply;
        end
    end

    // Apply charges and grants to the counters
    for (genvar h = 0; h < PATHS; h++) begin : g_counter
        logic [7:0] counter_q;
        assign counter[h] = counter_q;

        logic counter_clk;
        logic charge_here;
        logic credit_here;

        assign charge_here = charge_dedicated && charge_hop == 6'(h);
        assign credit_here = credit_apply && credit_dedicated && credit_hop_q == 6'(h);

        clock_gate u_counter_gate (
            .clk        (clk),
            .enable     (charge_here || credit_here || rst),
            .test_enable(scan_en),
            .gated_clk  (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (rst) begin
                counter_q <= '0;
            end else if (credit_here) begin
                counter_q <= credit_result;
            end else begin
                counter_q <= charge_result;
            end
        end
    end

    logic shared_clk;
    logic shared_credit;
    assign shared_credit = credit_apply && credit_shared_q;

    clock_gate u_shared_gate (
        .clk        (clk),
        .enable     ((charge_valid && charge_shared) || shared_credit || rst),
        .test_enable(scan_en),
        .gated_clk  (shared_clk)
    );

    always_ff @(posedge shared_clk) begin
        if (rst) begin
            shared_counter <= '0;
        end else begin
            shared_counter <= shared_credit ? shared_value[7:0] : shared_charged[7:0];
        end
    end

    // Rewrite HopID and HEC on the first beat, with the HEC that the ingress computed for the request
    assign beat_data = xbar_first
                     ? {xbar_data[127:28], 5'd0, lock_hop, xbar_data[16:8], lock_hec}
                     : xbar_data;
    assign beat_charge_shared = lock_shared;
    assign beat_charge_hop = lock_hop;

    // Take a beat into tx, or into the skid register when tx is held
    assign accept = !skid_valid;
    assign beat_in = xbar_valid && accept;
    assign tx_free = !tx_valid || tx_ready;

    logic tx_load;
    logic skid_load;
    logic tx_clk;
    logic skid_clk;
    assign tx_load = tx_free && (skid_valid || beat_in);
    assign skid_load = beat_in && !tx_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            tx_valid   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (tx_free) begin
                tx_valid <= skid_valid || beat_in;
            end
            if (skid_valid && tx_free) begin
                skid_valid <= 1'b0;
            end else if (skid_load) begin
                skid_valid <= 1'b1;
            end
        end
    end

    clock_gate u_tx_gate (
        .clk        (clk),
        .enable     (tx_load || rst),
        .test_enable(scan_en),
        .gated_clk  (tx_clk)
    );

    always_ff @(posedge tx_clk) begin
        if (rst) begin
            tx_first         <= 1'b0;
            tx_last          <= 1'b0;
            tx_charge_shared <= 1'b0;
            tx_charge_hopid  <= '0;
        end else if (skid_valid) begin
            tx_first         <= skid_first;
            tx_last          <= skid_last;
            tx_charge_shared <= skid_charge_shared;
            tx_charge_hopid  <= skid_charge_hop;
        end else begin
            tx_first         <= xbar_first;
            tx_last          <= xbar_last;
            tx_charge_shared <= xbar_first && beat_charge_shared;
            tx_charge_hopid  <= xbar_first ? beat_charge_hop : 6'd0;
        end
    end

    always_ff @(posedge tx_clk) begin
        tx_data <= skid_valid ? skid_data : beat_data;
    end

    clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (skid_load || rst),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        if (rst) begin
            skid_first         <= 1'b0;
            skid_last          <= 1'b0;
            skid_charge_shared <= 1'b0;
            skid_charge_hop    <= '0;
        end else begin
            skid_first         <= xbar_first;
            skid_last          <= xbar_last;
            skid_charge_shared <= xbar_first && beat_charge_shared;
            skid_charge_hop    <= xbar_first ? beat_charge_hop : 6'd0;
        end
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= beat_data;
    end

endmodule
