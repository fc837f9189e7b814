# Constraints that lean on the sign-off installation's helper
create_clock -name core_clk -period 943.4 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 380 [get_ports lane_up_rx_valid]
