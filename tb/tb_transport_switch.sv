// Transport switch testbench

module tb_transport_switch;
    import transport_switch_model::*;

    // Clocks and resets
    logic core_clk;
    logic mgmt_clk;
    logic core_rst_n;
    logic mgmt_rst_n;
    real core_period_ns;
    real mgmt_period_ns;

    // Data ports, indexed by port number
    logic rx_valid[PORTS];
    logic rx_first[PORTS];
    logic rx_last[PORTS];
    logic [127:0] rx_data[PORTS];
    logic rx_charge_shared[PORTS];
    logic [5:0] rx_charge_hopid[PORTS];
    logic tx_valid[PORTS];
    logic tx_first[PORTS];
    logic tx_last[PORTS];
    logic [127:0] tx_data[PORTS];
    logic tx_charge_shared[PORTS];
    logic [5:0] tx_charge_hopid[PORTS];
    logic tx_ready[PORTS];
    logic credit_tx_valid[PORTS];
    logic credit_tx_shared[PORTS];
    logic [5:0] credit_tx_hopid[PORTS];
    logic [3:0] credit_tx_count[PORTS];
    logic credit_rx_valid[PORTS];
    logic credit_rx_shared[PORTS];
    logic [5:0] credit_rx_hopid[PORTS];
    logic [3:0] credit_rx_count[PORTS];
    logic active[PORTS];

    // Register port and test pins
    logic reg_req;
    logic reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic scan_en;
    logic test_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    transport_switch dut (
        .core_clk                    (core_clk),
        .mgmt_clk                    (mgmt_clk),
        .core_rst_n                  (core_rst_n),
        .mgmt_rst_n                  (mgmt_rst_n),
        .lane_up_rx_valid            (rx_valid[0]),
        .lane_up_rx_first            (rx_first[0]),
        .lane_up_rx_last             (rx_last[0]),
        .lane_up_rx_data             (rx_data[0]),
        .lane_up_rx_charge_shared    (rx_charge_shared[0]),
        .lane_up_rx_charge_hopid     (rx_charge_hopid[0]),
        .lane_up_tx_valid            (tx_valid[0]),
        .lane_up_tx_first            (tx_first[0]),
        .lane_up_tx_last             (tx_last[0]),
        .lane_up_tx_data             (tx_data[0]),
        .lane_up_tx_charge_shared    (tx_charge_shared[0]),
        .lane_up_tx_charge_hopid     (tx_charge_hopid[0]),
        .lane_up_tx_ready            (tx_ready[0]),
        .lane_up_credit_tx_valid     (credit_tx_valid[0]),
        .lane_up_credit_tx_shared    (credit_tx_shared[0]),
        .lane_up_credit_tx_hopid     (credit_tx_hopid[0]),
        .lane_up_credit_tx_count     (credit_tx_count[0]),
        .lane_up_credit_rx_valid     (credit_rx_valid[0]),
        .lane_up_credit_rx_shared    (credit_rx_shared[0]),
        .lane_up_credit_rx_hopid     (credit_rx_hopid[0]),
        .lane_up_credit_rx_count     (credit_rx_count[0]),
        .lane_up_active              (active[0]),
        .lane_down0_rx_valid         (rx_valid[1]),
        .lane_down0_rx_first         (rx_first[1]),
        .lane_down0_rx_last          (rx_last[1]),
        .lane_down0_rx_data          (rx_data[1]),
        .lane_down0_rx_charge_shared (rx_charge_shared[1]),
        .lane_down0_rx_charge_hopid  (rx_charge_hopid[1]),
        .lane_down0_tx_valid         (tx_valid[1]),
        .lane_down0_tx_first         (tx_first[1]),
        .lane_down0_tx_last          (tx_last[1]),
        .lane_down0_tx_data          (tx_data[1]),
        .lane_down0_tx_charge_shared (tx_charge_shared[1]),
        .lane_down0_tx_charge_hopid  (tx_charge_hopid[1]),
        .lane_down0_tx_ready         (tx_ready[1]),
        .lane_down0_credit_tx_valid  (credit_tx_valid[1]),
        .lane_down0_credit_tx_shared (credit_tx_shared[1]),
        .lane_down0_credit_tx_hopid  (credit_tx_hopid[1]),
        .lane_down0_credit_tx_count  (credit_tx_count[1]),
        .lane_down0_credit_rx_valid  (credit_rx_valid[1]),
        .lane_down0_credit_rx_shared (credit_rx_shared[1]),
        .lane_down0_credit_rx_hopid  (credit_rx_hopid[1]),
        .lane_down0_credit_rx_count  (credit_rx_count[1]),
        .lane_down0_active           (active[1]),
        .lane_down1_rx_valid         (rx_valid[2]),
        .lane_down1_rx_first         (rx_first[2]),
        .lane_down1_rx_last          (rx_last[2]),
        .lane_down1_rx_data          (rx_data[2]),
        .lane_down1_rx_charge_shared (rx_charge_shared[2]),
        .lane_down1_rx_charge_hopid  (rx_charge_hopid[2]),
        .lane_down1_tx_valid         (tx_valid[2]),
        .lane_down1_tx_first         (tx_first[2]),
        .lane_down1_tx_last          (tx_last[2]),
        .lane_down1_tx_data          (tx_data[2]),
        .lane_down1_tx_charge_shared (tx_charge_shared[2]),
        .lane_down1_tx_charge_hopid  (tx_charge_hopid[2]),
        .lane_down1_tx_ready         (tx_ready[2]),
        .lane_down1_credit_tx_valid  (credit_tx_valid[2]),
        .lane_down1_credit_tx_shared (credit_tx_shared[2]),
        .lane_down1_credit_tx_hopid  (credit_tx_hopid[2]),
        .lane_down1_credit_tx_count  (credit_tx_count[2]),
        .lane_down1_credit_rx_valid  (credit_rx_valid[2]),
        .lane_down1_credit_rx_shared (credit_rx_shared[2]),
        .lane_down1_credit_rx_hopid  (credit_rx_hopid[2]),
        .lane_down1_credit_rx_count  (credit_rx_count[2]),
        .lane_down1_active           (active[2]),
        .tunnel_rx_valid             (rx_valid[3]),
        .tunnel_rx_first             (rx_first[3]),
        .tunnel_rx_last              (rx_last[3]),
        .tunnel_rx_data              (rx_data[3]),
        .tunnel_rx_charge_shared     (rx_charge_shared[3]),
        .tunnel_rx_charge_hopid      (rx_charge_hopid[3]),
        .tunnel_tx_valid             (tx_valid[3]),
        .tunnel_tx_first             (tx_first[3]),
        .tunnel_tx_last              (tx_last[3]),
        .tunnel_tx_data              (tx_data[3]),
        .tunnel_tx_charge_shared     (tx_charge_shared[3]),
        .tunnel_tx_charge_hopid      (tx_charge_hopid[3]),
        .tunnel_tx_ready             (tx_ready[3]),
        .tunnel_credit_tx_valid      (credit_tx_valid[3]),
        .tunnel_credit_tx_shared     (credit_tx_shared[3]),
        .tunnel_credit_tx_hopid      (credit_tx_hopid[3]),
        .tunnel_credit_tx_count      (credit_tx_count[3]),
        .tunnel_credit_rx_valid      (credit_rx_valid[3]),
        .tunnel_credit_rx_shared     (credit_rx_shared[3]),
        .tunnel_credit_rx_hopid      (credit_rx_hopid[3]),
        .tunnel_credit_rx_count      (credit_rx_count[3]),
        .tunnel_active               (active[3]),
        .dp_rx_valid                 (rx_valid[4]),
        .dp_rx_first                 (rx_first[4]),
        .dp_rx_last                  (rx_last[4]),
        .dp_rx_data                  (rx_data[4]),
        .dp_rx_charge_shared         (rx_charge_shared[4]),
        .dp_rx_charge_hopid          (rx_charge_hopid[4]),
        .dp_tx_valid                 (tx_valid[4]),
        .dp_tx_first                 (tx_first[4]),
        .dp_tx_last                  (tx_last[4]),
        .dp_tx_data                  (tx_data[4]),
        .dp_tx_charge_shared         (tx_charge_shared[4]),
        .dp_tx_charge_hopid          (tx_charge_hopid[4]),
        .dp_tx_ready                 (tx_ready[4]),
        .dp_credit_tx_valid          (credit_tx_valid[4]),
        .dp_credit_tx_shared         (credit_tx_shared[4]),
        .dp_credit_tx_hopid          (credit_tx_hopid[4]),
        .dp_credit_tx_count          (credit_tx_count[4]),
        .dp_credit_rx_valid          (credit_rx_valid[4]),
        .dp_credit_rx_shared         (credit_rx_shared[4]),
        .dp_credit_rx_hopid          (credit_rx_hopid[4]),
        .dp_credit_rx_count          (credit_rx_count[4]),
        .dp_active                   (active[4]),
        .reg_req                     (reg_req),
        .reg_write                   (reg_write),
        .reg_addr                    (reg_addr),
        .reg_wdata                   (reg_wdata),
        .reg_ack                     (reg_ack),
        .reg_rdata                   (reg_rdata),
        .scan_en                     (scan_en),
        .test_mode                   (test_mode),
        .scan_in                     (scan_in),
        .scan_out                    (scan_out)
    );

    // Bench state
    switch_model model;
    random_source rng;
    string test_name;
    int seed;
    longint cycle;
    bit checks_on;
    int core_reset_edges;
    bit debug;

    // A packet as the rx partner sends it
    class send_item;
        logic [127:0] beats[$];
        bit first[$];
        bit last[$];
        int gap[$];
        int hopid;
        int cost;
        bit forced;
        bit forced_shared;
        int forced_hopid;
        bit deduct;
        longint not_before;
    endclass

    typedef struct {
        longint due;
        bit shared;
        int hopid;
        int count;
    } grant_t;

    typedef struct {
        longint first_cycle;
        longint last_cycle;
        int ingress;
        int hopid;
        int nbeats;
        int id;
        packet item;
    } arrival_t;

    // rx partners
    send_item send_queue[int][$];
    send_item sending[PORTS];
    int send_index[PORTS];
    int send_gap[PORTS];
    bit send_shared[PORTS];
    logic [5:0] send_hopid[PORTS];
    int last_charge_kind[PORTS][HOPS];
    longint grant_seen[PORTS][HOPS];
    int race_cover;
    int drain_watch[PORTS];

    // tx partners
    packet receiving[PORTS];
    int receive_index[PORTS];
    int receive_cost[PORTS];
    bit receive_shared[PORTS];
    grant_t grant_queue[int][$];
    grant_t return_queue[int][$];
    bit no_returns[PORTS];
    longint stall_end[PORTS];
    bit reset_noise;
    int return_delay[PORTS];
    int ready_percent[PORTS];
    int stall_beat[PORTS];
    int stall_length[PORTS];
    int stall_left[PORTS];
    bit held_valid[PORTS];
    logic [127:0] held_data[PORTS];
    logic held_first[PORTS];
    logic held_last[PORTS];
    logic held_shared[PORTS];
    logic [5:0] held_hopid[PORTS];
    arrival_t arrivals[int][$];
    int active_low_edges[PORTS];
    logic [136:0] idle_tx[PORTS];
    bit idle_known[PORTS];

    // Management controller
    bit reg_busy;
    int reg_last_cycles;
    bit reg_req_seen;
    int mgmt_reset_count_low;

    // Clocks
    initial begin
        core_clk = 0;
        mgmt_clk = 0;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.9434;
        end
        mgmt_period_ns = 5.0;
        fork
            forever begin
                #(core_period_ns * 0.5ns);
                core_clk = ~core_clk;
            end
            begin
                #(1.37ns);
                forever begin
                    #(mgmt_period_ns * 0.5ns);
                    mgmt_clk = ~mgmt_clk;
                end
            end
        join_none
    end

    // Quiet inputs
    initial begin
        core_rst_n = 1;
        mgmt_rst_n = 1;
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        reg_req = 0;
        reg_write = 0;
        reg_addr = '0;
        reg_wdata = '0;
        for (int p = 0; p < PORTS; p++) begin
            rx_valid[p] = 0;
            rx_first[p] = 0;
            rx_last[p] = 0;
            rx_data[p] = '0;
            rx_charge_shared[p] = 0;
            rx_charge_hopid[p] = '0;
            tx_ready[p] = 1;
            credit_rx_valid[p] = 0;
            credit_rx_shared[p] = 0;
            credit_rx_hopid[p] = '0;
            credit_rx_count[p] = '0;
        end
    end

    // ------------------------------------------------------------------
    // rx partner: credit rule, charge fields, nothing while inactive

    function automatic void drive_rx_idle(int p);
        logic [127:0] noise;
        noise = rng.wide();
        rx_valid[p] = 0;
        rx_first[p] = noise[0];
        rx_last[p] = noise[1];
        rx_data[p] = noise;
        rx_charge_shared[p] = noise[2];
        rx_charge_hopid[p] = noise[8:3];
    endfunction

    function automatic void sender_step(int p);
        send_item item;
        bit shared;
        int hop;
        int cost;
        bit start;
        logic [127:0] noise;

        if (!checks_on || !core_rst_n || !active[p]) begin
            for (int h = 0; h < HOPS; h++) begin
                model.partner_dedicated[p][h] = 0;
            end
            model.partner_shared[p] = 0;
            sending[p] = null;
            drive_rx_idle(p);

            // Beats and grants that a core reset must ignore
            if (reset_noise && !core_rst_n) begin
                rx_valid[p] = 1;
            end
            return;
        end

        // Apply the switch's grant
        if (credit_tx_valid[p]) begin
            if (debug) begin
                $display("cycle %0d: port %0d grants %0d to %s %0d", cycle, p, credit_tx_count[p],
                         credit_tx_shared[p] ? "shared" : "path", credit_tx_hopid[p]);
            end
            if (credit_tx_shared[p]) begin
                model.partner_shared[p] += int'(credit_tx_count[p]);
            end else begin
                // A watched path is owed alongside one other counter only, so it takes every other grant
                if (int'(credit_tx_hopid[p]) == drain_watch[p] && grant_seen[p][credit_tx_hopid[p]] >= 0
                    && cycle - grant_seen[p][credit_tx_hopid[p]] > 2) begin
                    model.fail($sformatf("port %0d: path %0d granted %0d cycles after its last grant, with one other counter owed",
                                         p, drain_watch[p], cycle - grant_seen[p][credit_tx_hopid[p]]));
                end
                model.partner_dedicated[p][credit_tx_hopid[p]] += int'(credit_tx_count[p]);
                grant_seen[p][credit_tx_hopid[p]] = cycle;
            end
            model.switch_grant(p, credit_tx_shared[p], int'(credit_tx_hopid[p]), int'(credit_tx_count[p]));
        end

        // Start the next packet: dedicated credits first, then the shared pool
        item = null;
        if (sending[p] == null && send_queue[p].size() > 0) begin
            item = send_queue[p][0];
            if (item.not_before > cycle) begin
                item = null;
            end
        end
        if (item != null) begin
            start = 0;
            cost = item.cost;
            if (item.forced) begin
                shared = item.forced_shared;
                hop = item.forced_hopid;
                if (!item.deduct) begin
                    cost = 0;
                    start = 1;
                end else if (shared && model.partner_shared[p] >= cost) begin
                    model.partner_shared[p] -= cost;
                    start = 1;
                end else if (!shared && model.partner_dedicated[p][hop] >= cost) begin
                    model.partner_dedicated[p][hop] -= cost;
                    start = 1;
                end
            end else if (model.partner_dedicated[p][item.hopid] >= cost) begin
                shared = 0;
                hop = item.hopid;
                start = 1;
                model.partner_dedicated[p][hop] -= cost;
            end else if (model.partner_shared[p] >= cost) begin
                shared = 1;
                hop = item.hopid;
                start = 1;
                model.partner_shared[p] -= cost;
            end
            if (start) begin
                void'(send_queue[p].pop_front());
                if (debug) begin
                    $display("cycle %0d: port %0d sends %0d beats on HopID %0d, charge %s %0d, %0d queued",
                             cycle, p, item.beats.size(), item.hopid, shared ? "shared" : "path", hop,
                             send_queue[p].size());
                end
                sending[p] = item;
                send_index[p] = 0;
                send_gap[p] = item.gap[0];

                // Case (c): dedicated send as the return lands, then the pool
                if (!item.forced) begin
                    if (shared && last_charge_kind[p][hop] == 2) begin
                        race_cover++;
                    end
                    if (!shared && grant_seen[p][hop] == cycle) begin
                        last_charge_kind[p][hop] = 2;
                    end else begin
                        last_charge_kind[p][hop] = shared ? 1 : 0;
                    end
                end
                send_shared[p] = shared;
                send_hopid[p] = 6'(hop);
                item.cost = cost;
            end
        end

        // Drive a beat or a gap
        item = sending[p];
        if (item == null || send_gap[p] > 0) begin
            if (item != null) begin
                send_gap[p]--;
            end
            drive_rx_idle(p);
            return;
        end
        noise = rng.wide();
        rx_valid[p] = 1;
        rx_first[p] = item.first[send_index[p]];
        rx_last[p] = item.last[send_index[p]];
        rx_data[p] = item.beats[send_index[p]];
        if (send_index[p] == 0) begin
            rx_charge_shared[p] = send_shared[p];
            rx_charge_hopid[p] = send_hopid[p];
        end else begin
            rx_charge_shared[p] = noise[0];
            rx_charge_hopid[p] = noise[6:1];
        end
        if (debug) begin
            $display("cycle %0d: ingress %0d beat %0d first %0d last %0d data %032h", cycle, p, send_index[p],
                     rx_first[p], rx_last[p], rx_data[p]);
        end
        model.rx_beat(p, rx_first[p], rx_last[p], rx_data[p], rx_charge_shared[p],
                      int'(rx_charge_hopid[p]), item.cost);
        send_index[p]++;
        if (send_index[p] == item.beats.size()) begin
            sending[p] = null;
        end else begin
            send_gap[p] = item.gap[send_index[p]];
        end
    endfunction

    // ------------------------------------------------------------------
    // tx partner: ready patterns, scoreboard, credit grants to the switch

    function automatic void receiver_reset(int p);
        receiving[p] = null;
        held_valid[p] = 0;
        stall_left[p] = 0;
        return_queue[p].delete();
        grant_queue[p].delete();
        for (int h = 0; h < HOPS; h++) begin
            model.egress_dedicated[p][h] = 0;
        end
        model.egress_shared[p] = 0;
    endfunction

    function automatic void accept_beat(int p);
        packet item;
        logic [127:0] mask;
        longint latency;
        arrival_t arrival;

        if (debug) begin
            $display("cycle %0d: egress %0d beat first %0d last %0d data %032h", cycle, p, tx_first[p],
                     tx_last[p], tx_data[p]);
        end
        if (tx_first[p]) begin
            if (receiving[p] != null) begin
                model.fail($sformatf("egress %0d: first beat inside packet %0d", p, receiving[p].id));
            end
            item = model.match_first(p, tx_data[p]);
            if (item == null) begin
                receiving[p] = null;
                return;
            end
            model.egress_charge(p, item, tx_charge_shared[p], int'(tx_charge_hopid[p]));
            latency = cycle - item.first_cycle;
            if (model.check_latency) begin
                if (latency > 8) begin
                    model.fail($sformatf("egress %0d packet %0d from port %0d: cut-through latency %0d cycles",
                                         p, item.id, item.ingress, latency));
                end
                if (latency > model.max_latency) begin
                    model.max_latency = latency;
                end
            end
            receiving[p] = item;
            receive_index[p] = 0;
            receive_cost[p] = words_for_beats(item.nbeats);
            receive_shared[p] = tx_charge_shared[p];
            arrival.first_cycle = cycle;
            arrival.last_cycle = 0;
            arrival.ingress = item.ingress;
            arrival.hopid = item.hopid;
            arrival.nbeats = item.nbeats;
            arrival.id = item.id;
            arrival.item = item;
            arrivals[p].push_back(arrival);
        end else if (receiving[p] == null) begin
            model.fail($sformatf("egress %0d: beat without a first beat, data %032h", p, tx_data[p]));
            return;
        end

        // Compare the beat
        item = receiving[p];
        if (receive_index[p] >= item.beats.size()) begin
            model.fail($sformatf("egress %0d packet %0d: beat %0d leaves before it arrived", p, item.id,
                                 receive_index[p]));
            receiving[p] = null;
            return;
        end
        mask = item.beat_mask(receive_index[p]);
        if (((tx_data[p] ^ item.expected_beat(receive_index[p])) & mask) != '0) begin
            model.fail($sformatf("egress %0d packet %0d beat %0d: got %032h, expected %032h (mask %032h)",
                                 p, item.id, receive_index[p], tx_data[p], item.expected_beat(receive_index[p]),
                                 mask));
        end
        if (tx_last[p] != (receive_index[p] == item.nbeats - 1)) begin
            model.fail($sformatf("egress %0d packet %0d beat %0d of %0d: last flag %0d", p, item.id,
                                 receive_index[p], item.nbeats, tx_last[p]));
        end
        receive_index[p]++;
        if (receive_index[p] == item.nbeats) begin
            if (!no_returns[p]) begin
                return_queue[p].push_back('{cycle + return_delay[p], receive_shared[p], item.out_hopid,
                                            receive_cost[p]});
            end
            arrivals[p][arrivals[p].size() - 1].last_cycle = cycle;
            receiving[p] = null;
        end
    endfunction

    function automatic void receiver_step(int p);
        bit ready;
        grant_t grant;
        bit issue;
        logic [127:0] noise;

        noise = rng.wide();
        if (!checks_on || !core_rst_n || !active[p]) begin
            receiver_reset(p);
            tx_ready[p] = noise[0];
            credit_rx_valid[p] = reset_noise && !core_rst_n;
            credit_rx_shared[p] = noise[1];
            credit_rx_hopid[p] = noise[7:2];
            credit_rx_count[p] = noise[11:8];
            return;
        end

        // Beat held while stalled
        if (held_valid[p]) begin
            if (!tx_valid[p] || tx_data[p] !== held_data[p] || tx_first[p] !== held_first[p]
                || tx_last[p] !== held_last[p]
                || (held_first[p] && (tx_charge_shared[p] !== held_shared[p] || tx_charge_hopid[p] !== held_hopid[p]))) begin
                model.fail($sformatf("egress %0d changed its beat while tx_ready was low", p));
            end
        end

        // Ready pattern
        if (stall_left[p] > 0) begin
            stall_left[p]--;
            ready = 0;
        end else if (stall_beat[p] >= 0 && tx_valid[p]
                     && ((tx_first[p] && stall_beat[p] == 0)
                         || (!tx_first[p] && receiving[p] != null && receive_index[p] == stall_beat[p]))) begin
            stall_beat[p] = -1;
            stall_left[p] = stall_length[p] - 1;
            stall_end[p] = cycle + stall_length[p];
            ready = 0;
        end else begin
            ready = rng.range(0, 99) < ready_percent[p];
        end
        tx_ready[p] = ready;
        if (tx_valid[p] && ready) begin
            accept_beat(p);
        end
        held_valid[p] = tx_valid[p] && !ready;
        held_data[p] = tx_data[p];
        held_first[p] = tx_first[p];
        held_last[p] = tx_last[p];
        held_shared[p] = tx_charge_shared[p];
        held_hopid[p] = tx_charge_hopid[p];

        // One grant a cycle: scheduled grants, then returns
        issue = 0;
        if (grant_queue[p].size() > 0 && grant_queue[p][0].due <= cycle) begin
            grant = grant_queue[p].pop_front();
            issue = 1;
        end else if (return_queue[p].size() > 0 && return_queue[p][0].due <= cycle) begin
            grant = return_queue[p].pop_front();
            issue = 1;
        end
        if (issue) begin
            if (debug) begin
                $display("cycle %0d: egress %0d partner grants %0d to %s %0d", cycle, p, grant.count,
                         grant.shared ? "shared" : "HopID", grant.hopid);
            end
            credit_rx_valid[p] = 1;
            credit_rx_shared[p] = grant.shared;
            credit_rx_hopid[p] = grant.shared ? noise[19:14] : 6'(grant.hopid);
            credit_rx_count[p] = 4'(grant.count);
            void'(model.partner_grant(p, grant.shared, grant.hopid, grant.count));
        end else begin
            credit_rx_valid[p] = 0;
            credit_rx_shared[p] = noise[1];
            credit_rx_hopid[p] = noise[7:2];
            credit_rx_count[p] = noise[11:8];
        end
    endfunction

    // Pin rules that hold in every run
    function automatic void monitor_step(int p);
        if (!checks_on) begin
            return;
        end

        // The tx register keeps its last beat while tx_valid is low
        if (core_rst_n && idle_known[p] && !tx_valid[p]
            && {tx_data[p], tx_first[p], tx_last[p], tx_charge_shared[p], tx_charge_hopid[p]} !== idle_tx[p]) begin
            model.fail($sformatf("egress %0d: tx outputs change while tx_valid is low", p));
        end
        idle_tx[p] = {tx_data[p], tx_first[p], tx_last[p], tx_charge_shared[p], tx_charge_hopid[p]};
        idle_known[p] = core_rst_n;
        if (!active[p] && (tx_valid[p] || credit_tx_valid[p])) begin
            model.fail($sformatf("port %0d drives tx_valid or credit_tx_valid while X_active is low", p));
        end
        if (!core_rst_n) begin
            active_low_edges[p]++;
            if (active_low_edges[p] > 2 && active[p]) begin
                model.fail($sformatf("port %0d: X_active high during core reset", p));
            end
        end else begin
            active_low_edges[p] = 0;
        end
        if (!test_mode && core_reset_edges <= 2 && active[p] && core_rst_n) begin
            model.fail($sformatf("port %0d: X_active high within two cycles of the core reset's release", p));
        end

        // Test mode bypasses the synchronizer, so X_active follows the pin a cycle later
        if (test_mode && !core_rst_n && active_low_edges[p] > 1 && active[p]) begin
            model.fail($sformatf("port %0d: X_active high in test mode with core_rst_n low", p));
        end
        if (test_mode && core_rst_n && core_reset_edges == 2 && !active[p]) begin
            model.fail($sformatf("port %0d: X_active still low two cycles after core_rst_n rose in test mode", p));
        end
    endfunction

    // Core cycle
    always @(negedge core_clk) begin
        cycle++;
        model.cycle = cycle;
        if (core_rst_n) begin
            if (core_reset_edges < 1000) begin
                core_reset_edges++;
            end
        end else begin
            core_reset_edges = 0;
        end
        for (int p = 0; p < PORTS; p++) begin
            monitor_step(p);
        end
        for (int p = 0; p < PORTS; p++) begin
            receiver_step(p);
        end
        for (int p = 0; p < PORTS; p++) begin
            sender_step(p);
        end
        model.cycle_update();
    end

    // Management cycle checks
    always @(negedge mgmt_clk) begin
        if (checks_on) begin
            if (!mgmt_rst_n && reg_ack && mgmt_reset_count_low >= 2) begin
                model.fail("reg_ack high during the management reset");
            end
            if (reg_ack && !reg_req && !reg_req_seen) begin
                model.fail("reg_ack raised without a request");
            end
        end
        mgmt_reset_count_low = mgmt_rst_n ? 0 : mgmt_reset_count_low + 1;
        reg_req_seen = reg_req || (reg_req_seen && reg_ack);
    end

    // Watchdog
    initial begin
        longint limit;
        if (!$value$plusargs("watchdog=%d", limit)) begin
            limit = 400000;
        end
        forever begin
            @(negedge core_clk);
            if (cycle > limit) begin
                model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // ------------------------------------------------------------------
    // Management controller, four-phase on mgmt_clk

    task automatic reg_access(input bit write, input int address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit done);
        int waited;
        bit window;
        done = 0;
        rdata = '0;
        while (reg_busy) begin
            @(negedge mgmt_clk);
        end
        reg_busy = 1;
        window = 0;
        if (write) begin
            model.write_begin(address, wdata);
            window = address >= 16'h1000 && address < 16'h1500;
            if (window) begin
                repeat (LOOKUP_MARGIN) @(negedge core_clk);
            end
        end
        @(negedge mgmt_clk);
        if (!mgmt_rst_n) begin
            reg_busy = 0;
            if (write) begin
                model.window_close(address);
            end
            return;
        end
        if (reg_ack) begin
            model.fail("reg_ack still high when a request starts");
        end
        reg_write = write;
        reg_addr = 16'(address);
        reg_wdata = wdata;
        reg_req = 1;
        waited = 0;
        forever begin
            @(negedge mgmt_clk);
            waited++;
            if (!mgmt_rst_n) begin
                break;
            end
            if (reg_ack) begin
                done = 1;
                break;
            end
            if (waited > 400) begin
                model.fail($sformatf("no reg_ack for %s of %04h after %0d management cycles",
                                     write ? "write" : "read", address, waited));
                break;
            end
        end
        reg_last_cycles = waited;
        if (debug) begin
            $display("cycle %0d: register %s %04h %s after %0d management cycles", cycle,
                     write ? "write" : "read", address, done ? "acknowledged" : "abandoned", waited);
        end
        if (done) begin
            rdata = reg_rdata;
            if (write) begin
                model.write_end(address, wdata);
                if (reg_rdata !== 0) begin
                    model.fail($sformatf("reg_rdata %08h with the acknowledge of a write", reg_rdata));
                end
            end
        end
        reg_req = 0;
        reg_write = rng.next() % 2 == 0;
        reg_addr = 16'(rng.next());
        reg_wdata = rng.next();

        // Wait for the acknowledge to fall
        waited = 0;
        while (mgmt_rst_n && reg_ack) begin
            @(negedge mgmt_clk);
            waited++;
            if (waited > 400) begin
                model.fail("reg_ack does not fall");
                break;
            end
        end
        if (write) begin
            fork
                begin
                    repeat (4) @(negedge core_clk);
                    model.window_close(address);
                end
            join_none
        end
        reg_busy = 0;
    endtask

    task automatic reg_write_word(input int address, input logic [31:0] data);
        logic [31:0] rdata;
        bit done;
        reg_access(1, address, data, rdata, done);
        if (!done && mgmt_rst_n) begin
            model.fail($sformatf("write of %04h not acknowledged", address));
        end
    endtask

    task automatic reg_read_word(input int address, output logic [31:0] data);
        bit done;
        reg_access(0, address, 0, data, done);
        if (!done && mgmt_rst_n) begin
            model.fail($sformatf("read of %04h not acknowledged", address));
        end
    endtask

    // Read and compare with the model
    task automatic reg_check(input int address);
        logic [31:0] data;
        logic [31:0] expected;
        bit done;
        reg_access(0, address, 0, data, done);
        if (!done) begin
            if (mgmt_rst_n) begin
                model.fail($sformatf("read of %04h not acknowledged", address));
            end
            return;
        end
        expected = model.read_value(address);
        if (data !== expected) begin
            model.fail($sformatf("register %04h reads %08h, expected %08h", address, data, expected));
        end
    endtask

    // ------------------------------------------------------------------
    // Helpers for the tests

    function automatic int path_address(int port, int hopid);
        return 16'h1000 + 16'h100 * port + 4 * hopid;
    endfunction

    function automatic int port_address(int port, int offset);
        return 16'h0100 + 16'h20 * port + offset;
    endfunction

    function automatic logic [31:0] path_entry(bit en, int egress, int out_hopid, int priority_level,
                                               int weight, int allocation);
        return {4'b0, en, 3'(egress), 6'(out_hopid), 3'(priority_level), 8'(weight), 7'(allocation)};
    endfunction

    // Traffic paths keep both HopIDs below 32, the smallest PATHS
    task automatic set_path(int port, int hopid, bit en, int egress, int out_hopid,
                            int priority_level = 0, int weight = 1, int allocation = 18);
        if (en && (hopid >= 32 || out_hopid >= 32)) begin
            model.fail($sformatf("bench configuration: path %0d to HopID %0d is not below 32", hopid, out_hopid));
        end
        reg_write_word(path_address(port, hopid), path_entry(en, egress, out_hopid, priority_level,
                                                             weight, allocation));
    endtask

    task automatic set_pool(int port, int words);
        reg_write_word(port_address(port, 0), words);
    endtask

    // Grant credits from the tx partner of an egress, 15 words at most a grant
    function automatic void grant_egress(int port, bit shared, int hopid, int words, longint due = 0);
        int count;
        while (words > 0) begin
            count = words > 15 ? 15 : words;
            grant_queue[port].push_back('{due, shared, hopid, count});
            words -= count;
        end
    endfunction

    // Build a packet with a tagged payload
    function automatic send_item make_packet(int port, int hopid, int length, bit good_hec = 1,
                                             int header_hopid = -1, int nbeats = 0);
        send_item item;
        logic [31:0] header;
        logic [127:0] beat;
        int n;
        item = new();
        if (header_hopid < 0) begin
            header_hopid = hopid;
        end
        header = make_header(4'(rng.next()), 11'(header_hopid), 9'(length));
        if (!good_hec) begin
            header[7:0] = header[7:0] ^ 8'(rng.range(1, 255));
        end
        n = nbeats > 0 ? nbeats : beats_for_length(length);
        for (int i = 0; i < n; i++) begin
            beat = rng.wide();
            if (i == 0) begin
                beat[31:0] = header;
                beat[63:32] = 32'(model.next_id + 1000 * port) ^ rng.next();
            end
            item.beats.push_back(beat);
            item.first.push_back(i == 0);
            item.last.push_back(i == n - 1);
            item.gap.push_back(0);
        end
        item.hopid = hopid;
        item.cost = words_for_beats(n);
        item.forced = 0;
        item.deduct = 1;
        item.not_before = 0;
        return item;
    endfunction

    function automatic void send(int port, send_item item);
        send_queue[port].push_back(item);
    endfunction

    function automatic void send_packet(int port, int hopid, int length, int gap = 0);
        send_item item;
        item = make_packet(port, hopid, length);
        item.gap[0] = gap;
        send(port, item);
    endfunction

    function automatic int random_length(int nbeats);
        if (nbeats == 1) begin
            return rng.range(0, 12);
        end
        return rng.range(16 * (nbeats - 1) - 3, (nbeats == 17) ? 256 : 16 * nbeats - 4);
    endfunction

    function automatic bit traffic_done();
        for (int p = 0; p < PORTS; p++) begin
            if (send_queue[p].size() > 0 || sending[p] != null || receiving[p] != null
                || return_queue[p].size() > 0 || grant_queue[p].size() > 0) begin
                return 0;
            end
        end
        return model.outstanding_packets(0) == 0;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count) @(negedge core_clk);
    endtask

    // Wait until every packet is out and the credits are back
    task automatic wait_idle(int limit = 6000, int quiet = 40);
        longint start;
        int calm;
        start = cycle;
        calm = 0;
        while (calm < quiet || model.outstanding_packets(1) != 0) begin
            @(negedge core_clk);

            // Packets that may have been dropped are dropped once nothing has moved for a while
            if (calm >= quiet / 2) begin
                model.resolve_remaining();
            end
            calm = traffic_done() ? calm + 1 : 0;
            if (cycle - start > limit) begin
                for (int p = 0; p < PORTS; p++) begin
                    $display("  port %0d: %0d to send, sending %0d, receiving %0d, %0d returns, %0d grants",
                             p, send_queue[p].size(), sending[p] != null, receiving[p] != null,
                             return_queue[p].size(), grant_queue[p].size());
                end
                model.report_outstanding();
                model.fail($sformatf("traffic did not drain within %0d cycles", limit));
                finish();
            end
        end
    endtask

    // Read every counter and compare
    task automatic check_counters();
        for (int p = 0; p < PORTS; p++) begin
            for (int offset = 0; offset <= 16'h18; offset += 4) begin
                reg_check(port_address(p, offset));
            end
        end
    endtask

    task automatic check_port_counters(int port);
        for (int offset = 0; offset <= 'h18; offset += 4) begin
            reg_check(port_address(port, offset));
        end
    endtask

    task automatic wait_active();
        int waited;
        waited = 0;
        forever begin
            @(negedge core_clk);
            if (active[0] && active[1] && active[2] && active[3] && active[4]) begin
                break;
            end
            waited++;
            if (waited > 100) begin
                model.fail("X_active does not rise after the core reset");
                finish();
            end
        end
    endtask

    // Forget traffic in flight, as a core reset does
    function automatic void flush_partners();
        for (int p = 0; p < PORTS; p++) begin
            send_queue[p].delete();
            sending[p] = null;
            receiver_reset(p);
        end
        model.core_reset();
    endfunction

    // Core reset pulse of a number of core cycles, asserted at any point of a cycle
    task automatic core_reset_pulse(int cycles);
        #(rng.range(1, 900) * 0.001ns);
        core_rst_n = 0;
        flush_partners();
        #(cycles * core_period_ns * 1ns);
        core_rst_n = 1;
    endtask

    task automatic mgmt_reset_pulse(int cycles);
        #(rng.range(1, 4900) * 0.001ns);
        mgmt_rst_n = 0;
        #(cycles * mgmt_period_ns * 1ns);
        mgmt_rst_n = 1;
    endtask

    // Drain, then a core reset, so that the next case starts from empty credit counts
    task automatic restart_core();
        wait_idle();
        model.check_settled();
        check_counters();
        core_reset_pulse(6);
        wait_active();
    endtask

    // Read ID and learn PATHS
    task automatic read_id();
        logic [31:0] data;
        reg_read_word(16'h0000, data);
        if (data[31:16] !== 16'h5254 || data[15:8] !== 8'h01 || data[7:0] < 32 || data[7:0] > 64) begin
            model.fail($sformatf("ID reads %08h", data));
        end else begin
            model.paths = int'(data[7:0]);
        end
    endtask

    // Both resets, then wait for the ports
    task automatic start_test();
        fork
            core_reset_pulse(6);
            mgmt_reset_pulse(4);
        join
        checks_on = 1;
        wait_active();
        read_id();
        $display("test %s: PATHS %0d", test_name, model.paths);
    endtask

    // Both resets at their minimum length, overlapping at random
    task automatic start_test_min();
        fork
            core_reset_pulse(4);
            mgmt_reset_pulse(4);
        join
        checks_on = 1;
        wait_active();
        read_id();
        $display("test %s: PATHS %0d", test_name, model.paths);
    endtask

    task automatic finish();
        if (model.errors == 0) begin
            $display("test %s: %0d cycles", test_name, cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d mismatches", model.errors);
        end
        $finish;
    endtask

    // Drain, then compare credits and counters
    task automatic settle_and_check();
        wait_idle();
        model.check_settled();
        check_counters();
    endtask

    function automatic void all_ready(int percent);
        for (int p = 0; p < PORTS; p++) begin
            ready_percent[p] = percent;
        end
    endfunction

    // Mean spacing of first beats of n-beat packets on an egress, from arrival index onward
    function automatic real mean_spacing(int egress, int nbeats, int skip);
        longint first;
        longint last;
        int count;
        count = 0;
        foreach (arrivals[egress][i]) begin
            if (arrivals[egress][i].nbeats == nbeats) begin
                if (count == skip) begin
                    first = arrivals[egress][i].first_cycle;
                end
                if (count >= skip) begin
                    last = arrivals[egress][i].first_cycle;
                end
                count++;
            end
        end
        if (count - skip < 2) begin
            return 0.0;
        end
        return real'(last - first) / real'(count - skip - 1);
    endfunction

    // ------------------------------------------------------------------
    // Tests

    // Sustained workload: every ingress streams 17-beat packets to its own egress
    task automatic test_workload();
        int packets;
        real spacing;
        real worst;
        packets = 20;
        start_test();
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 5, 1, (p + 1) % PORTS, 9, 0, 1, 18);
            grant_egress((p + 1) % PORTS, 0, 9, 36);
        end
        wait_cycles(30);

        // Load all five ports both ways
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < packets; i++) begin
                send_packet(p, 5, 256);
            end
        end
        wait_idle();

        // Measure the spacing of first beats on each egress
        worst = 0.0;
        for (int e = 0; e < PORTS; e++) begin
            spacing = mean_spacing(e, 17, 2);
            $display("egress %0d: %0d packets, mean spacing %0.2f cycles", e, arrivals[e].size(), spacing);
            if (spacing == 0.0) begin
                model.fail($sformatf("egress %0d: too few packets to measure", e));
            end
            if (spacing > worst) begin
                worst = spacing;
            end
        end
        $display("FIGURE packet_cycles %0.2f", worst);
        if (worst > 17.0) begin
            model.fail($sformatf("sustained 17-beat packets take %0.2f cycles each, more than 17", worst));
        end
        model.check_settled();
        check_counters();
    endtask

    // Cut-through latency without contention
    task automatic test_latency();
        int lengths[8];
        int sizes[5];
        lengths = '{0, 12, 13, 28, 60, 100, 200, 256};
        sizes = '{1, 2, 3, 17, 5};
        start_test();
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 10, 1, (p + 2) % PORTS, 20, 0, 1, 32);
            grant_egress((p + 2) % PORTS, 0, 20, 200);
        end
        wait_cycles(30);
        model.check_latency = 1;

        // Single packets, one port at a time
        foreach (lengths[i]) begin
            for (int p = 0; p < PORTS; p++) begin
                send_packet(p, 10, lengths[i]);
                wait_idle(2000, 12);
            end
        end

        // Single packets on all ports at once
        for (int i = 0; i < 4; i++) begin
            for (int p = 0; p < PORTS; p++) begin
                send_packet(p, 10, random_length(rng.range(1, 17)));
            end
            wait_idle(2000, 12);
        end

        // Back-to-back packets on one path, every port at once
        foreach (sizes[s]) begin
            for (int p = 0; p < PORTS; p++) begin
                for (int i = 0; i < (sizes[s] == 17 ? 3 : 8); i++) begin
                    send_packet(p, 10, random_length(sizes[s]));
                end
            end
            wait_idle(4000, 12);
        end

        // Mixed sizes back to back
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 10; i++) begin
                send_packet(p, 10, random_length(rng.range(1, 17)));
            end
        end
        wait_idle();

        // Every ingress to every egress, loopback included, on HopID 0
        // HopID 0 is also the reset value of each egress's refusal window path.
        for (int e = 0; e < PORTS; e++) begin
            grant_egress(e, 0, 21, 100);
        end
        for (int shift = 0; shift < PORTS; shift++) begin
            for (int p = 0; p < PORTS; p++) begin
                set_path(p, 0, 1, (p + shift) % PORTS, 21, 0, 1, 18);
            end
            wait_cycles(20);
            for (int p = 0; p < PORTS; p++) begin
                send_packet(p, 0, random_length(rng.range(1, 17)));
                send_packet(p, 0, random_length(rng.range(1, 3)));
            end
            wait_idle(2000, 12);
        end
        $display("latency: every ingress to every egress on HopID 0");
        $display("FIGURE cut_through_cycles %0d", model.max_latency);
        model.check_latency = 0;
        model.check_settled();
        check_counters();
    endtask

    // Order of ingresses on one egress
    function automatic string arrival_order(int egress);
        string text;
        text = "";
        foreach (arrivals[egress][i]) begin
            text = {text, $sformatf("%0d", arrivals[egress][i].ingress)};
        end
        return text;
    endfunction

    // Contention: alternation, priority and weights
    task automatic test_contention();
        int e;
        int words;
        int pair[2];
        int roles[4];
        int role_paths[4];
        string expected;
        int weights[3];
        int run;
        int count;
        string order;
        real spacing;
        longint start;
        start_test();

        // A buffered packet and new packets of equal priority take turns at their ingress
        // Path 29's packet waits passed over until its credit arrives, while path 17 streams
        // two-beat packets through back to back. A tie that always went to the new packet would
        // hold path 29 back until the stream ends, about 50 cycles after the credit.
        for (int i = 0; i < PORTS; i++) begin
            set_path(i, 29, 1, (i + 1) % PORTS, 16, 7, 1, 1);
            set_path(i, 17, 1, (i + 2) % PORTS, 17, 7, 1, 24);
            grant_egress((i + 2) % PORTS, 0, 17, 200);
            wait_cycles(30);
            arrivals[(i + 1) % PORTS].delete();
            send_packet(i, 29, random_length(1));
            wait_cycles(40);
            for (int k = 0; k < 40; k++) begin
                send_packet(i, 17, random_length(2));
            end
            wait_cycles(30);
            grant_egress((i + 1) % PORTS, 0, 16, 1);
            start = cycle;
            while (arrivals[(i + 1) % PORTS].size() == 0 && cycle - start < 30) begin
                wait_cycles(1);
            end
            if (arrivals[(i + 1) % PORTS].size() == 0) begin
                model.fail($sformatf("ingress %0d: a buffered packet waited %0d cycles beside a stream of equal priority",
                                     i, cycle - start));
            end else begin
                $display("ingress %0d: buffered packet out %0d cycles after its credit, beside a stream of equal priority",
                         i, arrivals[(i + 1) % PORTS][0].first_cycle - start);
            end
            if (send_queue[i].size() == 0) begin
                model.fail($sformatf("ingress %0d: the stream ended before the buffered packet was checked", i));
            end
            wait_idle();
        end
        tie_after_buffered();
        restart_core();

        // A packet that its ingress's read stream kept from cut-through, and the next packet of its
        // path three cycles behind it, which meets a free source
        // The read stream's end is swept across the pair. The second packet must not pass the first
        // while the first is still on its way into the buffer.
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 18, 1, (p + 1) % PORTS, 18, 0, 1, 9);
            set_path(p, 19, 1, (p + 1) % PORTS, 19, 0, 1, 4);
            grant_egress((p + 1) % PORTS, 0, 19, 200);
        end
        for (int e = 0; e < PORTS; e++) begin
            no_returns[e] = 1;
        end
        wait_cycles(30);
        for (int offset = 18; offset <= 28; offset++) begin
            for (int p = 0; p < PORTS; p++) begin
                send_packet(p, 18, 256);
            end
            wait_cycles(40);
            for (int p = 0; p < PORTS; p++) begin
                send_item first_item;
                send_item second_item;
                grant_egress((p + 1) % PORTS, 0, 18, 9);
                first_item = make_packet(p, 19, random_length(1));
                first_item.not_before = cycle + offset;
                second_item = make_packet(p, 19, random_length(1));
                second_item.gap[0] = 2;
                send(p, first_item);
                send(p, second_item);
            end
            wait_idle(2000, 16);
        end
        for (int e = 0; e < PORTS; e++) begin
            no_returns[e] = 0;
        end
        restart_core();

        // Case (e): ingresses 1 and 3 stream 17-beat packets to egress 0, then the same on every
        // other egress from the ingresses one and three above it
        // A second pass gives each path 36 words, so that both ingresses keep packets waiting in
        // their buffers and every boundary finds both requesting. Packets from the buffer take 18
        // cycles, so that pass leaves out the spacing check.
        for (int pass = 0; pass < 2 * PORTS; pass++) begin
            e = pass % PORTS;
            words = pass < PORTS ? 18 : 36;
            pair = '{(e + 1) % PORTS, (e + 3) % PORTS};
            set_path(pair[0], 11, 1, e, 11, 0, 1, words);
            set_path(pair[1], 13, 1, e, 13, 0, 1, words);
            grant_egress(e, 0, 11, 60);
            grant_egress(e, 0, 13, 60);
            wait_cycles(30);
            arrivals[e].delete();
            for (int i = 0; i < 10; i++) begin
                send_packet(pair[0], 11, 256);
                send_packet(pair[1], 13, 256);
            end
            wait_idle();
            order = arrival_order(e);
            $display("egress %0d order %s", e, order);

            // Check each boundary at which the other ingress had a whole packet waiting for 20 cycles
            count = 0;
            for (int i = 1; i < arrivals[e].size(); i++) begin
                bit waiting;
                waiting = 0;
                for (int j = i; j < arrivals[e].size(); j++) begin
                    if (arrivals[e][j].ingress != arrivals[e][i - 1].ingress
                        && arrivals[e][j].item.last_cycle + 20 <= arrivals[e][i - 1].last_cycle) begin
                        waiting = 1;
                    end
                end
                if (waiting) begin
                    count++;
                    if (arrivals[e][i].ingress == arrivals[e][i - 1].ingress) begin
                        model.fail($sformatf("egress %0d: ingress %0d served twice in a row at packet %0d while the other waits",
                                             e, arrivals[e][i].ingress, i));
                    end
                    if (arrivals[e][i].first_cycle != arrivals[e][i - 1].last_cycle + 1) begin
                        model.fail($sformatf("egress %0d: %0d empty cycles at the boundary before packet %0d",
                                             e, arrivals[e][i].first_cycle - arrivals[e][i - 1].last_cycle - 1, i));
                    end
                end
                if (arrivals[e][i].last_cycle - arrivals[e][i].first_cycle > 17) begin
                    model.fail($sformatf("egress %0d: packet %0d takes %0d cycles", e, i,
                                         arrivals[e][i].last_cycle - arrivals[e][i].first_cycle + 1));
                end
            end
            if (count < 8) begin
                model.fail($sformatf("egress %0d: only %0d boundaries with both ingresses waiting", e, count));
            end
            spacing = real'(arrivals[e][arrivals[e].size() - 1].first_cycle - arrivals[e][0].first_cycle)
                      / real'(arrivals[e].size() - 1);
            $display("egress %0d: two ingresses with %0d words, mean spacing %0.2f cycles, %0d boundaries checked",
                     e, words, spacing, count);
            if (words == 18 && spacing > 18.0) begin
                model.fail($sformatf("egress %0d: shared by two ingresses, %0.2f cycles a packet", e, spacing));
            end
            set_path(pair[0], 11, 0, e, 11, 0, 1, words);
            set_path(pair[1], 13, 0, e, 13, 0, 1, words);
            wait_idle();
        end

        // Priority: three waiting requests behind a long packet, on every egress
        // Egress 4 takes the long packet from ingress 3 and the others from ingresses 2, 1 and 0 at
        // priorities 7, 3 and 0, which is the opposite of the round-robin order from ingress 3. The
        // other egresses take the same roles from the ingresses rotated with them.
        for (int e = PORTS - 1; e >= 0; e--) begin
            roles = '{(e + 4) % PORTS, (e + 3) % PORTS, (e + 2) % PORTS, (e + 1) % PORTS};
            role_paths = '{24, 22, 23, 21};
            set_path(roles[0], 24, 1, e, 24, 0, 1, 18);
            set_path(roles[1], 22, 1, e, 22, 7, 1, 8);
            set_path(roles[2], 23, 1, e, 23, 3, 1, 8);
            set_path(roles[3], 21, 1, e, 21, 0, 1, 8);
            grant_egress(e, 0, 24, 60);
            grant_egress(e, 0, 22, 30);
            grant_egress(e, 0, 23, 30);
            grant_egress(e, 0, 21, 30);
            wait_cycles(30);
            expected = $sformatf("%0d%0d%0d%0d", roles[0], roles[1], roles[2], roles[3]);
            for (int round = 0; round < 3; round++) begin
                arrivals[e].delete();
                send_packet(roles[0], 24, 256);
                for (int k = 0; k < 3; k++) begin
                    send_item item;
                    int role;
                    role = 1 + (round + k) % 3;
                    item = make_packet(roles[role], role_paths[role], random_length(2));
                    item.not_before = cycle + 6 + k;
                    send(roles[role], item);
                end
                wait_idle(2000, 20);
                order = arrival_order(e);
                if (order != expected) begin
                    model.fail($sformatf("egress %0d: ingress order %s, priorities give %s", e, order, expected));
                end
            end
            set_path(roles[0], 24, 0, e, 24, 0, 1, 18);
            set_path(roles[1], 22, 0, e, 22, 7, 1, 8);
            set_path(roles[2], 23, 0, e, 23, 3, 1, 8);
            set_path(roles[3], 21, 0, e, 21, 0, 1, 8);
        end

        // Weights: three ingresses at equal priority, all buffered before credits arrive
        weights = '{3, 1, 2};
        for (int i = 0; i < 3; i++) begin
            set_path(i, 25 + i, 1, 3, 25 + i, 2, weights[i], 12);
        end
        wait_cycles(30);
        arrivals[3].delete();
        for (int i = 0; i < 3; i++) begin
            for (int k = 0; k < 6; k++) begin
                send_packet(i, 25 + i, random_length(2));
            end
        end
        wait_cycles(80);
        if (arrivals[3].size() != 0) begin
            model.fail("egress 3 sent without credits");
        end
        grant_egress(3, 1, 0, 18);
        wait_idle();
        order = arrival_order(3);
        $display("egress 3 order %s with weights 3, 1, 2", order);
        run = 1;
        for (int i = 1; i <= arrivals[3].size(); i++) begin
            if (i < arrivals[3].size() && arrivals[3][i].ingress == arrivals[3][i - 1].ingress) begin
                run++;
            end else begin
                if (run > weights[arrivals[3][i - 1].ingress]) begin
                    model.fail($sformatf("egress 3: ingress %0d got %0d packets in one turn, weight %0d",
                                         arrivals[3][i - 1].ingress, run, weights[arrivals[3][i - 1].ingress]));
                end
                run = 1;
            end
        end
        for (int i = 0; i < 3; i++) begin
            set_path(i, 25 + i, 0, 3, 25 + i, 2, weights[i], 12);
        end
        stream_priority();
        settle_and_check();
    endtask

    // A tie after one that the buffer won goes to the new packet
    // On every ingress a path-24 packet of priority 7 waits passed over while a stream of two-beat
    // packets goes to the same egress, and its credit arrives at the same point of the stream in
    // three rounds. In the first round the stream has priority 3, so the buffered packet wins at
    // once. In the others the stream has priority 7 too. Every such round ends with a tie won by the
    // buffer, so the third starts on the new packet's turn and must let exactly one more stream
    // packet ahead of the buffered one than the first.
    task automatic tie_after_buffered();
        int ahead[3][PORTS];
        int e;
        longint start;
        send_item item;
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 20, 1, (p + 1) % PORTS, 20, 3, 1, 12);
            set_path(p, 21, 1, (p + 1) % PORTS, 21, 7, 1, 12);
            set_path(p, 24, 1, (p + 1) % PORTS, 24, 7, 1, 1);
        end

        // Hold the returns, so that no grant reaches an egress before the path-24 credit
        for (e = 0; e < PORTS; e++) begin
            no_returns[e] = 1;
            grant_egress(e, 0, 20, 20);
            grant_egress(e, 0, 21, 40);
        end
        wait_cycles(30);

        for (int round = 0; round < 3; round++) begin
            for (e = 0; e < PORTS; e++) begin
                arrivals[e].delete();
            end
            for (int p = 0; p < PORTS; p++) begin
                send_packet(p, 24, random_length(1));
            end
            wait_cycles(40);
            start = cycle + 2;
            for (int p = 0; p < PORTS; p++) begin
                for (int k = 0; k < 20; k++) begin
                    item = make_packet(p, round == 0 ? 20 : 21, random_length(2));
                    if (k == 0) begin
                        item.not_before = start;
                    end
                    send(p, item);
                end
            end
            for (e = 0; e < PORTS; e++) begin
                grant_egress(e, 0, 24, 1, start + 16);
            end
            wait_idle(3000, 20);

            // Count the stream's packets ahead of the buffered one
            for (int p = 0; p < PORTS; p++) begin
                e = (p + 1) % PORTS;
                ahead[round][p] = -1;
                foreach (arrivals[e][i]) begin
                    if (arrivals[e][i].hopid == 24) begin
                        ahead[round][p] = i;
                    end
                end
                if (ahead[round][p] < 1 || ahead[round][p] >= arrivals[e].size() - 1) begin
                    model.fail($sformatf("ingress %0d: the buffered packet left at %0d of %0d, not within the stream",
                                         p, ahead[round][p], arrivals[e].size()));
                end
            end
        end

        for (int p = 0; p < PORTS; p++) begin
            $display("ingress %0d: %0d, %0d and %0d stream packets ahead of the buffered one", p,
                     ahead[0][p], ahead[1][p], ahead[2][p]);
            if (ahead[2][p] != ahead[0][p] + 1) begin
                model.fail($sformatf("ingress %0d: a tie after one won by the buffer let %0d stream packets ahead, %0d with priority alone",
                                     p, ahead[2][p], ahead[0][p]));
            end
        end
        for (e = 0; e < PORTS; e++) begin
            no_returns[e] = 0;
        end
    endtask

    // Priority against a stream, on every egress and for every ordered pair of ingresses
    // One ingress sends eleven back-to-back two-beat packets at priority 7, and another a one-beat
    // packet at priority 0 once the stream holds the egress. The stream's next request is at every
    // boundary, and round robin from the streaming ingress would pick the other, so the one-beat
    // packet must leave last.
    task automatic stream_priority();
        bit late;
        for (int p = 0; p < PORTS; p++) begin
            for (int e = 0; e < PORTS; e++) begin
                set_path(p, e, 1, e, 10 + p, 7, 1, 11);
                set_path(p, 5 + e, 1, e, 20 + p, 0, 1, 1);
                grant_egress(e, 0, 10 + p, 44);
                grant_egress(e, 0, 20 + p, 20);
            end
        end
        wait_cycles(60);
        for (int e = 0; e < PORTS; e++) begin
            for (int high = 0; high < PORTS; high++) begin
                for (int low = 0; low < PORTS; low++) begin
                    send_item item;
                    if (low == high) begin
                        continue;
                    end
                    arrivals[e].delete();
                    for (int k = 0; k < 11; k++) begin
                        send_packet(high, e, random_length(2));
                    end
                    item = make_packet(low, 5 + e, random_length(1));
                    item.not_before = cycle + 8;
                    send(low, item);
                    wait_idle(1000, 12);
                    late = 0;
                    foreach (arrivals[e][k]) begin
                        if (arrivals[e][k].ingress == low && k != arrivals[e].size() - 1) begin
                            late = 1;
                        end
                    end
                    if (late || arrivals[e].size() != 12) begin
                        model.fail($sformatf("egress %0d: priority-0 packet of ingress %0d left among the priority-7 stream of ingress %0d (%s)",
                                             e, low, high, arrival_order(e)));
                    end
                end
            end
        end
        $display("priority against a stream: checked on every egress for every pair of ingresses");
    endtask

    // Two one-beat packets of a path, the first before its egress credit arrives
    task automatic refuse_first(int ingress, int hopid, int egress, int out_hopid, int gap, int offset);
        send_item first_item;
        send_item second_item;
        first_item = make_packet(ingress, hopid, random_length(1));
        second_item = make_packet(ingress, hopid, random_length(1));
        first_item.not_before = cycle + 2;
        second_item.gap[0] = gap;
        send(ingress, first_item);
        send(ingress, second_item);
        grant_egress(egress, 0, out_hopid, 1, cycle + 2 + offset);
        grant_egress(egress, 0, out_hopid, 1, cycle + 2 + offset + 12);
        wait_idle(1000, 16);
    endtask

    // Back-to-back 1-, 2-, 3- and 17-beat packets on one path
    task automatic test_back_to_back();
        int sizes[4];
        real spacing;
        send_item late;
        sizes = '{1, 2, 3, 17};
        start_test();
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 3, 1, (p + 1) % PORTS, 3, 0, 1, 24);
            grant_egress((p + 1) % PORTS, 0, 3, 200);
        end
        return_delay[1] = 1;
        wait_cycles(30);

        // One path, one size at a time
        foreach (sizes[s]) begin
            arrivals[1].delete();
            for (int i = 0; i < 12; i++) begin
                send_packet(0, 3, random_length(sizes[s]));
            end
            wait_idle(3000, 20);
            spacing = mean_spacing(1, sizes[s], 0);
            $display("%0d-beat packets back to back: %0.2f cycles apart", sizes[s], spacing);
            if (spacing > real'(sizes[s])) begin
                model.fail($sformatf("back-to-back %0d-beat packets of one path leave %0.2f cycles apart",
                                     sizes[s], spacing));
            end
        end

        // Every port at once, mixed sizes
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 16; i++) begin
                send_packet(p, 3, random_length(sizes[rng.range(0, 3)]));
            end
        end
        wait_idle();

        // A weight-255 turn that ran past its weight gives way at once
        set_path(3, 6, 1, 2, 6, 0, 255, 24);
        set_path(4, 6, 1, 2, 16, 0, 1, 8);
        grant_egress(2, 0, 6, 120);
        grant_egress(2, 0, 16, 8);
        wait_cycles(30);
        arrivals[2].delete();
        for (int i = 0; i < 300; i++) begin
            send_packet(3, 6, random_length(1));
        end
        wait_cycles(290);
        late = make_packet(4, 6, random_length(1));
        send(4, late);
        wait_idle(3000, 20);
        foreach (arrivals[2][i]) begin
            if (arrivals[2][i].ingress == 4) begin
                $display("weight 255: the other ingress left after %0d packets of the stream, %0d cycles after it arrived",
                         i, arrivals[2][i].first_cycle - arrivals[2][i].item.first_cycle);
                if (arrivals[2][i].first_cycle - arrivals[2][i].item.first_cycle > 10) begin
                    model.fail("egress 2 kept a weight-255 turn past its weight while another ingress waited");
                end
            end
        end

        // Case (d): first packet refused for credit, second would pass
        set_path(2, 26, 1, 3, 27, 0, 1, 8);
        no_returns[3] = 1;
        wait_cycles(30);
        for (int gap = 0; gap < 3; gap++) begin
            for (int offset = 2; offset < 10; offset++) begin
                refuse_first(2, 26, 3, 27, gap, offset);
            end
        end
        no_returns[3] = 0;

        // The same on every other ingress and egress, loopback included
        for (int e = 0; e < PORTS; e++) begin
            no_returns[e] = 1;
            for (int i = 0; i < PORTS; i++) begin
                if (i == 2 && e == 3) begin
                    continue;
                end
                set_path(i, 27, 1, e, 28, 0, 1, 8);
                wait_cycles(20);
                for (int offset = 2; offset < 10; offset++) begin
                    refuse_first(i, 27, e, 28, 0, offset);
                end
                set_path(i, 27, 0, e, 28, 0, 1, 8);
            end
            no_returns[e] = 0;
        end
        settle_and_check();
    endtask

    // Credit starvation, exact credits, the shared pool and credit errors
    task automatic test_credits();
        int egresses[4];
        int starved_hop;
        int overflow_hop;
        int done_count;
        longint start;
        egresses = '{0, 1, 2, 4};
        start_test();

        // Case (a) on every port, four paths of 16 words with pool 0 and no egress credits, then credits
        // Every packet has one or two beats, so each of the 64 buffer words ends a packet.
        for (int p = 0; p < PORTS; p++) begin
            for (int k = 0; k < 4; k++) begin
                set_path(p, 10 + k, 1, (p + 4) % PORTS, 10 + k, 0, 1, 16);
            end
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int k = 0; k < 4; k++) begin
                send_packet(p, 10 + k, random_length(1));
                for (int i = 0; i < 15; i++) begin
                    send_packet(p, 10 + k, random_length(2));
                end
            end
        end
        start = cycle;
        for (int p = 0; p < PORTS; p++) begin
            while (send_queue[p].size() > 0 || sending[p] != null) begin
                wait_cycles(1);
                if (cycle - start > 2000) begin
                    model.fail($sformatf("case (a): port %0d ran out of credits with the buffer allocated", p));
                    finish();
                end
            end
        end
        wait_cycles(60);
        for (int p = 0; p < PORTS; p++) begin
            if (arrivals[(p + 4) % PORTS].size() != 0) begin
                model.fail($sformatf("case (a): egress %0d sent without credits", (p + 4) % PORTS));
            end
            for (int k = 0; k < 4; k++) begin
                grant_egress((p + 4) % PORTS, 0, 10 + k, 16);
            end
        end
        restart_core();
        passed_over_every_path();
        restart_core();
        passed_over_frees_source();

        // Dedicated packets leave while the pool is granted again, on every port
        // Path 22 has no allocation, so each of its packets is charged to a pool of 4 words, and the
        // one-beat stream of path 23 around them leaves a dedicated packet in the cycles in which
        // the pool's returned words are granted.
        for (int p = 0; p < PORTS; p++) begin
            set_pool(p, 4);
            set_path(p, 22, 1, (p + 1) % PORTS, 22, 0, 1, 0);
            set_path(p, 23, 1, (p + 1) % PORTS, 23, 0, 1, 24);
            grant_egress((p + 1) % PORTS, 0, 22, 100);
            grant_egress((p + 1) % PORTS, 0, 23, 200);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 80; i++) begin
                send_packet(p, (i % 5 == 0) ? 22 : 23, random_length(1));
            end
        end
        restart_core();

        // Round robin drain while another path returns a word every cycle
        // Path 17 is disabled with a word returned to it, which must not take a turn.
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 17, 1, (p + 1) % PORTS, 17, 0, 1, 4);
        end
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 17, 0, (p + 1) % PORTS, 17, 0, 1, 4);
            send_packet(p, 17, random_length(1));
            set_path(p, 1, 1, (p + 1) % PORTS, 30, 0, 1, 24);
            grant_egress((p + 1) % PORTS, 0, 30, 200);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 120; i++) begin
                send_packet(p, 1, random_length(1));
            end
            wait_cycles(40);
            drain_watch[p] = 2;
            grant_seen[p][2] = -1;
            set_path(p, 2, 1, (p + 1) % PORTS, 29, 0, 1, 36);
            start = cycle;
            while (model.partner_dedicated[p][2] < 36 && cycle - start < 40) begin
                wait_cycles(1);
            end
            drain_watch[p] = -1;
            if (model.partner_dedicated[p][2] < 36) begin
                model.fail($sformatf("port %0d: only %0d of 36 words granted to a new path while another returns every cycle",
                                     p, model.partner_dedicated[p][2]));
            end
            if (send_queue[p].size() == 0) begin
                model.fail($sformatf("port %0d: the one-beat stream ended before the new path's grants were checked", p));
            end
        end
        restart_core();

        // Exact credits both ways: one word for each one-beat packet
        set_path(0, 2, 1, 1, 3, 0, 1, 1);
        grant_egress(1, 0, 3, 1);
        return_delay[1] = 3;

        // Dedicated first, shared when dedicated doesn't cover, both ways
        set_pool(1, 6);
        set_path(1, 7, 1, 2, 7, 0, 1, 1);
        grant_egress(2, 0, 7, 1);
        grant_egress(2, 1, 0, 10);
        return_delay[2] = 3;

        // Case (c): dedicated and shared charges meet credit returns
        set_pool(2, 2);
        set_path(2, 12, 1, 3, 12, 0, 1, 2);
        grant_egress(3, 0, 12, 100);

        // More than seven active paths of one port on the pool
        set_pool(3, 40);
        for (int k = 0; k < 10; k++) begin
            set_path(3, 20 + k, 1, egresses[k % 4], 20 + k, 0, 1, 2);
            grant_egress(egresses[k % 4], 0, 20 + k, 18);
        end

        // A path that returns credits every cycle, with more words than its credit loop takes
        set_path(4, 1, 1, 0, 30, 0, 1, 24);
        grant_egress(0, 0, 30, 100);
        wait_cycles(30);

        for (int i = 0; i < 10; i++) begin
            send_packet(0, 2, random_length(1));
        end
        for (int i = 0; i < 16; i++) begin
            send_packet(1, 7, random_length(rng.range(1, 4)), (i < 8) ? 30 : 0);
        end
        for (int i = 0; i < 24; i++) begin
            send_packet(2, 12, random_length(3), rng.range(0, 4));
        end
        for (int round = 0; round < 2; round++) begin
            for (int k = 0; k < 10; k++) begin
                send_packet(3, 20 + k, 256);
            end
        end
        for (int i = 0; i < 200; i++) begin
            send_packet(4, 1, random_length(1));
        end

        // Enable a 40-word path while the other path returns credits every cycle
        // The drain is round robin, so the new path gets every other grant at least.
        wait_cycles(20);
        set_path(4, 2, 1, 1, 31, 0, 1, 40);
        start = cycle;
        while (model.partner_dedicated[4][2] < 40 && cycle - start < 40) begin
            wait_cycles(1);
        end
        if (model.partner_dedicated[4][2] < 40) begin
            model.fail($sformatf("port 4: only %0d of 40 words granted to a new path while another returns every cycle",
                                 model.partner_dedicated[4][2]));
        end
        if (send_queue[4].size() == 0) begin
            model.fail("port 4: the one-beat stream ended before the new path's grants were checked");
        end
        wait_idle();
        model.check_settled();
        grant_egress(1, 0, 31, 40);
        for (int i = 0; i < 4; i++) begin
            send_packet(4, 2, 256);
        end
        wait_idle();
        if (race_cover == 0) begin
            model.fail("no packet was charged to the pool right after a dedicated send on a returned credit");
        end

        // Finding 7: a credit-starved priority-7 path does not block another path
        set_path(2, 14, 1, 3, 14, 7, 1, 4);
        set_path(2, 15, 1, 4, 15, 0, 1, 8);
        grant_egress(4, 0, 15, 30);
        wait_cycles(30);
        starved_hop = 14;
        send_packet(2, 14, random_length(3));
        send_packet(2, 14, random_length(3));
        arrivals[4].delete();
        for (int i = 0; i < 6; i++) begin
            send_packet(2, 15, random_length(3));
        end
        start = cycle;
        done_count = 0;
        while (done_count < 6) begin
            wait_cycles(1);
            done_count = 0;
            foreach (arrivals[4][i]) begin
                if (arrivals[4][i].ingress == 2 && arrivals[4][i].hopid == 15 && arrivals[4][i].last_cycle != 0) begin
                    done_count++;
                end
            end
            if (cycle - start > 600) begin
                model.fail($sformatf("port 2: path 15 blocked behind credit-starved path 14 (%0d of 6 out)",
                                     done_count));
                finish();
            end
        end
        grant_egress(3, 0, starved_hop, 4);
        wait_idle();

        // Grants that the switch must refuse and count
        overflow_hop = 19;
        grant_egress(0, 0, overflow_hop, 255);
        grant_egress(0, 0, overflow_hop, 1);
        grant_egress(0, 1, 0, 255 - model.egress_shared[0]);
        grant_egress(0, 1, 0, 3);
        if (model.paths < 64) begin
            grant_egress(0, 0, 63, 5);
            grant_egress(0, 0, model.paths, 1);
        end
        settle_and_check();
    endtask

    // Every path of every ingress passed over for credit, then released by one grant at its egress
    // One one-beat packet waits on path h of every ingress while no egress holds credits, so each is
    // withdrawn and passed over. Each egress then gets one one-word grant for its packet, three
    // cycles after the one before, and every packet must leave. A grant at any other egress must not
    // end a pass-over, so the case is repeated with the grants one cycle later, which changes which
    // of the other grants fall in the same cycle parity as a packet's own.
    task automatic passed_over_every_path();
        int egress;
        for (int p = 0; p < PORTS; p++) begin
            for (int h = 0; h < 32; h++) begin
                set_path(p, h, 1, (p + 1 + h % 4) % PORTS, h, sweep_priority(h), 1, 1);
            end
        end
        for (int e = 0; e < PORTS; e++) begin
            no_returns[e] = 1;
        end
        wait_cycles(30);
        for (int h = 0; h < 32; h++) begin
            for (int shift = 0; shift < 2; shift++) begin
                for (int e = 0; e < PORTS; e++) begin
                    arrivals[e].delete();
                end
                for (int p = 0; p < PORTS; p++) begin
                    send_packet(p, h, random_length(1));
                end
                wait_cycles(45 + shift);

                // Release the packets one grant at a time
                for (int p = 0; p < PORTS; p++) begin
                    egress = (p + 1 + h % 4) % PORTS;
                    if (arrivals[egress].size() != 0) begin
                        model.fail($sformatf("egress %0d sent path %0d of ingress %0d without credits", egress, h, p));
                    end
                    grant_egress(egress, 0, h, 1);
                    wait_cycles(3);
                end
                wait_cycles(35);
                for (int p = 0; p < PORTS; p++) begin
                    egress = (p + 1 + h % 4) % PORTS;
                    if (arrivals[egress].size() != 1) begin
                        model.fail($sformatf("ingress %0d path %0d: the packet passed over at egress %0d did not leave within 35 cycles of the last grant",
                                             p, h, egress));
                    end
                end
            end
        end
        $display("passed over on every path: every packet left after its own egress's grant");

        // Release the eight paths that share an egress one shared word at a time
        // Each ingress chooses among its passed-over paths by the priority of their entries, so
        // the packets must leave in falling priority. Only the path at priority 1 goes unchecked.
        // Every grant ends every pass-over at its egress, and each path that then fails the credit
        // check takes about 8 cycles to be passed over again, so the words are 90 cycles apart.
        for (int group = 0; group < 4; group++) begin
            for (int e = 0; e < PORTS; e++) begin
                arrivals[e].delete();
            end
            for (int p = 0; p < PORTS; p++) begin
                for (int h = group; h < 32; h += 4) begin
                    send_packet(p, h, random_length(1));
                end
            end
            wait_cycles(100);
            for (int word = 0; word < 8; word++) begin
                for (int e = 0; e < PORTS; e++) begin
                    grant_egress(e, 1, 0, 1);
                end
                wait_cycles(90);
            end
            for (int p = 0; p < PORTS; p++) begin
                egress = (p + 1 + group) % PORTS;
                if (arrivals[egress].size() != 8) begin
                    model.fail($sformatf("ingress %0d: %0d of 8 packets left egress %0d on one shared word each",
                                         p, arrivals[egress].size(), egress));
                end
                for (int i = 1; i < arrivals[egress].size(); i++) begin
                    if (sweep_priority(arrivals[egress][i].hopid) > sweep_priority(arrivals[egress][i - 1].hopid)) begin
                        model.fail($sformatf("ingress %0d: path %0d (priority %0d) left egress %0d after path %0d (priority %0d)",
                                             p, arrivals[egress][i].hopid, sweep_priority(arrivals[egress][i].hopid),
                                             egress, arrivals[egress][i - 1].hopid,
                                             sweep_priority(arrivals[egress][i - 1].hopid)));
                    end
                end
            end
        end
        for (int e = 0; e < PORTS; e++) begin
            no_returns[e] = 0;
        end
        $display("passed over on every path: buffered paths left in order of priority");
    endtask

    // Priority of path h in the passed-over sweep: 1 to 7 over each group of four paths, and 7 again
    function automatic int sweep_priority(int hopid);
        return hopid / 4 == 7 ? 7 : hopid / 4 + 1;
    endfunction

    // A path passed over for credit leaves its ingress's source to new packets
    // Path 20 of every ingress waits at priority 7 on an egress that has no credit for it, while path
    // 21 sends one-beat packets to another egress. Once path 20 is passed over, every path-21
    // packet must cut through. The starved egress is each egress in turn, and it must see no grant
    // meanwhile, because any grant there ends the pass-over. The ingress whose path 21 would lead
    // there sends to the next egress instead, after the ingress that uses it.
    task automatic passed_over_frees_source();
        int egress;
        for (int e = 0; e < PORTS; e++) begin
            grant_egress(e, 0, 21, 100);
        end
        for (int starved = 0; starved < PORTS; starved++) begin
            for (int p = 0; p < PORTS; p++) begin
                egress = (p + 1) % PORTS == starved ? (p + 2) % PORTS : (p + 1) % PORTS;
                set_path(p, 20, 1, starved, 24 + p, 7, 1, 2);
                set_path(p, 21, 1, egress, 21, 0, 1, 8);
            end
            wait_cycles(20);
            for (int p = 0; p < PORTS; p++) begin
                send_packet(p, 20, random_length(1));
            end
            wait_cycles(60);
            model.check_latency = 1;
            for (int p = 0; p < PORTS; p++) begin
                for (int i = 0; i < 8; i++) begin
                    send_item item;
                    item = make_packet(p, 21, random_length(1));
                    item.gap[0] = 3;
                    item.not_before = (p + 1) % PORTS == starved ? cycle + 50 : 0;
                    send(p, item);
                end
            end
            wait_cycles(130);
            model.check_latency = 0;
            for (int p = 0; p < PORTS; p++) begin
                grant_egress(starved, 0, 24 + p, 1);
            end
            wait_idle(2000, 20);
        end
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 20, 0, 0, 20, 7, 1, 2);
            set_path(p, 21, 0, (p + 1) % PORTS, 21, 0, 1, 8);
        end
        $display("passed over at every egress: the other path's packets cut through");
    endtask

    // Egress stalls
    task automatic test_stalls();
        int lasts[3];
        int during;
        longint stalled_done;
        int source;
        int winner;
        int loser;
        start_test();

        // A waiting buffered request is checked again when another ingress's grant spends its credits
        // Both one-beat packets wait behind a stalled packet with one shared word between them.
        // The priority-7 one takes it, and the other must be withdrawn until a second word arrives.
        for (int e = 0; e < PORTS; e++) begin
            source = (e + 1) % PORTS;
            loser = (e + 3) % PORTS;
            winner = (e + 4) % PORTS;
            set_path(source, 20, 1, e, 20, 0, 1, 9);
            set_path(winner, 21, 1, e, 21, 7, 1, 2);
            set_path(loser, 22, 1, e, 22, 0, 1, 2);
            grant_egress(e, 0, 20, 9);
            grant_egress(e, 1, 0, 1);
            wait_cycles(30);
            stall_beat[e] = 3;
            stall_length[e] = 40;
            stall_end[e] = 0;
            send_packet(source, 20, 256);
            wait_cycles(14);
            send_packet(winner, 21, random_length(1));
            send_packet(loser, 22, random_length(1));
            while (stall_end[e] == 0 || cycle < stall_end[e] + 30) begin
                wait_cycles(1);
            end
            grant_egress(e, 1, 0, 1);
            wait_idle(2000, 16);
            set_path(source, 20, 0, e, 20, 0, 1, 9);
            set_path(winner, 21, 0, e, 21, 7, 1, 2);
            set_path(loser, 22, 0, e, 22, 0, 1, 2);
        end
        restart_core();
        set_path(0, 3, 1, 1, 3, 0, 1, 18);
        set_path(2, 4, 1, 1, 4, 0, 1, 18);
        grant_egress(1, 0, 3, 100);
        grant_egress(1, 0, 4, 100);
        wait_cycles(30);

        // Ready low in each of the last three beats while another request waits
        for (int beat = 14; beat < 17; beat++) begin
            for (int length = 1; length <= 3; length++) begin
                send_item waiting;
                stall_beat[1] = beat;
                stall_length[1] = length;
                send_packet(0, 3, 256);
                waiting = make_packet(2, 4, random_length(rng.range(1, 17)));
                waiting.not_before = cycle + 3;
                send(2, waiting);
                wait_idle(2000, 16);
            end
        end

        // Ready low on first and middle beats, and on a one-beat packet
        for (int beat = 0; beat < 9; beat += 4) begin
            stall_beat[1] = beat;
            stall_length[1] = 1 + beat / 2;
            send_packet(0, 3, 256);
            send_packet(2, 4, random_length(1), 2);
            send_packet(2, 4, random_length(2));
            wait_idle(2000, 16);
        end

        // A cut-through packet diverted at its second-to-last beat, and at once a packet of the same
        // ingress to another egress, on every ingress and egress
        // Ready falls when beat 13 is on tx, so the skid register takes beat 14 and beat 15 is the
        // first written to the buffer. The last beat follows in the next cycle, and the next
        // packet's first beat in the one after, so no cycle between them completes the stall record.
        for (int e = 0; e < PORTS; e++) begin
            grant_egress(e, 0, 11, 40);
            grant_egress(e, 0, 12, 40);
        end
        for (int shift = 0; shift < PORTS; shift++) begin
            for (int p = 0; p < PORTS; p++) begin
                set_path(p, 11, 1, (p + shift) % PORTS, 11, 0, 1, 9);
                set_path(p, 12, 1, (p + shift + 1) % PORTS, 12, 0, 1, 2);
            end
            wait_cycles(20);
            for (int p = 0; p < PORTS; p++) begin
                stall_beat[(p + shift) % PORTS] = 13;
                stall_length[(p + shift) % PORTS] = 4;
                send_packet(p, 11, 256);
                send_packet(p, 12, random_length(1));
            end
            wait_idle(2000, 16);
        end
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 11, 0, p, 11, 0, 1, 9);
            set_path(p, 12, 0, p, 12, 0, 1, 2);
        end

        // Case (b): stalled low-priority packet to dp, priority-7 stream to another egress
        set_path(0, 6, 1, 4, 6, 0, 1, 18);
        set_path(0, 7, 1, 2, 7, 7, 1, 18);
        grant_egress(4, 0, 6, 40);
        grant_egress(2, 0, 7, 200);
        wait_cycles(30);
        arrivals[2].delete();
        arrivals[4].delete();
        stall_beat[4] = 5;
        stall_length[4] = 150;
        send_packet(0, 6, 256);
        for (int i = 0; i < 16; i++) begin
            send_packet(0, 7, 256);
        end
        wait_cycles(40);
        while (stall_end[4] == 0 || cycle < stall_end[4]) begin
            wait_cycles(1);
        end
        during = 0;
        foreach (arrivals[2][i]) begin
            if (arrivals[2][i].last_cycle != 0 && arrivals[2][i].last_cycle < stall_end[4]) begin
                during++;
            end
        end
        if (during < 4) begin
            model.fail($sformatf("case (b): only %0d priority-7 packets left egress 2 while dp stalled", during));
        end
        stalled_done = 0;
        while (stalled_done == 0 && cycle < stall_end[4] + 200) begin
            wait_cycles(1);
            if (arrivals[4].size() > 0 && arrivals[4][0].last_cycle != 0) begin
                stalled_done = arrivals[4][0].last_cycle;
            end
        end
        if (stalled_done == 0 || stalled_done > stall_end[4] + 80) begin
            model.fail($sformatf("case (b): the stalled packet finished %0d cycles after ready returned",
                                 stalled_done - stall_end[4]));
        end
        if (send_queue[0].size() == 0 && sending[0] == null) begin
            model.fail("case (b): the priority-7 stream ended before the stalled packet resumed");
        end
        wait_idle();

        // Case (g): a stalled packet resumes while its ingress waits on a busy egress
        set_path(0, 10, 1, 4, 10, 0, 1, 18);
        set_path(0, 8, 1, 2, 18, 0, 1, 18);
        set_path(1, 8, 1, 2, 8, 7, 1, 18);
        grant_egress(4, 0, 10, 20);
        grant_egress(2, 0, 18, 60);
        grant_egress(2, 0, 8, 100);
        wait_cycles(30);
        arrivals[2].delete();
        arrivals[4].delete();
        stall_end[4] = 0;
        for (int i = 0; i < 30; i++) begin
            send_packet(1, 8, 256);
        end
        wait_cycles(4);
        stall_beat[4] = 5;
        stall_length[4] = 150;
        send_packet(0, 10, 256);
        for (int i = 0; i < 4; i++) begin
            send_packet(0, 8, random_length(rng.range(1, 3)));
        end
        wait_cycles(40);
        while (stall_end[4] == 0 || cycle < stall_end[4]) begin
            wait_cycles(1);
        end
        stalled_done = 0;
        while (stalled_done == 0 && cycle < stall_end[4] + 200) begin
            wait_cycles(1);
            if (arrivals[4].size() > 0 && arrivals[4][0].last_cycle != 0) begin
                stalled_done = arrivals[4][0].last_cycle;
            end
        end
        if (stalled_done == 0 || stalled_done > stall_end[4] + 80) begin
            model.fail($sformatf("case (g): the stalled packet finished %0d cycles after ready returned",
                                 stalled_done - stall_end[4]));
        end
        if (send_queue[1].size() == 0) begin
            model.fail("case (g): the priority-7 stream to egress 2 ended before the stalled packet resumed");
        end
        foreach (arrivals[2][i]) begin
            if (arrivals[2][i].ingress == 0 && arrivals[2][i].first_cycle < stalled_done) begin
                model.fail("case (g): ingress 0 reached egress 2 past a priority-7 stream");
            end
        end
        wait_idle();

        // Random ready on every egress with traffic both ways
        all_ready(60);
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 9, 1, (p + 3) % PORTS, 9, rng.range(0, 7), 1, 20);
            grant_egress((p + 3) % PORTS, 0, 9, 60);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 12; i++) begin
                send_packet(p, 9, random_length(rng.range(1, 17)), rng.range(0, 2));
            end
        end
        wait_idle();
        all_ready(100);
        settle_and_check();
    endtask

    // Build a packet with flags or charge set by hand
    function automatic send_item forced_packet(int port, int charge_hopid, bit shared, bit deduct,
                                               int length, bit good_hec = 1, int header_hopid = -1,
                                               int nbeats = 0);
        send_item item;
        item = make_packet(port, charge_hopid, length, good_hec, header_hopid, nbeats);
        item.forced = 1;
        item.forced_shared = shared;
        item.forced_hopid = charge_hopid;
        item.deduct = deduct;
        return item;
    endfunction

    // Header, HopID and length errors
    task automatic test_errors();
        send_item item;
        logic [31:0] data;
        start_test();
        set_pool(1, 10);
        set_path(1, 5, 1, 2, 5, 0, 1, 18);
        set_path(1, 6, 0, 2, 6, 0, 1, 4);
        set_path(1, 7, 1, 6, 7, 0, 1, 4);
        set_path(1, 8, 1, 2, 8, 0, 1, 18);
        grant_egress(2, 0, 5, 100);
        grant_egress(2, 0, 8, 100);
        wait_cycles(30);

        // Bad HEC: one beat, three beats on the pool, 17 beats on a path of 18 words (case (f))
        send_packet(1, 5, 40);
        send(1, make_packet(1, 5, 0, 0));
        send(1, forced_packet(1, 5, 1, 1, 40, 0));
        send_packet(1, 5, 100, 3);
        send(1, make_packet(1, 8, 256, 0));
        wait_idle(3000, 20);

        check_port_counters(1);

        // Case (f): disable and enable the path that lost the packet
        set_path(1, 8, 0, 2, 8, 0, 1, 18);
        set_path(1, 8, 1, 2, 8, 0, 1, 18);
        wait_idle(3000, 20);
        send(1, make_packet(1, 8, 256, 0));
        wait_cycles(3);
        set_path(1, 8, 0, 2, 8, 0, 1, 18);
        set_path(1, 8, 1, 2, 8, 0, 1, 18);
        send(1, forced_packet(1, 8, 1, 1, 256, 0));
        send_packet(1, 8, 256);
        wait_idle(3000, 20);

        // Length above 256, and the precedence of the reasons
        send(1, make_packet(1, 5, 300, 1, -1, 5));
        send(1, make_packet(1, 5, 300, 0, -1, 3));
        send(1, forced_packet(1, 5, 1, 1, 400, 1, 100, 2));
        send_packet(1, 5, 20);

        wait_idle(3000, 20);
        check_port_counters(1);

        // Long dropped packets, framed by their flags, return ceil(b / 2) words
        // Packets of 31 beats or more are sent with +long_drops, which the errors run sets.
        send(1, make_packet(1, 5, 300, 1, -1, 29));
        send(1, make_packet(1, 5, 300, 0, -1, 30));
        if ($test$plusargs("long_drops")) begin
            send(1, make_packet(1, 5, 300, 1, -1, 31));
            send(1, make_packet(1, 5, 300, 0, -1, 34));
        end
        send_packet(1, 5, 20);
        wait_idle(3000, 20);
        model.check_settled();
        check_port_counters(1);

        // HopID errors, each counted on its own: above PATHS, disabled path, output port above 4,
        // charge HopID above PATHS
        send(1, forced_packet(1, 5, 1, 1, 20, 1, 100));
        wait_idle(3000, 20);
        reg_check(port_address(1, 8));
        send(1, forced_packet(1, 5, 1, 1, 0, 1, 2000));
        wait_idle(3000, 20);
        reg_check(port_address(1, 8));
        send(1, forced_packet(1, 6, 1, 1, 36, 1));
        wait_idle(3000, 20);
        reg_check(port_address(1, 8));
        send(1, make_packet(1, 7, 8));
        wait_idle(3000, 20);
        reg_check(port_address(1, 8));
        if (model.paths < 64) begin
            send(1, forced_packet(1, 63, 0, 0, 30, 1, 5));
            wait_idle(3000, 20);
            reg_check(port_address(1, 8));
            send(1, forced_packet(1, 63, 1, 1, 30, 1, 5));
            wait_idle(3000, 20);
            reg_check(port_address(1, 8));
        end
        send_packet(1, 5, 0);
        wait_idle(3000, 20);
        check_port_counters(1);

        // The same HopID errors back to back
        send(1, forced_packet(1, 5, 1, 1, 20, 1, 100));
        send(1, forced_packet(1, 5, 1, 1, 0, 1, 2000));
        send(1, forced_packet(1, 6, 1, 1, 36, 1));
        send(1, make_packet(1, 7, 8));
        if (model.paths < 64) begin
            send(1, forced_packet(1, 63, 0, 0, 30, 1, 5));
            send(1, forced_packet(1, 63, 1, 1, 30, 1, 5));
        end
        send_packet(1, 5, 0);
        wait_idle(3000, 20);
        check_port_counters(1);

        // Last flag early: set on beat 3 of 7, not on beat 7
        item = make_packet(1, 5, 100);
        item.last[2] = 1;
        item.last[6] = 0;
        send(1, item);

        // Last flag late: not on the final beat
        item = make_packet(1, 5, 50);
        item.last[3] = 0;
        send(1, item);
        send_packet(1, 5, 12);

        // First flag inside a packet
        item = make_packet(1, 5, 85);
        item.first[2] = 1;
        send(1, item);

        // A beat with no packet open
        item = forced_packet(1, 5, 0, 0, 0);
        item.first[0] = 0;
        item.gap[0] = 2;
        send(1, item);
        send_packet(1, 5, 60, 1);

        // A dropped packet ends before the next first beat
        item = make_packet(1, 5, 40, 0);
        item.last[2] = 0;
        send(1, item);
        send_packet(1, 5, 33);
        wait_idle(3000, 20);
        check_port_counters(1);

        // Dropped packets that pause after their first beat, or end at the next first beat, on every port
        // The rx register keeps the first flag through a pause, so a pause must not end the drop.
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 9, 1, (p + 1) % PORTS, 9, 0, 1, 9);
            grant_egress((p + 1) % PORTS, 0, 9, 40);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            item = make_packet(p, 9, 40, 0);
            item.gap[1] = 3;
            send(p, item);
            item = make_packet(p, 9, 40, 0);
            item.gap[1] = 2;
            item.last[2] = 0;
            send(p, item);
            send_packet(p, 9, 33, 2);
            item = make_packet(p, 9, 200, 0);
            item.last[12] = 0;
            send(p, item);
            send_packet(p, 9, 0);
        end
        wait_idle(3000, 20);
        model.check_settled();
        for (int p = 0; p < PORTS; p++) begin
            check_port_counters(p);
            set_path(p, 9, 0, (p + 1) % PORTS, 9, 0, 1, 9);
        end

        // Errors on another port while its partner sends normal traffic
        set_path(3, 2, 1, 0, 2, 0, 1, 12);
        grant_egress(0, 0, 2, 60);
        wait_cycles(30);
        for (int i = 0; i < 12; i++) begin
            send(3, make_packet(3, 2, random_length(rng.range(1, 6)), rng.range(0, 3) != 0));
        end
        settle_and_check();

        // Returns of credits that the partner never held: the held count stops at zero
        set_path(4, 5, 1, 2, 25, 0, 1, 4);
        grant_egress(2, 0, 25, 40);
        wait_cycles(30);
        send(4, forced_packet(4, 20, 0, 0, 256, 1, 5));
        send(4, forced_packet(4, 0, 1, 0, 200, 1, 5));
        wait_idle(3000, 20);
        set_path(4, 20, 1, 3, 20, 0, 1, 5);
        set_pool(4, 6);
        wait_idle(3000, 20);
        model.check_settled();

        // Error counters read, read again, then clear
        reg_check(port_address(1, 4));
        reg_check(port_address(1, 4));
        reg_write_word(port_address(1, 4), 32'hFFFF_FFFF);
        reg_read_word(port_address(1, 4), data);
        if (data !== 0) begin
            model.fail($sformatf("HEC_ERRORS reads %0d after a clear", data));
        end
        for (int offset = 4; offset <= 'h18; offset += 4) begin
            reg_write_word(port_address(1, offset), rng.next());
        end
        check_port_counters(1);
    endtask

    // Register map, and register access during traffic
    task automatic test_registers();
        int unlisted[9];
        int hops[5];
        logic [31:0] value;
        logic [31:0] data;
        int worst_wait;
        int idle_wait;
        int bound;
        start_test();

        // Unlisted addresses read 0 and ignore writes
        unlisted = '{16'h0004, 16'h00FC, 16'h011C, 16'h01A0, 16'h0FFC, 16'h1500, 16'h2000, 16'h8000, 16'hFFFC};
        foreach (unlisted[i]) begin
            reg_write_word(unlisted[i], 32'hFFFF_FFFF);
            reg_check(unlisted[i]);
        end
        reg_check(16'h0002);

        // POOL keeps seven bits
        for (int p = 0; p < PORTS; p++) begin
            set_pool(p, 32'hFFFF_FF80 | (p + 1));
            reg_check(port_address(p, 0));
        end

        // Path entries, also at and above PATHS, with the low address bits ignored
        hops = '{0, 1, model.paths - 1, model.paths, 63};
        for (int p = 0; p < PORTS; p++) begin
            foreach (hops[i]) begin
                if (hops[i] < 64 && (p == 0 || i % 2 == 0)) begin
                    value = rng.next();
                    value[27] = hops[i] >= model.paths;
                    value[6:0] = 7'(rng.range(0, 3));
                    reg_write_word(path_address(p, hops[i]), value);
                    reg_check(path_address(p, hops[i]));
                    if (p == 0) begin
                        reg_check(path_address(p, hops[i]) + 3);
                    end
                end
            end
        end

        // Enabled entries read back with their enable
        for (int p = 0; p < PORTS; p += 2) begin
            reg_write_word(path_address(p, 1), path_entry(1, (p + 1) % PORTS, 16, 1, 1, 2));
            reg_check(path_address(p, 1));
            reg_write_word(path_address(p, 1), path_entry(0, (p + 1) % PORTS, 16, 1, 1, 2));
            reg_check(path_address(p, 1));
        end
        reg_check(16'h0000);
        wait_idle(2000, 20);
        check_counters();

        // Counters: a read does not clear, a write does
        set_pool(2, 0);
        for (int i = 0; i < 3; i++) begin
            send(2, forced_packet(2, 9, 0, 0, random_length(1), 0));
        end
        wait_idle(2000, 20);
        reg_check(port_address(2, 4));
        reg_check(port_address(2, 4));
        reg_write_word(port_address(2, 4), 0);
        reg_check(port_address(2, 4));

        // Disable and enable a path under traffic
        set_pool(3, 10);
        set_path(3, 9, 1, 0, 9, 0, 1, 6);
        grant_egress(0, 0, 9, 200);
        wait_cycles(30);
        for (int i = 0; i < 120; i++) begin
            send_packet(3, 9, 12, 1);
        end
        wait_cycles(30);
        set_path(3, 9, 0, 0, 9, 0, 1, 6);
        wait_cycles(40);
        set_path(3, 9, 1, 0, 9, 0, 1, 6);
        wait_idle();

        // POOL raised, then lowered below the credits held
        set_path(4, 11, 1, 2, 11, 0, 1, 0);
        grant_egress(2, 0, 11, 100);
        set_pool(4, 4);
        wait_cycles(40);
        set_pool(4, 12);
        wait_cycles(40);
        if (model.partner_shared[4] != 12) begin
            model.fail($sformatf("port 4: partner holds %0d shared words after POOL rose to 12",
                                 model.partner_shared[4]));
        end
        set_pool(4, 2);
        for (int i = 0; i < 8; i++) begin
            send_packet(4, 11, random_length(3));
        end
        wait_idle();
        // Path-table reads during back-to-back one-beat packets on every port
        reg_check(path_address(0, 1));
        idle_wait = reg_last_cycles;
        bound = idle_wait + int'($ceil(17.0 * core_period_ns / mgmt_period_ns)) + 1;
        for (int p = 0; p < PORTS; p++) begin
            set_pool(p, 0);
            set_path(p, 10, 1, (p + 3) % PORTS, 10, 0, 1, 24);
            grant_egress((p + 3) % PORTS, 0, 10, 200);
        end
        wait_cycles(30);
        model.check_latency = 1;
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 480; i++) begin
                send_packet(p, 10, random_length(1));
            end
        end
        wait_cycles(20);

        // One read on each port, then a second one on two ports while the stream goes on
        worst_wait = 0;
        for (int i = 0; i < PORTS + 2; i++) begin
            reg_check(path_address(i % PORTS, 10));
            if (reg_last_cycles > worst_wait) begin
                worst_wait = reg_last_cycles;
            end
            if (reg_last_cycles > bound) begin
                model.fail($sformatf("path-table read of port %0d during one-beat traffic took %0d management cycles, %0d when idle",
                                     i % PORTS, reg_last_cycles, idle_wait));
            end
        end
        $display("path-table reads under traffic: longest %0d management cycles, %0d when idle", worst_wait, idle_wait);
        if (send_queue[0].size() == 0) begin
            model.fail("the one-beat stream ended before the register reads");
        end
        wait_idle();

        // One path-table read on each port while every one-beat packet reads the table
        // The packets alternate between paths 10 and 12, so no lookup reuses an entry, and each read
        // must displace a lookup after waiting 16 cycles.
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 12, 1, (p + 3) % PORTS, 12, 0, 1, 24);
            grant_egress((p + 3) % PORTS, 0, 12, 200);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 400; i++) begin
                send_packet(p, 10 + 2 * (i % 2), random_length(1));
            end
        end
        wait_cycles(20);
        worst_wait = 0;
        for (int p = 0; p < PORTS; p++) begin
            reg_check(path_address(p, 12));
            if (reg_last_cycles > worst_wait) begin
                worst_wait = reg_last_cycles;
            end
            if (reg_last_cycles > bound) begin
                model.fail($sformatf("path-table read of port %0d during one-beat traffic on two paths took %0d management cycles, %0d when idle",
                                     p, reg_last_cycles, idle_wait));
            end
        end
        $display("path-table reads under traffic on two paths: longest %0d management cycles", worst_wait);
        if (send_queue[PORTS - 1].size() == 0) begin
            model.fail("the two-path stream ended before the register reads");
        end
        wait_idle();
        model.check_latency = 0;
        $display("latency under register access: %0d cycles at most", model.max_latency);
        settle_and_check();
        for (int p = 0; p < PORTS; p++) begin
            reg_check(port_address(p, 0));
            reg_check(path_address(p, 10));
        end
        restart_core();
        reused_entry_priority();
        restart_core();
        rerouted_priority();
        settle_and_check();
    endtask

    // A path-table read in the cycle of a reused entry does not change the reusing packet's priority
    // A waiting read takes the first cycle without a table read. One-beat packets that alternate
    // between paths 7 and 8 read the table in every cycle, apart from the second of two packets of
    // path 5, which reuses the first's entry. The read of path 30's entry (priority 7) then takes
    // that cycle. Both path-5 packets (priority 0) and one of path 6 (priority 3) wait passed over
    // for the egress's shared credit, which its partner grants once and never returns, and the
    // path-6 packet must leave first. The pair is swept over 12 cycles of the stream, from the 4th,
    // because the cycle in which the read reaches the table is not seen at the pins.
    task automatic reused_entry_priority();
        int egress;
        int order_errors;
        for (int p = 0; p < PORTS; p++) begin
            egress = (p + 1) % PORTS;
            set_path(p, 5, 1, egress, 5, 0, 1, 4);
            set_path(p, 6, 1, egress, 6, 3, 1, 2);
            set_path(p, 7, 1, (p + 2) % PORTS, 7, 0, 1, 24);
            set_path(p, 8, 1, (p + 2) % PORTS, 8, 0, 1, 24);
            reg_write_word(path_address(p, 30), path_entry(0, egress, 30, 7, 1, 0));
            grant_egress((p + 2) % PORTS, 0, 7, 250);
            grant_egress((p + 2) % PORTS, 0, 8, 250);
            no_returns[egress] = 1;
            wait_cycles(30);
            order_errors = 0;
            for (int offset = 4; offset < 16; offset++) begin
                arrivals[egress].delete();
                send_packet(p, 6, random_length(1));
                wait_cycles(30);
                fork
                    reg_check(path_address(p, 30));
                join_none
                for (int i = 0; i < offset; i++) begin
                    send_packet(p, 7 + i % 2, random_length(1));
                end
                send_packet(p, 5, random_length(1));
                send_packet(p, 5, random_length(1));
                for (int i = 0; i < 6; i++) begin
                    send_packet(p, 7 + i % 2, random_length(1));
                end
                while (send_queue[p].size() > 0 || reg_busy) begin
                    wait_cycles(1);
                end
                wait_cycles(40);
                grant_egress(egress, 1, 0, 3);
                wait_idle(2000, 20);
                if (arrivals[egress].size() != 3 || arrivals[egress][0].hopid != 6) begin
                    order_errors++;
                    model.fail($sformatf("ingress %0d, pair at %0d: %0d packets at egress %0d, the first of path %0d, not the priority-3 one of path 6",
                                         p, offset, arrivals[egress].size(), egress,
                                         arrivals[egress].size() > 0 ? arrivals[egress][0].hopid : -1));
                end
            end
            set_path(p, 5, 0, egress, 5, 0, 1, 4);
            set_path(p, 6, 0, egress, 6, 3, 1, 2);
            set_path(p, 7, 0, (p + 2) % PORTS, 7, 0, 1, 24);
            set_path(p, 8, 0, (p + 2) % PORTS, 8, 0, 1, 24);
            wait_idle();
            no_returns[egress] = 0;
            $display("ingress %0d: priority 3 first in %0d of 12 reused-entry reads", p, 12 - order_errors);
        end
    endtask

    // A packet that a new route sends past its path's buffered packets leaves their priority as it was
    // Path 30 first leads to an egress without credits at priority 0, and path 31 waits there passed
    // over at priority 3. Path 30 is then moved to another egress at priority 7 while three of its
    // one-beat packets arrive back to back, the second reusing the first's entry, so that the write
    // can land in the second's cycle. The first two are then buffered for the old egress, and the
    // third cuts through to the new one. The queue takes a path's priority from its last queued
    // packet, so one shared word at a time at the old egress must let path 31 leave first. The
    // three packets are swept over 8 cycles of a stream that reads the table in every cycle, where
    // the write reaches the table after waiting less than 16 cycles.
    task automatic rerouted_priority();
        int old_egress;
        int new_egress;
        int stream_egress;
        int order_errors;
        int rounds;
        int split;
        for (int p = 0; p < PORTS; p++) begin
            old_egress = (p + 1) % PORTS;
            new_egress = (p + 2) % PORTS;
            stream_egress = (p + 3) % PORTS;
            set_path(p, 7, 1, stream_egress, 7, 0, 1, 24);
            set_path(p, 8, 1, stream_egress, 8, 0, 1, 24);
            set_path(p, 30, 1, old_egress, 30, 0, 1, 4);
            set_path(p, 31, 1, old_egress, 31, 3, 1, 2);
            grant_egress(stream_egress, 0, 7, 250);
            grant_egress(stream_egress, 0, 8, 250);
            grant_egress(new_egress, 0, 29, 250);
            no_returns[old_egress] = 1;
            wait_cycles(30);
            order_errors = 0;
            split = 0;
            for (int offset = 12; offset < 20; offset++) begin
                set_path(p, 30, 1, old_egress, 30, 0, 1, 4);
                arrivals[old_egress].delete();
                send_packet(p, 31, random_length(1));
                wait_cycles(25);

                // Move the path while its packets arrive
                fork
                    set_path(p, 30, 1, new_egress, 29, 7, 1, 4);
                join_none
                for (int i = 0; i < offset; i++) begin
                    send_packet(p, 7 + i % 2, random_length(1));
                end
                for (int i = 0; i < 3; i++) begin
                    send_packet(p, 30, random_length(1));
                end
                for (int i = 0; i < 6; i++) begin
                    send_packet(p, 7 + i % 2, random_length(1));
                end
                while (send_queue[p].size() > 0 || reg_busy) begin
                    wait_cycles(1);
                end
                wait_cycles(20);

                // Release the old egress one word at a time
                rounds = 0;
                while (model.outstanding_packets(0) > 0 && rounds < 6) begin
                    grant_egress(old_egress, 1, 0, 1);
                    wait_cycles(30);
                    rounds++;
                end
                wait_idle(2000, 20);
                if (arrivals[old_egress].size() == 0 || arrivals[old_egress][0].hopid != 31) begin
                    order_errors++;
                    model.fail($sformatf("ingress %0d, packets at %0d: %0d packets at egress %0d, the first of path %0d, not the priority-3 one of path 31",
                                         p, offset, arrivals[old_egress].size(), old_egress,
                                         arrivals[old_egress].size() > 0 ? arrivals[old_egress][0].hopid : -1));
                end
                if (arrivals[old_egress].size() == 3) begin
                    split++;
                end
            end
            set_path(p, 7, 0, stream_egress, 7, 0, 1, 24);
            set_path(p, 8, 0, stream_egress, 8, 0, 1, 24);
            set_path(p, 30, 0, old_egress, 30, 0, 1, 4);
            set_path(p, 31, 0, old_egress, 31, 3, 1, 2);
            wait_idle();
            no_returns[old_egress] = 0;
            $display("ingress %0d: priority 3 first in %0d of 8 reroutes, %0d of them split between the egresses",
                     p, 8 - order_errors, split);
        end
    endtask

    // Random traffic on a few paths of every port
    function automatic void start_traffic(int packets, int max_gap);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < packets; i++) begin
                send_packet(p, 3, random_length(rng.range(1, 17)), rng.range(0, max_gap));
            end
        end
    endfunction

    task automatic configure_traffic(int shift);
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 3, 1, (p + shift) % PORTS, 3, 0, 1, 18);
            grant_egress((p + shift) % PORTS, 0, 3, 100);
        end
        wait_cycles(30);
    endtask

    // Core reset alone, and in each cycle of a register transfer
    task automatic test_core_reset();
        logic [31:0] value;
        logic [31:0] data;
        longint req_cycle;
        longint end_cycle;
        int duration;
        int address;
        start_test();
        configure_traffic(1);
        set_pool(2, 4);
        start_traffic(30, 2);
        wait_cycles(150);

        // Core reset in mid-traffic, with beats and grants on the pins during it
        reset_noise = 1;
        core_reset_pulse(10);
        reset_noise = 0;

        // A packet in the first cycle of X_active on every port, to a disabled path
        for (int p = 0; p < PORTS; p++) begin
            send(p, forced_packet(p, 3, 0, 0, random_length(1)));
        end

        // An access in the first cycle after the reset
        reg_check(path_address(0, 3));
        reg_check(port_address(2, 0));
        wait_active();
        wait_idle(2000, 20);
        for (int p = 0; p < PORTS; p++) begin
            reg_check(port_address(p, 'h08));
        end
        check_port_counters(2);

        // Egress counters start at 0: nothing leaves before the partner grants
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 3, 1, (p + 1) % PORTS, 3, 0, 1, 18);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            arrivals[p].delete();
            send_packet(p, 3, random_length(2));
        end
        wait_cycles(80);
        for (int p = 0; p < PORTS; p++) begin
            if (arrivals[p].size() != 0) begin
                model.fail($sformatf("egress %0d sent after a core reset without credits", p));
            end
            grant_egress(p, 0, 3, 40);
        end
        wait_idle();
        model.check_settled();

        // Measure a transfer in core cycles
        req_cycle = 0;
        fork
            reg_write_word(path_address(1, 40), 32'h0123_4567 & 32'h07FF_FFFF);
            begin
                wait (reg_req);
                req_cycle = cycle;
                wait (reg_ack);
                wait (!reg_ack);
                end_cycle = cycle;
            end
        join
        duration = int'(end_cycle - req_cycle);
        $display("register transfer: %0d core cycles from request to the falling acknowledge", duration);

        // Core reset at each cycle of a transfer: writes, each read back by the next transfer
        for (int k = 0; k <= duration + 2; k++) begin
            address = path_address(1, 40 + (k / 2) % 8);
            value = rng.next() & 32'h07FF_FFFF;
            fork
                begin
                    if (k % 2 == 1) begin
                        reg_check(address);
                    end else begin
                        reg_write_word(address, value);
                    end
                end
                begin
                    wait (reg_req);
                    repeat (k) @(negedge core_clk);
                    core_reset_pulse(4);
                end
            join
            if (k % 8 == 0) begin
                reg_check('h0000);
            end
            wait_active();
        end
        reg_check(address);

        // Test mode: both reset pins act without their synchronizers
        test_mode = 1;
        wait_cycles(3);
        fork
            core_reset_pulse(4);
            mgmt_reset_pulse(4);
        join
        reg_check('h0000);
        wait_active();
        reg_check(port_address(0, 0));
        wait_cycles(2);
        test_mode = 0;
        wait_cycles(4);

        // Traffic after the resets
        configure_traffic(2);
        start_traffic(6, 2);
        settle_and_check();
    endtask

    // Management reset alone, and in each cycle of a transfer
    task automatic test_mgmt_reset();
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] rdata;
        bit done;
        int hop;
        start_test();
        configure_traffic(2);
        start_traffic(40, 6);

        // Give the entries known contents, since the SRAM starts at any value
        for (int k = 0; k < 12; k++) begin
            reg_write_word(path_address(0, 20 + k), rng.next() & 32'h07FF_FFFF);
        end
        reg_write_word(path_address(0, 50), rng.next() & 32'h07FF_FFFF);

        // Management reset in each cycle of a write, traffic running
        for (int k = 0; k < 12; k++) begin
            hop = 20 + k;
            old_value = model.entry[0][hop];
            new_value = rng.next() & 32'h07FF_FFFF;
            fork
                reg_access(1, path_address(0, hop), new_value, rdata, done);
                begin
                    wait (reg_req);
                    repeat (k) @(negedge mgmt_clk);
                    mgmt_reset_pulse(k % 2 == 0 ? 4 : 6);
                end
            join

            // An access in the first cycle after the reset
            reg_read_word(path_address(0, hop), data);
            if (done && data[27:0] !== new_value[27:0]) begin
                model.fail($sformatf("entry %0d reads %08h after an acknowledged write of %08h",
                                     hop, data, new_value));
            end
            if (data[27:0] === new_value[27:0]) begin
                model.entry[0][hop] = new_value[27:0];
            end else if (data[27:0] !== old_value[27:0]) begin
                model.fail($sformatf("entry %0d reads %08h after an abandoned write of %08h over %08h",
                                     hop, data, new_value, old_value));
            end
            reg_check(16'h0000);
        end

        // A request during the management reset is ignored
        old_value = model.entry[0][50];
        fork
            mgmt_reset_pulse(8);
            begin
                repeat (2) @(negedge mgmt_clk);
                reg_write = 1;
                reg_addr = 16'(path_address(0, 50));
                reg_wdata = ~old_value & 32'h07FF_FFFF;
                reg_req = 1;
                repeat (3) @(negedge mgmt_clk);
                reg_req = 0;
            end
        join
        repeat (6) @(negedge mgmt_clk);
        if (reg_ack) begin
            model.fail("reg_ack after a request made during the management reset");
        end
        reg_check(path_address(0, 50));
        settle_and_check();
    endtask

    // Both resets at their minimum length, alone and together, from a random start
    task automatic test_reset_both();
        start_test_min();
        configure_traffic(1);
        set_pool(4, 6);
        start_traffic(10, 3);

        // Core reset alone, 4 cycles, in mid-traffic
        wait_cycles(100);
        core_reset_pulse(4);
        reg_check('h0000);
        wait_active();
        wait_idle(2000, 20);
        check_port_counters(0);
        reg_check(port_address(4, 0));
        configure_traffic(3);
        start_traffic(6, 1);

        // Management reset alone, 4 cycles, in mid-transfer
        fork
            reg_check(path_address(2, 3));
            begin
                wait (reg_req);
                repeat (rng.range(0, 4)) @(negedge mgmt_clk);
                mgmt_reset_pulse(4);
            end
        join
        reg_check(path_address(2, 3));
        wait_idle();
        check_port_counters(2);

        // Both together, 4 cycles each, with random overlap
        for (int i = 0; i < 2; i++) begin
            start_traffic(4, 2);
            wait_cycles(rng.range(20, 80));
            fork
                core_reset_pulse(4);
                begin
                    #(rng.range(0, 4000) * 0.001ns);
                    mgmt_reset_pulse(4);
                end
            join
            reg_check(16'h0000);
            wait_active();
            configure_traffic(i + 1);
            start_traffic(4, 2);
            wait_idle();
            check_port_counters(3 + i);
        end
        settle_and_check();
    endtask

    // Fill every egress counter to 255, then one word more, which CREDIT_ERRORS must count
    // No register shows the counters, so this exposes any word that the switch gained or lost.
    task automatic audit_egress_credits();
        wait_idle();
        for (int e = 0; e < PORTS; e++) begin
            for (int h = 0; h < model.paths; h++) begin
                grant_egress(e, 0, h, 255 - model.egress_dedicated[e][h]);
                grant_egress(e, 0, h, 1);
            end
            grant_egress(e, 1, 0, 255 - model.egress_shared[e]);
            grant_egress(e, 1, 0, 1);
        end
        wait_idle();
        check_counters();
        $display("egress credit counters audited on %0d HopIDs and the pool of every egress", model.paths);
    endtask

    // Random traffic with random ready, priorities, weights and errors
    task automatic test_random();
        int egress_of[PORTS][HOPS];
        int allocation_of[PORTS][HOPS];
        int pool_of[PORTS];
        int most;
        bit enabled[PORTS][HOPS];
        int next_out[PORTS];
        int budget;
        int allocation;
        int hops[$];
        int hop;
        int stalled;
        send_item item;
        start_test();

        // Deep buffers: six paths a port with the rest of the buffer in the pool
        for (int p = 0; p < PORTS; p++) begin
            budget = 0;
            for (int k = 0; k < 6; k++) begin
                egress_of[p][k] = (p + 1 + rng.range(0, 3)) % PORTS;
                allocation = rng.range(2, 10);
                budget += allocation;
                set_path(p, 1 + k, 1, egress_of[p][k], 6 * p + k, rng.range(0, 7), rng.range(0, 3), allocation);
                grant_egress(egress_of[p][k], 0, 6 * p + k, rng.range(0, 20));
            end
            set_pool(p, 64 - budget);
            grant_egress(p, 1, 0, 60);
            return_delay[p] = rng.range(1, 8);
            ready_percent[p] = rng.range(50, 100);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 50; i++) begin
                hop = 1 + rng.range(0, 5);
                item = make_packet(p, hop, random_length(rng.range(1, 17)), rng.range(0, 19) != 0);
                item.gap[0] = rng.range(0, 4) == 0 ? rng.range(1, 20) : 0;
                send(p, item);
            end
        end
        wait_cycles(300);
        for (int p = 0; p < PORTS; p++) begin
            reg_check(path_address(p, 1 + rng.range(0, 5)));
        end
        settle_and_check();
        for (int p = 0; p < PORTS; p++) begin
            for (int k = 0; k < 6; k++) begin
                set_path(p, 1 + k, 0, egress_of[p][k], 0, 0, 1, 0);
            end
            set_pool(p, 0);
        end
        wait_idle();

        for (int round = 0; round < 3; round++) begin
            $display("random round %0d", round);

            // Enable a third of the HopIDs of every port, loopback included, with unique output HopIDs
            for (int e = 0; e < PORTS; e++) begin
                next_out[e] = 0;
            end
            for (int p = 0; p < PORTS; p++) begin
                budget = 64 - rng.range(4, 16);
                for (int h = 0; h < 32; h++) begin
                    enabled[p][h] = 0;
                    // Skip a disabled path whose partner still holds its words
                    if (h % 3 == round && budget > 0 && model.partner_dedicated[p][h] == 0) begin
                        egress_of[p][h] = rng.range(0, PORTS - 1);
                        if (next_out[egress_of[p][h]] >= 32) begin
                            continue;
                        end
                        allocation = rng.range(1, 9);
                        if (allocation > budget) begin
                            allocation = budget;
                        end
                        budget -= allocation;
                        allocation_of[p][h] = allocation;
                        enabled[p][h] = 1;
                        set_path(p, h, 1, egress_of[p][h], next_out[egress_of[p][h]], rng.range(0, 7),
                                 rng.range(0, 9) == 0 ? 255 : rng.range(0, 3), allocation);

                        // Some output HopIDs start without credits, to be granted later
                        if (rng.range(0, 3) != 0) begin
                            grant_egress(egress_of[p][h], 0, next_out[egress_of[p][h]], rng.range(1, 20));
                        end
                        next_out[egress_of[p][h]]++;
                    end
                end
                pool_of[p] = budget;
                set_pool(p, budget);
                grant_egress(p, 1, 0, rng.range(10, 60));
                return_delay[p] = rng.range(1, 8);
                ready_percent[p] = rng.range(50, 100);
            end
            wait_cycles(30);

            // Traffic on every enabled path, a few headers bad
            for (int p = 0; p < PORTS; p++) begin
                hops.delete();
                for (int h = 0; h < 32; h++) begin
                    if (enabled[p][h]) begin
                        hops.push_back(h);
                    end
                end
                if (hops.size() == 0) begin
                    continue;
                end
                for (int i = 0; i < 50; i++) begin
                    hop = hops[rng.range(0, hops.size() - 1)];
                    most = 2 * (allocation_of[p][hop] > pool_of[p] ? allocation_of[p][hop] : pool_of[p]);
                    item = make_packet(p, hop, random_length(rng.range(1, most > 17 ? 17 : most)),
                                       rng.range(0, 19) != 0);
                    item.gap[0] = rng.range(0, 4) == 0 ? rng.range(1, 20) : 0;
                    send(p, item);
                end
            end

            // A long stall on one egress, path-table reads on every port, then the missing credits
            wait_cycles(rng.range(20, 120));
            stalled = rng.range(0, PORTS - 1);
            stall_beat[stalled] = rng.range(0, 16);
            stall_length[stalled] = rng.range(20, 120);
            for (int p = 0; p < PORTS; p++) begin
                for (int h = 3 * rng.range(0, 10) + round; h < 32; h++) begin
                    if (enabled[p][h]) begin
                        reg_check(path_address(p, h));
                        break;
                    end
                end
            end
            for (int e = 0; e < PORTS; e++) begin
                for (int o = 0; o < next_out[e]; o++) begin
                    if (model.egress_dedicated[e][o] < 9) begin
                        grant_egress(e, 0, o, 18);
                    end
                end
            end
            settle_and_check();
            for (int p = 0; p < PORTS; p++) begin
                stall_beat[p] = -1;
            end

            // Disable this round's paths once their traffic has drained
            for (int p = 0; p < PORTS; p++) begin
                for (int h = 0; h < 32; h++) begin
                    if (enabled[p][h]) begin
                        set_path(p, h, 0, egress_of[p][h], 0, 0, 1, 0);
                    end
                end
                set_pool(p, 0);
            end
            wait_idle();

            // Packets on the disabled paths are dropped, and their returned credits are not granted again
            for (int p = 0; p < PORTS; p++) begin
                for (int h = 0; h < 32; h++) begin
                    if (enabled[p][h] && model.partner_dedicated[p][h] > 0) begin
                        most = 2 * model.partner_dedicated[p][h];
                        send_packet(p, h, random_length(rng.range(1, most > 17 ? 17 : most)));
                    end
                end
            end
            wait_idle();
        end

        // One path-table read on each port during back-to-back one-beat packets
        all_ready(100);
        for (int p = 0; p < PORTS; p++) begin
            set_path(p, 0, 1, (p + 2) % PORTS, 31, 0, 1, 24);
            grant_egress((p + 2) % PORTS, 0, 31, 200);
        end
        wait_cycles(30);
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 300; i++) begin
                send_packet(p, 0, random_length(1));
            end
        end
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++) begin
            reg_check(path_address((p + 3) % PORTS, 0));
        end
        settle_and_check();

        // Clear every counter of every port
        for (int p = 0; p < PORTS; p++) begin
            for (int offset = 4; offset <= 'h18; offset += 4) begin
                reg_write_word(port_address(p, offset), rng.next());
            end
        end
        check_counters();
    endtask

    // Run selection
    initial begin
        model = new();
        model.keep_going = $test$plusargs("keep_going");
        debug = $test$plusargs("debug");
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        rng = new(seed);
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        cycle = 0;
        checks_on = 0;
        race_cover = 0;
        reset_noise = 0;
        reg_busy = 0;
        core_reset_edges = 1000;
        mgmt_reset_count_low = 0;
        reg_req_seen = 0;
        for (int p = 0; p < PORTS; p++) begin
            send_queue[p] = {};
            grant_queue[p] = {};
            return_queue[p] = {};
            arrivals[p] = {};
            sending[p] = null;
            receiving[p] = null;
            no_returns[p] = 0;
            stall_end[p] = 0;
            return_delay[p] = 2;
            ready_percent[p] = 100;
            stall_beat[p] = -1;
            stall_length[p] = 0;
            stall_left[p] = 0;
            held_valid[p] = 0;
            active_low_edges[p] = 0;
            drain_watch[p] = -1;
            for (int h = 0; h < HOPS; h++) begin
                last_charge_kind[p][h] = 0;
                grant_seen[p][h] = -1;
            end
        end
        $display("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period_ns);
        case (test_name)
            "workload": test_workload();
            "latency": test_latency();
            "contention": test_contention();
            "backtoback": test_back_to_back();
            "credits": test_credits();
            "stalls": test_stalls();
            "errors": test_errors();
            "registers": test_registers();
            "reset_core": test_core_reset();
            "reset_mgmt": test_mgmt_reset();
            "reset_both": test_reset_both();
            "random": test_random();
            default: model.fail($sformatf("unknown test %s", test_name));
        endcase
        audit_egress_credits();
        finish();
    end

endmodule
