# Transport switch, functional mode

# Clocks
create_clock -name core_clk -period 943.4 [get_ports core_clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift and test mode off
# Scan enable and test mode are static low in operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is static low in operation, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# USB4 lane adapters
set lane_inputs [get_ports -filter "direction == input" lane_*]
set lane_outputs [get_ports -filter "direction == output" lane_*]
set_input_delay {*}$core_outside -max 380 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 380 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Tunnel and DisplayPort adapters
set adapter_inputs [get_ports -filter "direction == input" {tunnel_* dp_*}]
set adapter_outputs [get_ports -filter "direction == output" {tunnel_* dp_*}]
set_input_delay {*}$core_outside -max 470 $adapter_inputs
set_input_delay {*}$core_outside -min 0 $adapter_inputs
set_output_delay {*}$core_outside -max 470 $adapter_outputs
set_output_delay {*}$core_outside -min 0 $adapter_outputs

# Register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$mgmt_outside -max 2200 $register_inputs
set_input_delay {*}$mgmt_outside -min 0 $register_inputs
set_output_delay {*}$mgmt_outside -max 2200 $register_outputs
set_output_delay {*}$mgmt_outside -min 0 $register_outputs

# Resets
set_input_delay {*}$core_outside -max 380 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_outside -max 380 [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_outside -min 0 [get_ports mgmt_rst_n]

# Test pins
# Chain 0 starts on the management flops, so its scan input belongs to mgmt_clk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 380 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_input_delay {*}$mgmt_outside -max 380 [get_ports {scan_in[0]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 380 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Clock crossings
# Register requests cross into the core through sync_bits with the address and data held, so every path
# from mgmt_clk to core_clk is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk] 943.4
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Acknowledge and read data cross back the same way, held in the core until the request falls.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk] 943.4
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
