// Ingress whose cut-through grants follow its requests as the egress sends them

`define INGRESS_MODULE port_ingress_mutant

module harness (
    input  logic       clk,
    input  logic       rst,
    input  logic [4:0] grant_ct,
    `include "ingress_inputs.svh"
);

    logic [4:0] req_ct;

    `include "ingress_ports.svh"

    // Keep the requests and resets of the last three cycles
    logic [4:0] req_ct_1;
    logic [4:0] req_ct_2;
    logic [4:0] req_ct_3;
    logic [2:0] rst_past;

    always_ff @(posedge clk) begin
        req_ct_1 <= req_ct;
        req_ct_2 <= req_ct_1;
        req_ct_3 <= req_ct_2;
        rst_past <= {rst_past[1:0], rst};
    end

    // Grant a cut-through request only three cycles after it, with no reset between
    // The proof of m028_egress_grant shows that every egress answers so.
    always_comb begin
        assume ((grant_ct & ~(req_ct_3 & {5{rst_past == 3'b000}})) == 5'd0);
    end

endmodule
