// Ingress that requests nothing in the first cycle after a reset

`define INGRESS_MODULE port_ingress

module harness (
    input  logic       clk,
    input  logic       rst,
    input  logic [4:0] grant_ct,
    `include "ingress_inputs.svh"
);

    logic [4:0] req_ct;

    `include "ingress_ports.svh"

    logic rst_past;

    always_ff @(posedge clk) begin
        rst_past <= rst;
    end

    always_comb begin
        if (rst_past) begin
            assert (req_ct == 5'd0 && req_buf == 5'd0 && req_cancel == 5'd0);
        end
    end

endmodule
