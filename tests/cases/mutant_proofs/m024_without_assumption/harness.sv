// Egress that keeps the refusal window count of ingress 4 through a reset, with any requests

`define EGRESS_MODULE port_egress_mutant

module harness (
    `include "egress_inputs.svh"
);

    `include "egress_ports.svh"

endmodule
