// Crossbar

module crossbar (
    input  logic [4:0][4:0]   src_valid,
    input  logic [4:0]        src_first,
    input  logic [4:0]        src_last,
    input  logic [4:0][127:0] src_data,
    input  logic [4:0]        lock_active,
    input  logic [4:0][4:0]   lock_select,
    output logic [4:0]        xbar_valid,
    output logic [4:0]        xbar_first,
    output logic [4:0]        xbar_last,
    output logic [4:0][127:0] xbar_data
);

    // Select each egress's locked ingress with its registered one-hot select
    for (genvar e = 0; e < 5; e++) begin : g_egress
        logic [4:0]        select;
        logic [4:0]        valid_term;
        logic [4:0]        first_term;
        logic [4:0]        last_term;
        logic [4:0][127:0] data_term;

        for (genvar i = 0; i < 5; i++) begin : g_ingress
            assign select[i]     = lock_select[e][i];
            assign valid_term[i] = select[i] && src_valid[i][e];
            assign first_term[i] = select[i] && src_first[i];
            assign last_term[i]  = select[i] && src_last[i];
            assign data_term[i]  = {128{select[i]}} & src_data[i];
        end

        assign xbar_valid[e] = lock_active[e] && (|valid_term);
        assign xbar_first[e] = |first_term;
        assign xbar_last[e]  = |last_term;
        assign xbar_data[e]  = data_term[0] | data_term[1] | data_term[2] | data_term[3] | data_term[4];
    end

endmodule
