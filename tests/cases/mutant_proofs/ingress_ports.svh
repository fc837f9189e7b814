    // Ingress outputs
    logic            credit_tx_valid;
    logic            credit_tx_shared;
    logic [5:0]      credit_tx_hopid;
    logic [3:0]      credit_tx_count;
    logic            lookup_valid;
    logic [5:0]      lookup_index;
    logic            lookup_same;
    logic            stat_hec_error;
    logic            stat_hopid_error;
    logic            stat_length_error;
    logic            stat_packet_in;
    logic [4:0]      req_buf;
    logic [4:0]      req_cancel;
    logic [5:0]      req_path;
    logic [5:0]      req_out_hop;
    logic [3:0]      req_need;
    logic [2:0]      req_priority;
    logic [7:0]      req_weight;
    logic [7:0]      req_hec;
    logic [4:0]      src_valid;
    logic            src_first;
    logic            src_last;
    logic [127:0]    src_data;

    `INGRESS_MODULE u_ingress (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .rx_valid(rx_valid), .rx_first(rx_first), .rx_last(rx_last), .rx_data(rx_data),
        .rx_charge_shared(rx_charge_shared), .rx_charge_hopid(rx_charge_hopid),
        .credit_tx_valid(credit_tx_valid), .credit_tx_shared(credit_tx_shared),
        .credit_tx_hopid(credit_tx_hopid), .credit_tx_count(credit_tx_count),
        .lookup_valid(lookup_valid), .lookup_index(lookup_index), .lookup_entry(lookup_entry),
        .lookup_same(lookup_same), .entry_reused(entry_reused), .cfg_urgent(cfg_urgent),
        .path_enable(path_enable), .enable_change_valid(enable_change_valid),
        .enable_change_index(enable_change_index), .enable_change_on(enable_change_on),
        .enable_change_allocation(enable_change_allocation), .pool(pool),
        .stat_hec_error(stat_hec_error), .stat_hopid_error(stat_hopid_error),
        .stat_length_error(stat_length_error), .stat_packet_in(stat_packet_in),
        .req_ct(req_ct), .req_buf(req_buf), .req_cancel(req_cancel), .req_path(req_path),
        .req_out_hop(req_out_hop), .req_need(req_need), .req_priority(req_priority),
        .req_weight(req_weight), .req_hec(req_hec),
        .grant_ct(grant_ct), .grant_buf(grant_buf), .withdraw_buf(withdraw_buf), .accept(accept),
        .credit_arrived(credit_arrived), .credit_arrived_last(credit_arrived_last),
        .src_valid(src_valid), .src_first(src_first), .src_last(src_last), .src_data(src_data)
    );
