// Four-state reset check

`timescale 1ns/1ps

module tb_xcheck;

    localparam int PORTS = 5;

    // Clocks and resets
    logic core_clk;
    logic mgmt_clk;
    logic core_rst_n;
    logic mgmt_rst_n;
    real core_period_ns;
    real mgmt_period_ns;
    int core_reset_cycles;
    int mgmt_reset_cycles;
    int check_cycles;

    // Data port pins by port number
    logic rx_valid [PORTS];
    logic rx_first [PORTS];
    logic rx_last [PORTS];
    logic [127:0] rx_data [PORTS];
    logic rx_charge_shared [PORTS];
    logic [5:0] rx_charge_hopid [PORTS];
    logic tx_ready [PORTS];
    logic credit_rx_valid [PORTS];
    logic credit_rx_shared [PORTS];
    logic [5:0] credit_rx_hopid [PORTS];
    logic [3:0] credit_rx_count [PORTS];
    wire tx_valid [PORTS];
    wire tx_first [PORTS];
    wire tx_last [PORTS];
    wire [127:0] tx_data [PORTS];
    wire tx_charge_shared [PORTS];
    wire [5:0] tx_charge_hopid [PORTS];
    wire credit_tx_valid [PORTS];
    wire credit_tx_shared [PORTS];
    wire [5:0] credit_tx_hopid [PORTS];
    wire [3:0] credit_tx_count [PORTS];
    wire active [PORTS];

    // Register port and test pins
    logic reg_req;
    logic reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    wire reg_ack;
    wire [31:0] reg_rdata;
    logic scan_en;
    logic test_mode;
    logic [15:0] scan_in;
    wire [15:0] scan_out;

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

    string port_names [PORTS];
    int failures;
    int data_unknown;
    bit core_checking;
    bit mgmt_checking;

    // Clocks from time zero, the management clock at an unrelated phase
    initial begin
        core_clk = 1'b0;
        mgmt_clk = 1'b0;
        core_period_ns = 0.9434;
        mgmt_period_ns = 5.0;
        fork
            forever #(core_period_ns / 2.0) core_clk = ~core_clk;
            begin
                #1.37;
                forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
            end
        join_none
    end

    // Report one control output that is X or Z
    task automatic check_control(input string name, input logic value, input string clock_name);
        if (value !== 1'b0 && value !== 1'b1) begin
            failures++;
            if (failures <= 10) begin
                $display("xcheck: %0t ps, %s edge: control output %s is %b", $realtime, clock_name, name, value);
            end
        end
    endtask

    // Report a data bus that holds X or Z while its qualifier is high
    task automatic check_data(input string name, input logic qualifier, input logic [127:0] value,
                              input string clock_name);
        if (^value === 1'bx) begin
            if (qualifier !== 1'b0) begin
                failures++;
                $display("xcheck: %0t ps, %s edge: data output %s is %h while its qualifier is %b",
                         $realtime, clock_name, name, value, qualifier);
            end else begin
                data_unknown++;
            end
        end
    endtask

    // Check every output of the core domain
    task automatic check_core_outputs();
        for (int p = 0; p < PORTS; p++) begin
            check_control({port_names[p], "_tx_valid"}, tx_valid[p], "core");
            check_control({port_names[p], "_tx_first"}, tx_first[p], "core");
            check_control({port_names[p], "_tx_last"}, tx_last[p], "core");
            check_control({port_names[p], "_tx_charge_shared"}, tx_charge_shared[p], "core");
            check_control({port_names[p], "_credit_tx_valid"}, credit_tx_valid[p], "core");
            check_control({port_names[p], "_credit_tx_shared"}, credit_tx_shared[p], "core");
            check_control({port_names[p], "_active"}, active[p], "core");
            check_data({port_names[p], "_tx_data"}, tx_valid[p], tx_data[p], "core");
            check_data({port_names[p], "_tx_charge_hopid"}, tx_valid[p] & tx_first[p], 128'(tx_charge_hopid[p]),
                       "core");
            check_data({port_names[p], "_credit_tx_hopid"}, credit_tx_valid[p], 128'(credit_tx_hopid[p]), "core");
            check_data({port_names[p], "_credit_tx_count"}, credit_tx_valid[p], 128'(credit_tx_count[p]), "core");
        end
    endtask

    // Check the register port and the scan outputs
    task automatic check_mgmt_outputs();
        check_control("reg_ack", reg_ack, "mgmt");
        check_data("reg_rdata", reg_ack, 128'(reg_rdata), "mgmt");
        check_data("scan_out", scan_en, 128'(scan_out), "mgmt");
    endtask

    // Sample the outputs of each domain from its own reset's release
    always @(negedge core_clk) begin
        if (core_checking) begin
            check_core_outputs();
        end
    end

    always @(negedge mgmt_clk) begin
        if (mgmt_checking) begin
            check_mgmt_outputs();
        end
    end

    // Count the control outputs that are X or Z
    function automatic int unknown_controls();
        int count;
        count = (reg_ack === 1'b0 || reg_ack === 1'b1) ? 0 : 1;
        for (int p = 0; p < PORTS; p++) begin
            count += $isunknown(tx_valid[p]) + $isunknown(tx_first[p]) + $isunknown(tx_last[p]);
            count += $isunknown(tx_charge_shared[p]) + $isunknown(credit_tx_valid[p]);
            count += $isunknown(credit_tx_shared[p]) + $isunknown(active[p]);
        end
        return count;
    endfunction

    // Hold a reset pin low for a number of its clock's cycles
    task automatic pulse_core_reset(input int cycles);
        core_rst_n = 1'b0;
        $display("xcheck: %0t ps, core_rst_n low for %0d core_clk cycles", $realtime, cycles);
        #(cycles * core_period_ns);
        core_rst_n = 1'b1;
        $display("xcheck: %0t ps, core_rst_n released", $realtime);
        core_checking = 1'b1;
    endtask

    task automatic pulse_mgmt_reset(input int cycles);
        mgmt_rst_n = 1'b0;
        $display("xcheck: %0t ps, mgmt_rst_n low for %0d mgmt_clk cycles", $realtime, cycles);
        #(cycles * mgmt_period_ns);
        mgmt_rst_n = 1'b1;
        $display("xcheck: %0t ps, mgmt_rst_n released", $realtime);
        mgmt_checking = 1'b1;
    endtask

    initial begin
        port_names = '{"lane_up", "lane_down0", "lane_down1", "tunnel", "dp"};
        failures = 0;
        data_unknown = 0;
        core_checking = 1'b0;
        mgmt_checking = 1'b0;
        if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
            core_reset_cycles = 4;
        end
        if (!$value$plusargs("mgmt_reset_cycles=%d", mgmt_reset_cycles)) begin
            mgmt_reset_cycles = 4;
        end
        if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
            check_cycles = 200;
        end

        // Start with unknown resets, data and flags; partners send nothing while X_active is low
        core_rst_n = 1'bx;
        mgmt_rst_n = 1'bx;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 'x;
        reg_req = 1'b0;
        reg_write = 1'bx;
        reg_addr = 'x;
        reg_wdata = 'x;
        for (int p = 0; p < PORTS; p++) begin
            rx_valid[p] = 1'b0;
            rx_first[p] = 1'bx;
            rx_last[p] = 1'bx;
            rx_data[p] = 'x;
            rx_charge_shared[p] = 1'bx;
            rx_charge_hopid[p] = 'x;
            tx_ready[p] = 1'bx;
            credit_rx_valid[p] = 1'b0;
            credit_rx_shared[p] = 1'bx;
            credit_rx_hopid[p] = 'x;
            credit_rx_count[p] = 'x;
        end
        $display("xcheck: all-X start, inputs quiet, data inputs X");
        $display("xcheck: control outputs: every 1-bit output (X_tx_valid, X_tx_first, X_tx_last, X_tx_charge_shared,");
        $display("xcheck:   X_credit_tx_valid, X_credit_tx_shared, X_active, reg_ack), checked in every cycle");
        $display("xcheck: data outputs, X allowed only while their qualifier is low:");
        $display("xcheck:   X_tx_data (a beat, qualified by X_tx_valid)");
        $display("xcheck:   X_tx_charge_hopid (the charge of a packet, qualified by X_tx_valid with X_tx_first)");
        $display("xcheck:   X_credit_tx_hopid, X_credit_tx_count (fields of a grant, qualified by X_credit_tx_valid)");
        $display("xcheck:   reg_rdata (qualified by reg_ack), scan_out (chain data, shifted only with scan_en)");

        // Make sure that the start is unknown, or the check proves nothing
        #3.1;
        $display("xcheck: %0d of %0d control outputs X or Z before reset", unknown_controls(), 7 * PORTS + 1);
        if (unknown_controls() == 0) begin
            failures++;
            $display("xcheck: no control output is unknown before reset, so the start is not all-X");
        end

        // Both resets at their length, overlapping, asserted at unrelated phases
        fork
            pulse_core_reset(core_reset_cycles);
            begin
                #0.45;
                pulse_mgmt_reset(mgmt_reset_cycles);
            end
        join

        // Go on checking after the later release
        $display("xcheck: checking control outputs for %0d more core_clk cycles", check_cycles);
        repeat (check_cycles) @(negedge core_clk);
        core_checking = 1'b0;
        mgmt_checking = 1'b0;
        $display("xcheck: %0d data-bus samples held X or Z while not qualified (allowed)", data_unknown);
        if (failures == 0) begin
            $display("xcheck: PASS, no control output of transport_switch is X or Z after reset");
        end else begin
            $display("xcheck: FAIL, %0d samples of control outputs were X or Z after reset", failures);
        end
        $finish;
    end

endmodule
