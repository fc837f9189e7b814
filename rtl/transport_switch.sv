// Transport switch
module transport_switch #(
    parameter int PATHS = 32
) (
    // clocks and resets
    input  logic         core_clk,
    input  logic         mgmt_clk,
    input  logic         core_rst_n,
    input  logic         mgmt_rst_n,

    // port lane_up
    input  logic          lane_up_rx_valid,
    input  logic          lane_up_rx_first,
    input  logic          lane_up_rx_last,
    input  logic [127:0]  lane_up_rx_data,
    input  logic          lane_up_rx_charge_shared,
    input  logic [5:0]    lane_up_rx_charge_hopid,
    output logic          lane_up_tx_valid,
    output logic          lane_up_tx_first,
    output logic          lane_up_tx_last,
    output logic [127:0]  lane_up_tx_data,
    output logic          lane_up_tx_charge_shared,
    output logic [5:0]    lane_up_tx_charge_hopid,
    input  logic          lane_up_tx_ready,
    output logic          lane_up_credit_tx_valid,
    output logic          lane_up_credit_tx_shared,
    output logic [5:0]    lane_up_credit_tx_hopid,
    output logic [3:0]    lane_up_credit_tx_count,
    input  logic          lane_up_credit_rx_valid,
    input  logic          lane_up_credit_rx_shared,
    input  logic [5:0]    lane_up_credit_rx_hopid,
    input  logic [3:0]    lane_up_credit_rx_count,
    output logic          lane_up_active,

    // port lane_down0
    input  logic          lane_down0_rx_valid,
    input  logic          lane_down0_rx_first,
    input  logic          lane_down0_rx_last,
    input  logic [127:0]  lane_down0_rx_data,
    input  logic          lane_down0_rx_charge_shared,
    input  logic [5:0]    lane_down0_rx_charge_hopid,
    output logic          lane_down0_tx_valid,
    output logic          lane_down0_tx_first,
    output logic          lane_down0_tx_last,
    output logic [127:0]  lane_down0_tx_data,
    output logic          lane_down0_tx_charge_shared,
    output logic [5:0]    lane_down0_tx_charge_hopid,
    input  logic          lane_down0_tx_ready,
    output logic          lane_down0_credit_tx_valid,
    output logic          lane_down0_credit_tx_shared,
    output logic [5:0]    lane_down0_credit_tx_hopid,
    output logic [3:0]    lane_down0_credit_tx_count,
    input  logic          lane_down0_credit_rx_valid,
    input  logic          lane_down0_credit_rx_shared,
    input  logic [5:0]    lane_down0_credit_rx_hopid,
    input  logic [3:0]    lane_down0_credit_rx_count,
    output logic          lane_down0_active,

    // port lane_down1
    input  logic          lane_down1_rx_valid,
    input  logic          lane_down1_rx_first,
    input  logic          lane_down1_rx_last,
    input  logic [127:0]  lane_down1_rx_data,
    input  logic          lane_down1_rx_charge_shared,
    input  logic [5:0]    lane_down1_rx_charge_hopid,
    output logic          lane_down1_tx_valid,
    output logic          lane_down1_tx_first,
    output logic          lane_down1_tx_last,
    output logic [127:0]  lane_down1_tx_data,
    output logic          lane_down1_tx_charge_shared,
    output logic [5:0]    lane_down1_tx_charge_hopid,
    input  logic          lane_down1_tx_ready,
    output logic          lane_down1_credit_tx_valid,
    output logic          lane_down1_credit_tx_shared,
    output logic [5:0]    lane_down1_credit_tx_hopid,
    output logic [3:0]    lane_down1_credit_tx_count,
    input  logic          lane_down1_credit_rx_valid,
    input  logic          lane_down1_credit_rx_shared,
    input  logic [5:0]    lane_down1_credit_rx_hopid,
    input  logic [3:0]    lane_down1_credit_rx_count,
    output logic          lane_down1_active,

    // port tunnel
    input  logic          tunnel_rx_valid,
    input  logic          tunnel_rx_first,
    input  logic          tunnel_rx_last,
    input  logic [127:0]  tunnel_rx_data,
    input  logic          tunnel_rx_charge_shared,
    input  logic [5:0]    tunnel_rx_charge_hopid,
    output logic          tunnel_tx_valid,
    output logic          tunnel_tx_first,
    output logic          tunnel_tx_last,
    output logic [127:0]  tunnel_tx_data,
    output logic          tunnel_tx_charge_shared,
    output logic [5:0]    tunnel_tx_charge_hopid,
    input  logic          tunnel_tx_ready,
    output logic          tunnel_credit_tx_valid,
    output logic          tunnel_credit_tx_shared,
    output logic [5:0]    tunnel_credit_tx_hopid,
    output logic [3:0]    tunnel_credit_tx_count,
    input  logic          tunnel_credit_rx_valid,
    input  logic          tunnel_credit_rx_shared,
    input  logic [5:0]    tunnel_credit_rx_hopid,
    input  logic [3:0]    tunnel_credit_rx_count,
    output logic          tunnel_active,

    // port dp
    input  logic          dp_rx_valid,
    input  logic          dp_rx_first,
    input  logic          dp_rx_last,
    input  logic [127:0]  dp_rx_data,
    input  logic          dp_rx_charge_shared,
    input  logic [5:0]    dp_rx_charge_hopid,
    output logic          dp_tx_valid,
    output logic          dp_tx_first,
    output logic          dp_tx_last,
    output logic [127:0]  dp_tx_data,
    output logic          dp_tx_charge_shared,
    output logic [5:0]    dp_tx_charge_hopid,
    input  logic          dp_tx_ready,
    output logic          dp_credit_tx_valid,
    output logic          dp_credit_tx_shared,
    output logic [5:0]    dp_credit_tx_hopid,
    output logic [3:0]    dp_credit_tx_count,
    input  logic          dp_credit_rx_valid,
    input  logic          dp_credit_rx_shared,
    input  logic [5:0]    dp_credit_rx_hopid,
    input  logic [3:0]    dp_credit_rx_count,
    output logic          dp_active,

    // register port
    input  logic          reg_req,
    input  logic          reg_write,
    input  logic [15:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,

    // test
    input  logic          scan_en,
    input  logic          test_mode,
    // Scan inputs are connected when the chains are stitched
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]   scan_out
);

    localparam int PORTS = 5;

    // Reset synchronizers
    logic core_rst;
    logic mgmt_rst;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst      (core_rst)
    );

    reset_sync u_mgmt_reset (
        .clk      (mgmt_clk),
        .rst_n_in (mgmt_rst_n),
        .test_mode(test_mode),
        .rst      (mgmt_rst)
    );

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    // Port pins gathered by port number
    logic [PORTS-1:0]        rx_valid;
    logic [PORTS-1:0]        rx_first;
    logic [PORTS-1:0]        rx_last;
    logic [PORTS-1:0][127:0] rx_data;
    logic [PORTS-1:0]        rx_charge_shared;
    logic [PORTS-1:0][5:0]   rx_charge_hopid;
    logic [PORTS-1:0]        tx_valid;
    logic [PORTS-1:0]        tx_first;
    logic [PORTS-1:0]        tx_last;
    logic [PORTS-1:0][127:0] tx_data;
    logic [PORTS-1:0]        tx_charge_shared;
    logic [PORTS-1:0][5:0]   tx_charge_hopid;
    logic [PORTS-1:0]        tx_ready;
    logic [PORTS-1:0]        credit_tx_valid;
    logic [PORTS-1:0]        credit_tx_shared;
    logic [PORTS-1:0][5:0]   credit_tx_hopid;
    logic [PORTS-1:0][3:0]   credit_tx_count;
    logic [PORTS-1:0]        credit_rx_valid;
    logic [PORTS-1:0]        credit_rx_shared;
    logic [PORTS-1:0][5:0]   credit_rx_hopid;
    logic [PORTS-1:0][3:0]   credit_rx_count;
    logic [PORTS-1:0]        active;

    // Port 0, lane_up
    assign rx_valid[0]          = lane_up_rx_valid;
    assign rx_first[0]          = lane_up_rx_first;
    assign rx_last[0]           = lane_up_rx_last;
    assign rx_data[0]           = lane_up_rx_data;
    assign rx_charge_shared[0]  = lane_up_rx_charge_shared;
    assign rx_charge_hopid[0]   = lane_up_rx_charge_hopid;
    assign tx_ready[0]          = lane_up_tx_ready;
    assign credit_rx_valid[0]   = lane_up_credit_rx_valid;
    assign credit_rx_shared[0]  = lane_up_credit_rx_shared;
    assign credit_rx_hopid[0]   = lane_up_credit_rx_hopid;
    assign credit_rx_count[0]   = lane_up_credit_rx_count;
    assign lane_up_tx_valid         = tx_valid[0];
    assign lane_up_tx_first         = tx_first[0];
    assign lane_up_tx_last          = tx_last[0];
    assign lane_up_tx_data          = tx_data[0];
    assign lane_up_tx_charge_shared = tx_charge_shared[0];
    assign lane_up_tx_charge_hopid  = tx_charge_hopid[0];
    assign lane_up_credit_tx_valid  = credit_tx_valid[0];
    assign lane_up_credit_tx_shared = credit_tx_shared[0];
    assign lane_up_credit_tx_hopid  = credit_tx_hopid[0];
    assign lane_up_credit_tx_count  = credit_tx_count[0];
    assign lane_up_active           = active[0];

    // Port 1, lane_down0
    assign rx_valid[1]          = lane_down0_rx_valid;
    assign rx_first[1]          = lane_down0_rx_first;
    assign rx_last[1]           = lane_down0_rx_last;
    assign rx_data[1]           = lane_down0_rx_data;
    assign rx_charge_shared[1]  = lane_down0_rx_charge_shared;
    assign rx_charge_hopid[1]   = lane_down0_rx_charge_hopid;
    assign tx_ready[1]          = lane_down0_tx_ready;
    assign credit_rx_valid[1]   = lane_down0_credit_rx_valid;
    assign credit_rx_shared[1]  = lane_down0_credit_rx_shared;
    assign credit_rx_hopid[1]   = lane_down0_credit_rx_hopid;
    assign credit_rx_count[1]   = lane_down0_credit_rx_count;
    assign lane_down0_tx_valid         = tx_valid[1];
    assign lane_down0_tx_first         = tx_first[1];
    assign lane_down0_tx_last          = tx_last[1];
    assign lane_down0_tx_data          = tx_data[1];
    assign lane_down0_tx_charge_shared = tx_charge_shared[1];
    assign lane_down0_tx_charge_hopid  = tx_charge_hopid[1];
    assign lane_down0_credit_tx_valid  = credit_tx_valid[1];
    assign lane_down0_credit_tx_shared = credit_tx_shared[1];
    assign lane_down0_credit_tx_hopid  = credit_tx_hopid[1];
    assign lane_down0_credit_tx_count  = credit_tx_count[1];
    assign lane_down0_active           = active[1];

    // Port 2, lane_down1
    assign rx_valid[2]          = lane_down1_rx_valid;
    assign rx_first[2]          = lane_down1_rx_first;
    assign rx_last[2]           = lane_down1_rx_last;
    assign rx_data[2]           = lane_down1_rx_data;
    assign rx_charge_shared[2]  = lane_down1_rx_charge_shared;
    assign rx_charge_hopid[2]   = lane_down1_rx_charge_hopid;
    assign tx_ready[2]          = lane_down1_tx_ready;
    assign credit_rx_valid[2]   = lane_down1_credit_rx_valid;
    assign credit_rx_shared[2]  = lane_down1_credit_rx_shared;
    assign credit_rx_hopid[2]   = lane_down1_credit_rx_hopid;
    assign credit_rx_count[2]   = lane_down1_credit_rx_count;
    assign lane_down1_tx_valid         = tx_valid[2];
    assign lane_down1_tx_first         = tx_first[2];
    assign lane_down1_tx_last          = tx_last[2];
    assign lane_down1_tx_data          = tx_data[2];
    assign lane_down1_tx_charge_shared = tx_charge_shared[2];
    assign lane_down1_tx_charge_hopid  = tx_charge_hopid[2];
    assign lane_down1_credit_tx_valid  = credit_tx_valid[2];
    assign lane_down1_credit_tx_shared = credit_tx_shared[2];
    assign lane_down1_credit_tx_hopid  = credit_tx_hopid[2];
    assign lane_down1_credit_tx_count  = credit_tx_count[2];
    assign lane_down1_active           = active[2];

    // Port 3, tunnel
    assign rx_valid[3]          = tunnel_rx_valid;
    assign rx_first[3]          = tunnel_rx_first;
    assign rx_last[3]           = tunnel_rx_last;
    assign rx_data[3]           = tunnel_rx_data;
    assign rx_charge_shared[3]  = tunnel_rx_charge_shared;
    assign rx_charge_hopid[3]   = tunnel_rx_charge_hopid;
    assign tx_ready[3]          = tunnel_tx_ready;
    assign credit_rx_valid[3]   = tunnel_credit_rx_valid;
    assign credit_rx_shared[3]  = tunnel_credit_rx_shared;
    assign credit_rx_hopid[3]   = tunnel_credit_rx_hopid;
    assign credit_rx_count[3]   = tunnel_credit_rx_count;
    assign tunnel_tx_valid         = tx_valid[3];
    assign tunnel_tx_first         = tx_first[3];
    assign tunnel_tx_last          = tx_last[3];
    assign tunnel_tx_data          = tx_data[3];
    assign tunnel_tx_charge_shared = tx_charge_shared[3];
    assign tunnel_tx_charge_hopid  = tx_charge_hopid[3];
    assign tunnel_credit_tx_valid  = credit_tx_valid[3];
    assign tunnel_credit_tx_shared = credit_tx_shared[3];
    assign tunnel_credit_tx_hopid  = credit_tx_hopid[3];
    assign tunnel_credit_tx_count  = credit_tx_count[3];
    assign tunnel_active           = active[3];

    // Port 4, dp
    assign rx_valid[4]          = dp_rx_valid;
    assign rx_first[4]          = dp_rx_first;
    assign rx_last[4]           = dp_rx_last;
    assign rx_data[4]           = dp_rx_data;
    assign rx_charge_shared[4]  = dp_rx_charge_shared;
    assign rx_charge_hopid[4]   = dp_rx_charge_hopid;
    assign tx_ready[4]          = dp_tx_ready;
    assign credit_rx_valid[4]   = dp_credit_rx_valid;
    assign credit_rx_shared[4]  = dp_credit_rx_shared;
    assign credit_rx_hopid[4]   = dp_credit_rx_hopid;
    assign credit_rx_count[4]   = dp_credit_rx_count;
    assign dp_tx_valid         = tx_valid[4];
    assign dp_tx_first         = tx_first[4];
    assign dp_tx_last          = tx_last[4];
    assign dp_tx_data          = tx_data[4];
    assign dp_tx_charge_shared = tx_charge_shared[4];
    assign dp_tx_charge_hopid  = tx_charge_hopid[4];
    assign dp_credit_tx_valid  = credit_tx_valid[4];
    assign dp_credit_tx_shared = credit_tx_shared[4];
    assign dp_credit_tx_hopid  = credit_tx_hopid[4];
    assign dp_credit_tx_count  = credit_tx_count[4];
    assign dp_active           = active[4];

    // Report the ports active one cycle after the core reset ends
    // All ports leave reset together, so one flop drives every port's flag.
    logic ports_active;

    always_ff @(posedge core_clk) begin
        ports_active <= !core_rst;
    end

    assign active = {PORTS{ports_active}};

    // Register port and configuration
    logic        access_valid;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [28:0] access_rdata;

    logic [PORTS-1:0]        cfg_req;
    logic [PORTS-1:0]        cfg_write;
    logic [PORTS-1:0][5:0]   cfg_index;
    logic [PORTS-1:0][27:0]  cfg_wdata;
    logic [PORTS-1:0]        cfg_done;
    logic [PORTS-1:0][27:0]  cfg_rdata;
    logic [PORTS-1:0][6:0]   pool;
    logic [PORTS-1:0]        stat_hec_error;
    logic [PORTS-1:0]        stat_hopid_error;
    logic [PORTS-1:0]        stat_length_error;
    logic [PORTS-1:0]        stat_packet_in;
    logic [PORTS-1:0]        stat_credit_error;
    logic [PORTS-1:0]        stat_packet_out;

    reg_port u_reg_port (
        .mgmt_clk    (mgmt_clk),
        .mgmt_rst    (mgmt_rst),
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .scan_en     (scan_en),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr (access_addr),
        .access_wdata(access_wdata),
        .access_done (access_done),
        .access_rdata(access_rdata)
    );

    // POOL is applied as a level, so its write pulse is not needed
    /* verilator lint_off PINCONNECTEMPTY */
    switch_config #(
        .PATHS(PATHS)
    ) u_config (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_addr      (access_addr),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_rdata     (access_rdata),
        .pt_cfg_req       (cfg_req),
        .pt_cfg_write     (cfg_write),
        .pt_cfg_index     (cfg_index),
        .pt_cfg_wdata     (cfg_wdata),
        .pt_cfg_done      (cfg_done),
        .pt_cfg_rdata     (cfg_rdata),
        .pool             (pool),
        .pool_write       (),
        .stat_hec_error   (stat_hec_error),
        .stat_hopid_error (stat_hopid_error),
        .stat_length_error(stat_length_error),
        .stat_packet_in   (stat_packet_in),
        .stat_credit_error(stat_credit_error),
        .stat_packet_out  (stat_packet_out)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Requests, answers and crossbar sources
    logic [PORTS-1:0][4:0]   ingress_req_ct;
    logic [PORTS-1:0][4:0]   ingress_req_buf;
    logic [PORTS-1:0][4:0]   ingress_req_cancel;
    logic [PORTS-1:0][5:0]   req_path;
    logic [PORTS-1:0][5:0]   req_out_hop;
    logic [PORTS-1:0][3:0]   req_need;
    logic [PORTS-1:0][2:0]   req_priority;
    logic [PORTS-1:0][7:0]   req_weight;
    logic [PORTS-1:0][7:0]   req_hec;
    logic [PORTS-1:0][4:0]   egress_req_ct;
    logic [PORTS-1:0][4:0]   egress_req_buf;
    logic [PORTS-1:0][4:0]   egress_req_cancel;
    logic [PORTS-1:0][4:0]   egress_grant_ct;
    logic [PORTS-1:0][4:0]   egress_grant_buf;
    logic [PORTS-1:0][4:0]   egress_withdraw_buf;
    logic [PORTS-1:0][4:0]   ingress_grant_ct;
    logic [PORTS-1:0][4:0]   ingress_grant_buf;
    logic [PORTS-1:0][4:0]   ingress_withdraw_buf;
    logic [PORTS-1:0]        accept;
    logic [PORTS-1:0]        credit_arrived;
    logic [PORTS-1:0]        credit_arrived_last;
    logic [PORTS-1:0][4:0]   src_valid;
    logic [PORTS-1:0]        src_first;
    logic [PORTS-1:0]        src_last;
    logic [PORTS-1:0][127:0] src_data;
    logic [PORTS-1:0]        lock_active;
    logic [PORTS-1:0][4:0]   lock_select;
    logic [PORTS-1:0]        xbar_valid;
    logic [PORTS-1:0]        xbar_first;
    logic [PORTS-1:0]        xbar_last;
    logic [PORTS-1:0][127:0] xbar_data;

    // Turn the per-ingress buses into per-egress ones and back
    for (genvar i = 0; i < PORTS; i++) begin : g_cross
        for (genvar e = 0; e < PORTS; e++) begin : g_pair
            assign egress_req_ct[e][i]        = ingress_req_ct[i][e];
            assign egress_req_buf[e][i]       = ingress_req_buf[i][e];
            assign egress_req_cancel[e][i]    = ingress_req_cancel[i][e];
            assign ingress_grant_ct[i][e]     = egress_grant_ct[e][i];
            assign ingress_grant_buf[i][e]    = egress_grant_buf[e][i];
            assign ingress_withdraw_buf[i][e] = egress_withdraw_buf[e][i];
        end
    end

    // Keep last cycle's credit arrivals for all ingress queues
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            credit_arrived_last <= '0;
        end else begin
            credit_arrived_last <= credit_arrived;
        end
    end

    // Keep the written fields for the enable change reports
    // The path tables all take the same index and data, so one copy serves every port.
    logic [5:0] enable_change_index;
    logic       enable_change_on;
    logic [6:0] enable_change_allocation;

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            enable_change_index      <= '0;
            enable_change_on         <= 1'b0;
            enable_change_allocation <= '0;
        end else begin
            enable_change_index      <= cfg_index[0];
            enable_change_on         <= cfg_wdata[0][27];
            enable_change_allocation <= cfg_wdata[0][6:0];
        end
    end

    // Port slices
    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic             lookup_valid;
        logic [5:0]       lookup_index;
        logic [27:0]      lookup_entry;
        logic             lookup_same;
        logic             entry_reused;
        logic             cfg_urgent;
        logic [PATHS-1:0] path_enable;
        logic             enable_change_valid;

        path_table #(
            .PATHS(PATHS)
        ) u_path_table (
            .clk                     (core_clk),
            .rst                     (core_rst),
            .scan_en                 (scan_en),
            .lookup_valid            (lookup_valid),
            .lookup_index            (lookup_index),
            .lookup_entry            (lookup_entry),
            .lookup_same             (lookup_same),
            .entry_reused            (entry_reused),
            .cfg_urgent              (cfg_urgent),
            .cfg_req                 (cfg_req[p]),
            .cfg_write               (cfg_write[p]),
            .cfg_index               (cfg_index[p]),
            .cfg_wdata               (cfg_wdata[p]),
            .cfg_done                (cfg_done[p]),
            .cfg_rdata               (cfg_rdata[p]),
            .path_enable             (path_enable),
            .enable_change_valid     (enable_change_valid)
        );

        port_ingress #(
            .PATHS(PATHS)
        ) u_ingress (
            .clk                     (core_clk),
            .rst                     (core_rst),
            .scan_en                 (scan_en),
            .rx_valid                (rx_valid[p]),
            .rx_first                (rx_first[p]),
            .rx_last                 (rx_last[p]),
            .rx_data                 (rx_data[p]),
            .rx_charge_shared        (rx_charge_shared[p]),
            .rx_charge_hopid         (rx_charge_hopid[p]),
            .credit_tx_valid         (credit_tx_valid[p]),
            .credit_tx_shared        (credit_tx_shared[p]),
            .credit_tx_hopid         (credit_tx_hopid[p]),
            .credit_tx_count         (credit_tx_count[p]),
            .lookup_valid            (lookup_valid),
            .lookup_index            (lookup_index),
            .lookup_entry            (lookup_entry),
            .lookup_same             (lookup_same),
            .entry_reused            (entry_reused),
            .cfg_urgent              (cfg_urgent),
            .path_enable             (path_enable),
            .enable_change_valid     (enable_change_valid),
            .enable_change_index     (enable_change_index),
            .enable_change_on        (enable_change_on),
            .enable_change_allocation(enable_change_allocation),
            .pool                    (pool[p]),
            .stat_hec_error          (stat_hec_error[p]),
            .stat_hopid_error        (stat_hopid_error[p]),
            .stat_length_error       (stat_length_error[p]),
            .stat_packet_in          (stat_packet_in[p]),
            .req_ct                  (ingress_req_ct[p]),
            .req_buf                 (ingress_req_buf[p]),
            .req_cancel              (ingress_req_cancel[p]),
            .req_path                (req_path[p]),
            .req_out_hop             (req_out_hop[p]),
            .req_need                (req_need[p]),
            .req_priority            (req_priority[p]),
            .req_weight              (req_weight[p]),
            .req_hec                 (req_hec[p]),
            .grant_ct                (ingress_grant_ct[p]),
            .grant_buf               (ingress_grant_buf[p]),
            .withdraw_buf            (ingress_withdraw_buf[p]),
            .accept                  (accept),
            .credit_arrived          (credit_arrived),
            .credit_arrived_last     (credit_arrived_last),
            .src_valid               (src_valid[p]),
            .src_first               (src_first[p]),
            .src_last                (src_last[p]),
            .src_data                (src_data[p])
        );

        port_egress #(
            .PATHS(PATHS)
        ) u_egress (
            .clk              (core_clk),
            .rst              (core_rst),
            .scan_en          (scan_en),
            .req_ct           (egress_req_ct[p]),
            .req_buf          (egress_req_buf[p]),
            .req_cancel       (egress_req_cancel[p]),
            .req_path         (req_path),
            .req_out_hop      (req_out_hop),
            .req_need         (req_need),
            .req_priority     (req_priority),
            .req_weight       (req_weight),
            .req_hec          (req_hec),
            .grant_ct         (egress_grant_ct[p]),
            .grant_buf        (egress_grant_buf[p]),
            .withdraw_buf     (egress_withdraw_buf[p]),
            .accept           (accept[p]),
            .credit_arrived   (credit_arrived[p]),
            .lock_active      (lock_active[p]),
            .lock_select      (lock_select[p]),
            .xbar_valid       (xbar_valid[p]),
            .xbar_first       (xbar_first[p]),
            .xbar_last        (xbar_last[p]),
            .xbar_data        (xbar_data[p]),
            .tx_valid         (tx_valid[p]),
            .tx_first         (tx_first[p]),
            .tx_last          (tx_last[p]),
            .tx_data          (tx_data[p]),
            .tx_charge_shared (tx_charge_shared[p]),
            .tx_charge_hopid  (tx_charge_hopid[p]),
            .tx_ready         (tx_ready[p]),
            .credit_rx_valid  (credit_rx_valid[p]),
            .credit_rx_shared (credit_rx_shared[p]),
            .credit_rx_hopid  (credit_rx_hopid[p]),
            .credit_rx_count  (credit_rx_count[p]),
            .stat_credit_error(stat_credit_error[p]),
            .stat_packet_out  (stat_packet_out[p])
        );
    end

    crossbar u_crossbar (
        .src_valid   (src_valid),
        .src_first   (src_first),
        .src_last    (src_last),
        .src_data    (src_data),
        .lock_active (lock_active),
        .lock_select (lock_select),
        .xbar_valid  (xbar_valid),
        .xbar_first  (xbar_first),
        .xbar_last   (xbar_last),
        .xbar_data   (xbar_data)
    );

endmodule
