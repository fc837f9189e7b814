// Boxes cut out of the proofs

(* blackbox *)
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);
endmodule

(* blackbox *)
module sram_64x256 (
    input          clk,
    input          enable,
    input          write,
    input  [5:0]   address,
    input  [255:0] write_data,
    output [255:0] read_data
);
endmodule
