// Egress that keeps the refusal window count of ingress 4 through a reset

`define EGRESS_MODULE port_egress_mutant

module harness (
    `include "egress_inputs.svh"
);

    `include "egress_ports.svh"

    // Send no request in the first cycle after a reset
    // The proof of m024_ingress_reset shows that every ingress keeps to this.
    logic rst_past;

    always_ff @(posedge clk) begin
        rst_past <= rst;
    end

    always_comb begin
        if (rst_past) begin
            assume (req_ct == 5'd0 && req_buf == 5'd0 && req_cancel == 5'd0);
        end
    end

endmodule
