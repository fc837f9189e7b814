// The same in test mode, where a reset of one edge is possible

module harness (
    input  logic clk,
    input  logic rst_n_in,
    input  logic async_in
);

    logic rst;
    logic sync_out;

    // Test mode, where the reset follows the pin
    reset_sync u_reset (
        .clk      (clk),
        .rst_n_in (rst_n_in),
        .test_mode(1'b1),
        .rst      (rst)
    );

    sync_bits_mutant u_sync (
        .clk     (clk),
        .rst     (rst),
        .async_in(async_in),
        .sync_out(sync_out)
    );

endmodule

// Kit flop with asynchronous set, as its Liberty function gives it
// reset_sync ties RESETN high, so only the set is modelled.
module DFFASRHQNx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic D,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic RESETN,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic SETN,
    output logic QN
);

    logic state;

    always_ff @(posedge CLK or negedge SETN) begin
        if (!SETN) begin
            state <= 1'b1;
        end else begin
            state <= D;
        end
    end

    assign QN = ~state;

endmodule
