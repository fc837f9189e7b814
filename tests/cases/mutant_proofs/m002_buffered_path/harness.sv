// Egress that reads the path of a buffered request of ingress 3 nowhere

`define EGRESS_MODULE port_egress_mutant
`define EGRESS_EXTRA .other_path(other_path),

module harness (
    `include "egress_inputs.svh",
    input  logic [5:0]      other_path
);

    `include "egress_ports.svh"

endmodule
