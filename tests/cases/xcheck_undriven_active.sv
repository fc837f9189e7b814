// Undriven tunnel_active

// Release the output's driver after the resets, as an RTL that never assigns it would leave it.
module xcheck_case;

    initial begin
        #40;
        force tb_xcheck.dut.tunnel_active = 1'bz;
    end

endmodule
