// Ingress whose diverted packets keep the path of their stall record

`define INGRESS_MODULE port_ingress_mutant

module harness (
    input  logic       clk,
    input  logic       rst,
    input  logic [4:0] grant_ct,
    `include "ingress_inputs.svh"
);

    logic [4:0] req_ct;

    `include "ingress_ports.svh"

endmodule
