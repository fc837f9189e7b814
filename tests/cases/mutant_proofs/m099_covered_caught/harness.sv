// Egress that keeps ingress 2's buffered request after its credit check fails

module harness (
    `include "egress_inputs.svh"
);

    // Original and mutant on the same inputs, every output compared in every cycle
    `include "egress_ports.svh"

    logic [4:0]   mutant_grant_ct;
    logic [4:0]   mutant_grant_buf;
    logic [4:0]   mutant_withdraw_buf;
    logic         mutant_accept;
    logic         mutant_credit_arrived;
    logic         mutant_lock_active;
    logic [4:0]   mutant_lock_select;
    logic         mutant_tx_valid;
    logic         mutant_tx_first;
    logic         mutant_tx_last;
    logic [127:0] mutant_tx_data;
    logic         mutant_tx_charge_shared;
    logic [5:0]   mutant_tx_charge_hopid;
    logic         mutant_stat_credit_error;
    logic         mutant_stat_packet_out;

    port_egress_mutant u_mutant (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .req_ct(req_ct), .req_buf(req_buf), .req_cancel(req_cancel), .req_path(req_path),
        .req_out_hop(req_out_hop), .req_need(req_need), .req_priority(req_priority),
        .req_weight(req_weight), .req_hec(req_hec),
        .grant_ct(mutant_grant_ct), .grant_buf(mutant_grant_buf), .withdraw_buf(mutant_withdraw_buf),
        .accept(mutant_accept), .credit_arrived(mutant_credit_arrived),
        .lock_active(mutant_lock_active), .lock_select(mutant_lock_select),
        .xbar_valid(xbar_valid), .xbar_first(xbar_first), .xbar_last(xbar_last), .xbar_data(xbar_data),
        .tx_valid(mutant_tx_valid), .tx_first(mutant_tx_first), .tx_last(mutant_tx_last),
        .tx_data(mutant_tx_data), .tx_charge_shared(mutant_tx_charge_shared),
        .tx_charge_hopid(mutant_tx_charge_hopid), .tx_ready(tx_ready),
        .credit_rx_valid(credit_rx_valid), .credit_rx_shared(credit_rx_shared),
        .credit_rx_hopid(credit_rx_hopid), .credit_rx_count(credit_rx_count),
        .stat_credit_error(mutant_stat_credit_error), .stat_packet_out(mutant_stat_packet_out)
    );

    always_comb begin
        assert ({grant_ct, grant_buf, withdraw_buf, accept, credit_arrived, lock_active, lock_select,
                 tx_valid, tx_first, tx_last, tx_data, tx_charge_shared, tx_charge_hopid,
                 stat_credit_error, stat_packet_out}
             == {mutant_grant_ct, mutant_grant_buf, mutant_withdraw_buf, mutant_accept,
                 mutant_credit_arrived, mutant_lock_active, mutant_lock_select, mutant_tx_valid,
                 mutant_tx_first, mutant_tx_last, mutant_tx_data, mutant_tx_charge_shared,
                 mutant_tx_charge_hopid, mutant_stat_credit_error, mutant_stat_packet_out});
    end

endmodule
