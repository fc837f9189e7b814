// Transport switch reference model

package transport_switch_model;

    localparam int PORTS = 5;
    localparam int HOPS = 64;

    // Cycles in which a partner grant may not yet have reached the egress credit check
    localparam int GRANT_WINDOW = 10;

    // Cycles before a path-table write starts in which a lookup can already see it
    localparam int LOOKUP_MARGIN = 6;

    typedef enum int {
        FORWARD,
        DROP_HEC,
        DROP_LENGTH,
        DROP_HOPID
    } outcome_t;

    // CRC-8, x^8 + x^2 + x + 1, zero start, bit 31 first
    function automatic logic [7:0] header_hec(input logic [23:0] bits);
        logic [7:0] crc;
        logic feedback;
        crc = 8'h00;
        for (int i = 23; i >= 0; i--) begin
            feedback = crc[7] ^ bits[i];
            crc = {crc[6:0], 1'b0};
            if (feedback) begin
                crc = crc ^ 8'h07;
            end
        end
        return crc;
    endfunction

    function automatic logic [31:0] make_header(input logic [3:0] pdf, input logic [10:0] hopid,
                                                input logic [8:0] length);
        logic [23:0] upper;
        upper = {pdf, hopid, length};
        return {upper, header_hec(upper)};
    endfunction

    function automatic int beats_for_length(input int length);
        return (length + 4 + 15) / 16;
    endfunction

    function automatic int words_for_beats(input int beats);
        return (beats + 1) / 2;
    endfunction

    // Xorshift source, so that runs repeat whatever $urandom is seeded with
    class random_source;
        int unsigned state;

        function new(int unsigned seed);
            state = seed ^ 32'h9E37_79B9;
            if (state == 0) begin
                state = 1;
            end
        endfunction

        function int unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            return state;
        endfunction

        function int range(int low, int high);
            return low + int'(next() % (high - low + 1));
        endfunction

        function logic [127:0] wide();
            logic [127:0] value;
            value[31:0] = next();
            value[63:32] = next();
            value[95:64] = next();
            value[127:96] = next();
            return value;
        endfunction
    endclass

    // One packet as the ingress frames it
    class packet;
        int id;
        int ingress;
        logic [31:0] header;
        int hopid;
        int length;
        int nbeats;
        bit by_length;
        logic [127:0] beats[$];
        bit charge_shared;
        int charge_hopid;
        int charged_cost;
        outcome_t outcome;
        bit length_error;
        bit maybe;
        int window;
        bit window_disable;
        int egress;
        int out_hopid;
        bit has_alternative;
        int alternative_egress;
        int alternative_out_hopid;
        bit delivered;
        longint first_cycle;
        longint last_cycle;
        bit complete;

        // Expected egress beat, header rewritten
        function logic [127:0] expected_beat(int index);
            logic [127:0] value;
            logic [23:0] upper;
            value = beats[index];
            if (index == 0) begin
                upper = {header[31:28], 5'b0, out_hopid[5:0], header[16:8]};
                value[31:0] = {upper, header_hec(upper)};
            end
            return value;
        endfunction

        // Bytes of a beat that belong to the packet
        function logic [127:0] beat_mask(int index);
            int total;
            int valid_bytes;
            logic [127:0] mask;
            total = length + 4;
            valid_bytes = total - 16 * index;
            if (valid_bytes > 16) begin
                valid_bytes = 16;
            end
            mask = '0;
            for (int b = 0; b < valid_bytes; b++) begin
                mask[8*b +: 8] = 8'hFF;
            end
            return mask;
        endfunction
    endclass

    class switch_model;
        int paths;
        int errors;
        bit keep_going;
        longint cycle;

        // Register state
        logic [27:0] entry[PORTS][HOPS];
        bit enable[PORTS][HOPS];
        int allocation[PORTS][HOPS];
        int uncertain[PORTS][HOPS];
        int window_id[PORTS][HOPS];
        bit window_disable[PORTS][HOPS];
        int rerouting[PORTS][HOPS];
        logic [27:0] reroute_entry[PORTS][HOPS];
        int pool[PORTS];
        bit pool_writing[PORTS];

        // Counters
        int hec_errors[PORTS];
        int hopid_errors[PORTS];
        int length_errors[PORTS];
        int credit_errors[PORTS];
        int packets_in[PORTS];
        int packets_out[PORTS];

        // Window outcomes of enable and disable under traffic
        bit window_forwarded[int];
        bit window_dropped[int];
        int next_window;

        // Scoreboard by egress and output HopID
        // Keyed by egress * HOPS + output HopID: fixed arrays of queues are avoided for a Verilator fault
        packet expect_queue[int][$];
        int next_id;

        // Ingress framing
        packet open_packet[PORTS];

        // Switch as receiver: credits the partner holds and credits of packets still arriving
        int partner_dedicated[PORTS][HOPS];
        int partner_shared[PORTS];
        int arriving_dedicated[PORTS][HOPS];
        int arriving_shared[PORTS];
        int path_bound[PORTS][HOPS];
        int pool_bound[PORTS];
        bit path_grants_allowed[PORTS][HOPS];

        // Switch as sender: the partner's view of the switch's counters
        int egress_dedicated[PORTS][HOPS];
        int egress_shared[PORTS];
        longint egress_grant_cycle[PORTS][HOPS];

        // Latency of packets that met no contention
        longint max_latency;
        bit check_latency;

        function new();
            paths = 48;
            errors = 0;
            cycle = 0;
            next_id = 0;
            next_window = 1;
            max_latency = 0;
            check_latency = 0;
            for (int p = 0; p < PORTS; p++) begin
                for (int h = 0; h < HOPS; h++) begin
                    entry[p][h] = '0;
                end
            end
            core_reset();
        endfunction

        // Stop at the first mismatch unless asked to go on for diagnosis
        function void fail(string message);
            errors++;
            $display("BENCH FAIL at %0t ns, cycle %0d: %s", $realtime / 1000.0, cycle, message);
            if (!keep_going || errors > 20) begin
                $error("%s", message);
            end
        endfunction

        // Apply a core reset: path-table contents stay
        function void core_reset();
            for (int p = 0; p < PORTS; p++) begin
                pool[p] = 0;
                pool_bound[p] = 0;
                pool_writing[p] = 0;
                hec_errors[p] = 0;
                hopid_errors[p] = 0;
                length_errors[p] = 0;
                credit_errors[p] = 0;
                packets_in[p] = 0;
                packets_out[p] = 0;
                open_packet[p] = null;
                partner_shared[p] = 0;
                arriving_shared[p] = 0;
                egress_shared[p] = 0;
                for (int h = 0; h < HOPS; h++) begin
                    enable[p][h] = 0;
                    allocation[p][h] = 0;
                    uncertain[p][h] = 0;
                    rerouting[p][h] = 0;
                    path_bound[p][h] = 0;
                    path_grants_allowed[p][h] = 0;
                    partner_dedicated[p][h] = 0;
                    arriving_dedicated[p][h] = 0;
                    egress_dedicated[p][h] = 0;
                    egress_grant_cycle[p][h] = -1000;
                    expect_queue[p * HOPS + h].delete();
                end
            end
        endfunction

        function int saturate(int value);
            return (value > 'hFFFF) ? 'hFFFF : value;
        endfunction

        // Register map
        function logic [31:0] read_value(int address);
            int port;
            int offset;
            int hop;
            address = address & 'hFFFC;
            if (address == 0) begin
                return {16'h5254, 8'h01, 8'(paths)};
            end
            if (address >= 'h0100 && address < 'h01A0) begin
                port = (address - 'h0100) / 'h20;
                offset = (address - 'h0100) % 'h20;
                case (offset)
                    'h00: return 32'(pool[port]);
                    'h04: return 32'(hec_errors[port]);
                    'h08: return 32'(hopid_errors[port]);
                    'h0C: return 32'(length_errors[port]);
                    'h10: return 32'(credit_errors[port]);
                    'h14: return 32'(packets_in[port] & 'hFFFF);
                    'h18: return 32'(packets_out[port] & 'hFFFF);
                    default: return 0;
                endcase
            end
            if (address >= 'h1000 && address < 'h1500) begin
                port = (address - 'h1000) / 'h100;
                hop = (address % 'h100) / 4;
                return {4'b0, enable[port][hop], entry[port][hop][26:0]};
            end
            return 0;
        endfunction

        // Start of a register write: open lookup windows and widen credit bounds
        function void write_begin(int address, logic [31:0] data);
            int port;
            int hop;
            address = address & 'hFFFC;
            if (address >= 'h0100 && address < 'h01A0 && (address - 'h0100) % 'h20 == 0) begin
                port = (address - 'h0100) / 'h20;
                pool_writing[port] = 1;
                if (int'(data[6:0]) > pool_bound[port]) begin
                    pool_bound[port] = int'(data[6:0]);
                end
            end
            if (address >= 'h1000 && address < 'h1500) begin
                port = (address - 'h1000) / 'h100;
                hop = (address % 'h100) / 4;
                if (hop < paths && data[27] && !enable[port][hop]) begin
                    path_bound[port][hop] = int'(data[6:0]);
                    path_grants_allowed[port][hop] = 1;
                    window_id[port][hop] = next_window++;
                    window_disable[port][hop] = 0;
                    uncertain[port][hop]++;
                end
                if (hop < paths && data[27] && enable[port][hop] && int'(data[6:0]) > path_bound[port][hop]) begin
                    path_bound[port][hop] = int'(data[6:0]);
                end
                if (hop < paths && !data[27] && enable[port][hop]) begin
                    window_id[port][hop] = next_window++;
                    window_disable[port][hop] = 1;
                    uncertain[port][hop]++;
                end

                // A new route for an enabled path: packets until the write lands may take either
                if (hop < paths && data[27] && enable[port][hop] && data[26:18] != entry[port][hop][26:18]) begin
                    reroute_entry[port][hop] = data[27:0];
                    rerouting[port][hop]++;
                end
            end
        endfunction

        // Register write done (acknowledged)
        function void write_end(int address, logic [31:0] data);
            int port;
            int offset;
            int hop;
            address = address & 'hFFFC;
            if (address >= 'h0100 && address < 'h01A0) begin
                port = (address - 'h0100) / 'h20;
                offset = (address - 'h0100) % 'h20;
                case (offset)
                    'h00: begin
                        pool[port] = int'(data[6:0]);
                        pool_writing[port] = 0;
                    end
                    'h04: hec_errors[port] = 0;
                    'h08: hopid_errors[port] = 0;
                    'h0C: length_errors[port] = 0;
                    'h10: credit_errors[port] = 0;
                    'h14: packets_in[port] = 0;
                    'h18: packets_out[port] = 0;
                    default: ;
                endcase
            end
            if (address >= 'h1000 && address < 'h1500) begin
                port = (address - 'h1000) / 'h100;
                hop = (address % 'h100) / 4;
                entry[port][hop] = data[27:0];
                if (hop < paths && data[27]) begin
                    enable[port][hop] = 1;
                    allocation[port][hop] = int'(data[6:0]);
                end
                if (hop < paths && !data[27] && enable[port][hop]) begin
                    enable[port][hop] = 0;
                    path_grants_allowed[port][hop] = 0;
                end
            end
        endfunction

        // Close a lookup window some cycles after the write
        function void window_close(int address);
            int port;
            int hop;
            address = address & 'hFFFC;
            if (address >= 'h0100 && address < 'h01A0 && (address - 'h0100) % 'h20 == 0) begin
                pool_writing[(address - 'h0100) / 'h20] = 0;
            end
            if (address >= 'h1000 && address < 'h1500) begin
                port = (address - 'h1000) / 'h100;
                hop = (address % 'h100) / 4;
                if (uncertain[port][hop] > 0) begin
                    uncertain[port][hop]--;
                end
                if (rerouting[port][hop] > 0) begin
                    rerouting[port][hop]--;
                end
            end
        endfunction

        // Tighten the pool bound as held credits fall
        function void cycle_update();
            int held;
            for (int p = 0; p < PORTS; p++) begin
                held = partner_shared[p] + arriving_shared[p];
                if (!pool_writing[p] && pool_bound[p] > pool[p] && held < pool_bound[p]) begin
                    pool_bound[p] = (held > pool[p]) ? held : pool[p];
                end
            end
        endfunction

        // Ingress beat as driven on the rx pins
        function void rx_beat(int port, bit first, bit last, logic [127:0] data,
                              bit charge_shared, int charge_hopid, int charged_cost);
            packet item;
            item = open_packet[port];
            if (item != null) begin
                if (!item.by_length && first) begin
                    close_packet(port);
                    item = null;
                end
            end
            if (item == null) begin
                if (!first) begin
                    length_errors[port] = saturate(length_errors[port] + 1);
                    return;
                end
                start_packet(port, last, data, charge_shared, charge_hopid, charged_cost);
                return;
            end
            item.beats.push_back(data);
            if (item.by_length) begin
                if (first) begin
                    item.length_error = 1;
                end
                if (item.beats.size() == item.nbeats) begin
                    if (!last) begin
                        item.length_error = 1;
                    end
                    close_packet(port);
                end
            end else if (last) begin
                close_packet(port);
            end
        endfunction

        function void start_packet(int port, bit last, logic [127:0] data,
                                   bit charge_shared, int charge_hopid, int charged_cost);
            packet item;
            logic [27:0] route;
            bit hec_good;
            bit enabled;
            item = new();
            item.id = next_id++;
            item.ingress = port;
            item.header = data[31:0];
            item.hopid = int'(data[27:17]);
            item.length = int'(data[16:8]);
            item.charge_shared = charge_shared;
            item.charge_hopid = charge_hopid;
            item.charged_cost = charged_cost;
            item.first_cycle = cycle;
            item.beats.push_back(data);
            hec_good = header_hec(data[31:8]) == data[7:0];
            item.by_length = hec_good && item.length <= 256;
            item.nbeats = item.by_length ? beats_for_length(item.length) : 0;
            if (!hec_good) begin
                item.outcome = DROP_HEC;
            end else if (item.length > 256) begin
                item.outcome = DROP_LENGTH;
            end else if (item.hopid >= paths || charge_hopid >= paths) begin
                item.outcome = DROP_HOPID;
            end else begin
                route = entry[port][item.hopid];
                enabled = enable[port][item.hopid];
                if (uncertain[port][item.hopid] > 0 && route[26:24] <= 4) begin
                    item.maybe = 1;
                    item.window = window_id[port][item.hopid];
                    item.window_disable = window_disable[port][item.hopid];
                    item.outcome = FORWARD;
                end else if (!enabled || route[26:24] > 4) begin
                    item.outcome = DROP_HOPID;
                end else begin
                    item.outcome = FORWARD;
                end
                item.egress = int'(route[26:24]);
                item.out_hopid = int'(route[23:18]);
                if (item.outcome == FORWARD && !item.maybe && rerouting[port][item.hopid] > 0
                    && reroute_entry[port][item.hopid][26:24] <= 4) begin
                    item.has_alternative = 1;
                    item.alternative_egress = int'(reroute_entry[port][item.hopid][26:24]);
                    item.alternative_out_hopid = int'(reroute_entry[port][item.hopid][23:18]);
                end
            end

            // Count the decision
            case (item.outcome)
                DROP_HEC: hec_errors[port] = saturate(hec_errors[port] + 1);
                DROP_LENGTH: length_errors[port] = saturate(length_errors[port] + 1);
                DROP_HOPID: hopid_errors[port] = saturate(hopid_errors[port] + 1);
                default: begin
                    if (!item.maybe) begin
                        packets_in[port]++;
                    end
                    expect_queue[item.egress * HOPS + item.out_hopid].push_back(item);
                    if (item.has_alternative) begin
                        expect_queue[item.alternative_egress * HOPS + item.alternative_out_hopid].push_back(item);
                    end
                end
            endcase

            // Credits carried until the last beat is in
            if (charged_cost > 0) begin
                if (charge_shared) begin
                    arriving_shared[port] += charged_cost;
                end else if (charge_hopid < HOPS) begin
                    arriving_dedicated[port][charge_hopid] += charged_cost;
                end
            end

            open_packet[port] = item;
            if (item.by_length && item.nbeats == 1) begin
                if (!last) begin
                    item.length_error = 1;
                end
                close_packet(port);
            end else if (!item.by_length && last) begin
                close_packet(port);
            end
        endfunction

        function void close_packet(int port);
            packet item;
            item = open_packet[port];
            open_packet[port] = null;
            item.complete = 1;
            item.last_cycle = cycle;
            if (!item.by_length) begin
                item.nbeats = item.beats.size();
            end
            if (item.length_error) begin
                length_errors[port] = saturate(length_errors[port] + 1);
            end
            if (item.charged_cost > 0) begin
                if (item.charge_shared) begin
                    arriving_shared[port] -= item.charged_cost;
                end else if (item.charge_hopid < HOPS) begin
                    arriving_dedicated[port][item.charge_hopid] -= item.charged_cost;
                end
            end
        endfunction

        // Grant from the switch to its rx partner, already added to the partner's counters
        function void switch_grant(int port, bit shared, int hopid, int count);
            if (count < 1 || count > 15) begin
                fail($sformatf("port %0d credit_tx count %0d outside 1 to 15", port, count));
            end
            if (shared) begin
                if (partner_shared[port] + arriving_shared[port] > pool_bound[port]) begin
                    fail($sformatf("port %0d shared pool over-granted: partner holds %0d, %0d arriving, POOL allows %0d",
                                   port, partner_shared[port], arriving_shared[port], pool_bound[port]));
                end
                return;
            end
            if (hopid >= paths) begin
                fail($sformatf("port %0d credit_tx grant to HopID %0d at or above PATHS", port, hopid));
                return;
            end
            if (!path_grants_allowed[port][hopid]) begin
                fail($sformatf("port %0d credit_tx grant of %0d to disabled path %0d", port, count, hopid));
                return;
            end
            if (partner_dedicated[port][hopid] + arriving_dedicated[port][hopid] > path_bound[port][hopid]) begin
                fail($sformatf("port %0d path %0d over-granted: partner holds %0d, %0d arriving, allocation %0d",
                               port, hopid, partner_dedicated[port][hopid], arriving_dedicated[port][hopid],
                               path_bound[port][hopid]));
            end
        endfunction

        // Resolve packets of an enable or disable window
        function void resolve_drop(packet item);
            if (window_forwarded.exists(item.window) && !item.window_disable) begin
                fail($sformatf("packet %0d of port %0d HopID %0d dropped after a later-enabled packet was forwarded",
                               item.id, item.ingress, item.hopid));
            end
            window_dropped[item.window] = 1;
            hopid_errors[item.ingress] = saturate(hopid_errors[item.ingress] + 1);
        endfunction

        function void resolve_forward(packet item);
            if (window_dropped.exists(item.window) && item.window_disable) begin
                fail($sformatf("packet %0d of port %0d HopID %0d forwarded after an earlier one was dropped by disable",
                               item.id, item.ingress, item.hopid));
            end
            window_forwarded[item.window] = 1;
            packets_in[item.ingress]++;
        endfunction

        function bit first_beat_matches(packet item, logic [127:0] data);
            logic [127:0] mask;
            mask = item.beat_mask(0);
            return ((item.expected_beat(0) ^ data) & mask) == '0;
        endfunction

        // First beat on an egress: the packet that it must be
        function packet match_first(int egress, logic [127:0] data);
            int hop;
            int index;
            int route_hopid;
            packet item;
            if (data[27:23] != 0) begin
                fail($sformatf("egress %0d HopID field %0h is wider than 6 bits", egress, data[27:17]));
                return null;
            end
            hop = int'(data[22:17]);
            index = 0;
            while (expect_queue[egress * HOPS + hop].size() > index) begin
                item = expect_queue[egress * HOPS + hop][index];

                // Forget a rerouted packet's copy once the other route has delivered it
                if (item.delivered) begin
                    expect_queue[egress * HOPS + hop].delete(index);
                    continue;
                end

                // Try a rerouted packet on this route, and look past it when it is not this one
                if (item.has_alternative) begin
                    route_hopid = item.out_hopid;
                    item.out_hopid = hop;
                    if (first_beat_matches(item, data)) begin
                        expect_queue[egress * HOPS + hop].delete(index);
                        item.delivered = 1;
                        item.egress = egress;
                        return item;
                    end
                    item.out_hopid = route_hopid;
                    index++;
                    continue;
                end
                if (first_beat_matches(item, data)) begin
                    expect_queue[egress * HOPS + hop].delete(index);
                    if (item.maybe) begin
                        resolve_forward(item);
                    end
                    return item;
                end
                if (!item.maybe) begin
                    fail($sformatf("egress %0d HopID %0d: first beat %032h, expected packet %0d from port %0d: %032h (mask %032h)",
                                   egress, hop, data, item.id, item.ingress, item.expected_beat(0), item.beat_mask(0)));
                    return null;
                end
                expect_queue[egress * HOPS + hop].delete(index);
                resolve_drop(item);
            end
            fail($sformatf("egress %0d: unexpected packet with HopID %0d, first beat %032h", egress, hop, data));
            return null;
        endfunction

        // Drop the undelivered packets of closed windows
        function void resolve_remaining();
            packet item;
            for (int e = 0; e < PORTS; e++) begin
                for (int h = 0; h < HOPS; h++) begin
                    while (expect_queue[e * HOPS + h].size() > 0) begin
                        item = expect_queue[e * HOPS + h][0];
                        if (item.delivered) begin
                            void'(expect_queue[e * HOPS + h].pop_front());
                            continue;
                        end
                        if (!item.maybe || uncertain[item.ingress][item.hopid] != 0) begin
                            break;
                        end
                        void'(expect_queue[e * HOPS + h].pop_front());
                        resolve_drop(item);
                    end
                end
            end
        endfunction

        // Packets still to leave; those that may have been dropped count only when asked
        function int outstanding_packets(bit with_maybe = 1);
            int count;
            count = 0;
            for (int e = 0; e < PORTS; e++) begin
                for (int h = 0; h < HOPS; h++) begin
                    for (int i = 0; i < expect_queue[e * HOPS + h].size(); i++) begin
                        if (expect_queue[e * HOPS + h][i].delivered) begin
                            continue;
                        end
                        if (with_maybe || !expect_queue[e * HOPS + h][i].maybe) begin
                            count++;
                        end
                    end
                end
            end
            return count;
        endfunction

        function void report_outstanding();
            packet item;
            for (int e = 0; e < PORTS; e++) begin
                for (int h = 0; h < HOPS; h++) begin
                    for (int i = 0; i < expect_queue[e * HOPS + h].size(); i++) begin
                        item = expect_queue[e * HOPS + h][i];
                        if (item.delivered) begin
                            continue;
                        end
                        $display("  egress %0d HopID %0d: packet %0d from port %0d HopID %0d, %0d beats, sent at cycle %0d%s",
                                 e, h, item.id, item.ingress, item.hopid, item.nbeats, item.first_cycle,
                                 item.maybe ? " (may drop)" : "");
                    end
                end
            end
        endfunction

        // Grant from the tx partner to the switch; returns whether the switch must apply it
        function bit partner_grant(int port, bit shared, int hopid, int count);
            if (shared) begin
                if (egress_shared[port] + count > 255) begin
                    credit_errors[port] = saturate(credit_errors[port] + 1);
                    return 0;
                end
                egress_shared[port] += count;
                return 1;
            end
            if (hopid >= paths || egress_dedicated[port][hopid] + count > 255) begin
                credit_errors[port] = saturate(credit_errors[port] + 1);
                return 0;
            end
            egress_dedicated[port][hopid] += count;
            egress_grant_cycle[port][hopid] = cycle;
            return 1;
        endfunction

        // Charge stated by the switch with a first beat
        function void egress_charge(int port, packet item, bit shared, int hopid);
            int cost;
            cost = words_for_beats(item.nbeats);
            if (hopid != item.out_hopid) begin
                fail($sformatf("egress %0d packet %0d: charge HopID %0d, output HopID %0d",
                               port, item.id, hopid, item.out_hopid));
            end
            if (shared) begin
                if (egress_shared[port] < cost) begin
                    fail($sformatf("egress %0d packet %0d sent on the shared pool with %0d words for %0d",
                                   port, item.id, egress_shared[port], cost));
                end
                if (egress_dedicated[port][item.out_hopid] >= cost
                    && cycle - egress_grant_cycle[port][item.out_hopid] > GRANT_WINDOW) begin
                    fail($sformatf("egress %0d packet %0d charged the shared pool while HopID %0d holds %0d words for %0d",
                                   port, item.id, item.out_hopid, egress_dedicated[port][item.out_hopid], cost));
                end
                egress_shared[port] -= cost;
            end else begin
                if (egress_dedicated[port][item.out_hopid] < cost) begin
                    fail($sformatf("egress %0d packet %0d sent on HopID %0d with %0d words for %0d",
                                   port, item.id, item.out_hopid, egress_dedicated[port][item.out_hopid], cost));
                end
                egress_dedicated[port][item.out_hopid] -= cost;
            end
            packets_out[port]++;
        endfunction

        // Credits settled after traffic: each enabled path holds its allocation, the pool POOL
        function void check_settled();
            for (int p = 0; p < PORTS; p++) begin
                for (int h = 0; h < paths; h++) begin
                    if (enable[p][h] && uncertain[p][h] == 0 && partner_dedicated[p][h] != allocation[p][h]) begin
                        fail($sformatf("port %0d path %0d: partner holds %0d words after traffic, allocation %0d",
                                       p, h, partner_dedicated[p][h], allocation[p][h]));
                    end
                end
                if (pool_bound[p] == pool[p] && partner_shared[p] != pool[p]) begin
                    fail($sformatf("port %0d: partner holds %0d shared words after traffic, POOL %0d",
                                   p, partner_shared[p], pool[p]));
                end
                if (partner_shared[p] > pool_bound[p]) begin
                    fail($sformatf("port %0d: partner holds %0d shared words, more than allowed (%0d)",
                                   p, partner_shared[p], pool_bound[p]));
                end
            end
        endfunction
    endclass

endpackage
