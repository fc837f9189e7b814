// LVT kit cells on the kit's RVT models

// The kit installs behavioural models of the RVT cells only, and the threshold flavour does not change the logic.

module ICGx2_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    ICGx2_ASAP7_75t_R u_cell (
        .GCLK(GCLK),
        .ENA (ENA),
        .SE  (SE),
        .CLK (CLK)
    );

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
    output QN,
    input  D,
    input  RESETN,
    input  SETN,
    input  CLK
);

    DFFASRHQNx1_ASAP7_75t_R u_cell (
        .QN    (QN),
        .D     (D),
        .RESETN(RESETN),
        .SETN  (SETN),
        .CLK   (CLK)
    );

endmodule
