// Egress that grants a cut-through request exactly three cycles after it

module harness (
    `include "egress_inputs.svh"
);

    `include "egress_ports.svh"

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

    always_comb begin
        assert ((grant_ct & ~(req_ct_3 & {5{rst_past == 3'b000}})) == 5'd0);
    end

endmodule
