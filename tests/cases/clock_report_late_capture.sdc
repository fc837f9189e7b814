# Late capture clock: one register sits behind eight buffers

create_clock -name case_clk -period 943.4 [get_ports clk]
set_input_delay -clock case_clk 100 [get_ports data_in]
set_output_delay -clock case_clk 100 [get_ports data_out]
