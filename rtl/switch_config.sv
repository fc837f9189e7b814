// Switch configuration registers

module switch_config #(
    parameter int PATHS = 32
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,

    input  logic               access_valid,
    input  logic               access_write,
    // Address bits [1:0] and data bits [31:28] are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]        access_addr,
    input  logic [31:0]        access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               access_done,
    output logic [28:0]        access_rdata,

    output logic [4:0]         pt_cfg_req,
    output logic [4:0]         pt_cfg_write,
    output logic [4:0][5:0]    pt_cfg_index,
    output logic [4:0][27:0]   pt_cfg_wdata,
    input  logic [4:0]         pt_cfg_done,
    input  logic [4:0][27:0]   pt_cfg_rdata,

    output logic [4:0][6:0]    pool,
    output logic [4:0]         pool_write,

    input  logic [4:0]         stat_hec_error,
    input  logic [4:0]         stat_hopid_error,
    input  logic [4:0]         stat_length_error,
    input  logic [4:0]         stat_packet_in,
    input  logic [4:0]         stat_credit_error,
    input  logic [4:0]         stat_packet_out
);

    localparam logic [31:0] ID_VALUE = {16'h5254, 8'h01, 8'(PATHS)};

    logic                  id_select;
    logic                  port_select;
    logic                  table_select;
    logic [2:0]            port;
    logic [2:0]            offset;
    logic [2:0]            table_port;
    logic [4:0]            register_hit;
    logic [4:0]            pool_hit;
    logic                  pool_clk;
    logic [4:0][5:0]       counter_event;
    logic [15:0]           counter [5][6];
    logic [15:0]           register_word [5];
    logic [15:0]           port_word;
    logic [31:0]           read_value;
    logic [4:0]            table_busy;
    logic [4:0]            table_finish;
    logic [27:0]           table_word;
    logic                  rdata_load;
    logic                  rdata_clk;

    // Decode the held address
    assign id_select    = access_addr[15:2] == 14'h0000;
    assign port_select  = (access_addr[15:8] == 8'h01) & (access_addr[7:5] <= 3'd4);
    assign table_select = (access_addr[15:11] == 5'b00010) & (access_addr[10:8] <= 3'd4);
    assign port         = access_addr[7:5];
    assign offset       = access_addr[4:2];
    assign table_port   = access_addr[10:8];

    always_comb begin
        for (int p = 0; p < 5; p++) begin
            register_hit[p] = access_valid & port_select & (port == 3'(p));
            pool_hit[p]     = register_hit[p] & access_write & (offset == 3'd0);
        end
    end

    // Write the shared pools
    clock_gate u_pool_gate (
        .clk        (clk),
        .enable     ((|pool_hit) | rst),
        .test_enable(scan_en),
        .gated_clk  (pool_clk)
    );

    always_ff @(posedge pool_clk) begin
        if (rst) begin
            pool <= '0;
        end else begin
            for (int p = 0; p < 5; p++) begin
                if (pool_hit[p]) begin
                    pool[p] <= access_wdata[6:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pool_write <= '0;
        end else begin
            pool_write <= pool_hit;
        end
    end

    // Count the port events
    always_comb begin
        for (int p = 0; p < 5; p++) begin
            counter_event[p] = {stat_packet_out[p], stat_packet_in[p], stat_credit_error[p],
                                stat_length_error[p], stat_hopid_error[p], stat_hec_error[p]};
        end
    end

    for (genvar p = 0; p < 5; p++) begin : g_port
        for (genvar k = 0; k < 6; k++) begin : g_counter
            logic        clear;
            logic        saturated;
            logic        counter_clk;
            logic [15:0] value;

            assign clear     = register_hit[p] & access_write & (offset == 3'(k + 1));
            assign saturated = (k < 4) && (value == 16'hFFFF);

            clock_gate u_gate (
                .clk        (clk),
                .enable     ((counter_event[p][k] & ~saturated) | clear | rst),
                .test_enable(scan_en),
                .gated_clk  (counter_clk)
            );

            always_ff @(posedge counter_clk) begin
                if (rst) begin
                    value <= '0;
                end else if (clear) begin
                    value <= {15'd0, counter_event[p][k]};
                end else begin
                    value <= value + 16'd1;
                end
            end

            assign counter[p][k] = value;
        end
    end

    // Select the register word, within each port and then across ports
    always_comb begin
        for (int p = 0; p < 5; p++) begin
            case (offset)
                3'd0:    register_word[p] = {9'd0, pool[p]};
                3'd1:    register_word[p] = counter[p][0];
                3'd2:    register_word[p] = counter[p][1];
                3'd3:    register_word[p] = counter[p][2];
                3'd4:    register_word[p] = counter[p][3];
                3'd5:    register_word[p] = counter[p][4];
                3'd6:    register_word[p] = counter[p][5];
                default: register_word[p] = '0;
            endcase
        end
    end

    always_comb begin
        port_word = '0;
        for (int p = 0; p < 5; p++) begin
            port_word = port_word | (register_word[p] & {16{port == 3'(p)}});
        end
    end

    always_comb begin
        read_value = '0;
        if (!access_write && id_select) begin
            read_value = ID_VALUE;
        end
        if (!access_write && port_select) begin
            read_value = {16'd0, port_word};
        end
    end

    // Pass table accesses to the path tables
    always_ff @(posedge clk) begin
        if (rst) begin
            table_busy <= '0;
        end else begin
            for (int p = 0; p < 5; p++) begin
                if (access_valid && table_select && table_port == 3'(p)) begin
                    table_busy[p] <= 1'b1;
                end else if (pt_cfg_done[p]) begin
                    table_busy[p] <= 1'b0;
                end
            end
        end
    end

    assign pt_cfg_req   = table_busy;
    assign pt_cfg_write = {5{access_write}};
    assign pt_cfg_index = {5{access_addr[7:2]}};
    assign pt_cfg_wdata = {5{access_wdata[27:0]}};

    assign table_finish = table_busy & pt_cfg_done;

    always_comb begin
        table_word = '0;
        for (int p = 0; p < 5; p++) begin
            table_word = table_word | (pt_cfg_rdata[p] & {28{table_finish[p]}});
        end
    end

    // Hold the read data until the next access.
    // The register port hands it to the management clock without a copy of its own. Bits 31 to 29
    // are not held: only the ID register sets them, and the register port rebuilds them from bit 28.
    assign rdata_load = (access_valid & ~table_select) | (|table_finish);

    clock_gate u_rdata_gate (
        .clk        (clk),
        .enable     (rdata_load | rst),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        if (rst) begin
            access_rdata <= '0;
        end else if (|table_finish) begin
            access_rdata <= access_write ? 29'd0 : {1'b0, table_word};
        end else begin
            access_rdata <= read_value[28:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            access_done <= 1'b0;
        end else begin
            access_done <= rdata_load;
        end
    end

endmodule
