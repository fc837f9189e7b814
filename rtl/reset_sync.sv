// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst
);

    logic stage1_qn;
    logic stage2_qn;

    // Assert asynchronously, release after two edges
    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK   (clk),
        .D     (1'b0),
        .RESETN(1'b1),
        .SETN  (rst_n_in),
        .QN    (stage1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK   (clk),
        .D     (~stage1_qn),
        .RESETN(1'b1),
        .SETN  (rst_n_in),
        .QN    (stage2_qn)
    );

    // Bypass with the pin in test mode so that scan controls reset
    assign rst = test_mode ? ~rst_n_in : ~stage2_qn;

endmodule
