`ifndef EGRESS_MODULE
`define EGRESS_MODULE port_egress
`endif
`ifndef EGRESS_EXTRA
`define EGRESS_EXTRA
`endif

    // Egress outputs
    logic [4:0]      grant_ct;
    logic [4:0]      grant_buf;
    logic [4:0]      withdraw_buf;
    logic            accept;
    logic            credit_arrived;
    logic            lock_active;
    logic [4:0]      lock_select;
    logic            tx_valid;
    logic            tx_first;
    logic            tx_last;
    logic [127:0]    tx_data;
    logic            tx_charge_shared;
    logic [5:0]      tx_charge_hopid;
    logic            stat_credit_error;
    logic            stat_packet_out;

    `EGRESS_MODULE u_egress (
        .clk(clk), .rst(rst), .scan_en(1'b0), `EGRESS_EXTRA
        .req_ct(req_ct), .req_buf(req_buf), .req_cancel(req_cancel), .req_path(req_path),
        .req_out_hop(req_out_hop), .req_need(req_need), .req_priority(req_priority),
        .req_weight(req_weight), .req_hec(req_hec),
        .grant_ct(grant_ct), .grant_buf(grant_buf), .withdraw_buf(withdraw_buf),
        .accept(accept), .credit_arrived(credit_arrived),
        .lock_active(lock_active), .lock_select(lock_select),
        .xbar_valid(xbar_valid), .xbar_first(xbar_first), .xbar_last(xbar_last), .xbar_data(xbar_data),
        .tx_valid(tx_valid), .tx_first(tx_first), .tx_last(tx_last), .tx_data(tx_data),
        .tx_charge_shared(tx_charge_shared), .tx_charge_hopid(tx_charge_hopid), .tx_ready(tx_ready),
        .credit_rx_valid(credit_rx_valid), .credit_rx_shared(credit_rx_shared),
        .credit_rx_hopid(credit_rx_hopid), .credit_rx_count(credit_rx_count),
        .stat_credit_error(stat_credit_error), .stat_packet_out(stat_packet_out)
    );
