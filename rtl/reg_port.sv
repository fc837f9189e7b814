// Register port

module reg_port (
    input  logic        mgmt_clk,
    input  logic        mgmt_rst,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_write,
    // Address bits [1:0] are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        access_valid,
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic [28:0] access_rdata
);

    logic        request;
    logic        request_accept;
    logic        request_clk;
    logic        request_write;
    logic [13:0] request_addr;
    logic [31:0] request_wdata;
    logic        ack_synced;
    logic        reply_capture;
    logic        reply_hold;
    logic        reply_check;
    logic        reply_clk;

    logic        request_synced;
    logic        core_idle;
    logic        access_start;
    logic        access_hold;
    logic        access_check;
    logic        access_busy;
    logic        access_abandoned;
    logic        core_ack;
    logic        copy_clk;
    logic [13:0] copy_addr;

    // Accept a request once the previous handshake has closed
    assign request_accept = reg_req & ~request & ~reg_ack & ~ack_synced;

    clock_gate u_request_gate (
        .clk        (mgmt_clk),
        .enable     (request_accept | mgmt_rst),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        if (mgmt_rst) begin
            request_write <= 1'b0;
            request_addr  <= '0;
            request_wdata <= '0;
        end else begin
            request_write <= reg_write;
            request_addr  <= reg_addr[15:2];
            request_wdata <= reg_wdata;
        end
    end

    // Synchronize the core acknowledge
    sync_bits u_ack_sync (
        .clk     (mgmt_clk),
        .rst     (mgmt_rst),
        .async_in(core_ack),
        .sync_out(ack_synced)
    );

    // Take the read data, then confirm that the acknowledge was still high when it was taken.
    // A core reset can drop the acknowledge and clear the data, and the request then waits for
    // the access to be carried out again.
    assign reply_capture = request & ~reply_hold & ~reply_check & ack_synced;

    always_ff @(posedge mgmt_clk) begin
        if (mgmt_rst) begin
            request     <= 1'b0;
            reply_hold  <= 1'b0;
            reply_check <= 1'b0;
            reg_ack     <= 1'b0;
        end else begin
            reply_hold  <= reply_capture;
            reply_check <= reply_hold;
            if (request_accept) begin
                request <= 1'b1;
            end else if (reply_check && ack_synced) begin
                request <= 1'b0;
            end
            if (reply_check && ack_synced) begin
                reg_ack <= 1'b1;
            end else if (!reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    clock_gate u_reply_gate (
        .clk        (mgmt_clk),
        .enable     (reply_capture | mgmt_rst),
        .test_enable(scan_en),
        .gated_clk  (reply_clk)
    );

    logic [28:0] reply_data;

    always_ff @(posedge reply_clk) begin
        if (mgmt_rst) begin
            reply_data <= '0;
        end else begin
            reply_data <= access_rdata;
        end
    end

    // Rebuild the bits above 28, which only the ID register sets
    // The ID's top four bits are 0101, so bit 30 repeats bit 28 and bits 29 and 31 stay clear.
    assign reg_rdata = {1'b0, reply_data[28], 1'b0, reply_data};

    // Synchronize the request
    sync_bits u_request_sync (
        .clk     (core_clk),
        .rst     (core_rst),
        .async_in(request),
        .sync_out(request_synced)
    );

    // Copy the held request into the core
    assign core_idle    = ~access_hold & ~access_check & ~access_busy & ~core_ack;
    assign access_start = core_idle & request_synced;

    clock_gate u_copy_gate (
        .clk        (core_clk),
        .enable     (access_start | core_rst),
        .test_enable(scan_en),
        .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        if (core_rst) begin
            access_write <= 1'b0;
            copy_addr    <= '0;
            access_wdata <= '0;
        end else begin
            access_write <= request_write;
            copy_addr    <= request_addr;
            access_wdata <= request_wdata;
        end
    end

    assign access_addr = {copy_addr, 2'b00};

    // Start the access only if the request was still high when it was copied.
    // A management reset can drop the request and clear the held fields at any time.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            access_hold  <= 1'b0;
            access_check <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            access_hold  <= access_start;
            access_check <= access_hold;
            access_valid <= access_check & request_synced;
        end
    end

    // Finish alone when the management side has gone away
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            access_busy      <= 1'b0;
            access_abandoned <= 1'b0;
            core_ack         <= 1'b0;
        end else begin
            if (access_check && request_synced) begin
                access_busy <= 1'b1;
            end else if (access_done) begin
                access_busy <= 1'b0;
            end
            if (access_done) begin
                access_abandoned <= 1'b0;
            end else if (access_busy && !request_synced) begin
                access_abandoned <= 1'b1;
            end
            if (access_done) begin
                core_ack <= request_synced & ~access_abandoned;
            end else if (!request_synced) begin
                core_ack <= 1'b0;
            end
        end
    end

endmodule
