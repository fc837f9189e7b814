# Transport switch, scan shift

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift and test mode on
# The tester holds scan enable high while it shifts, so the scan flops take SI and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high throughout test, so the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# Data ports
set data_inputs [get_ports -filter "direction == input" {lane_* tunnel_* dp_*}]
set data_outputs [get_ports -filter "direction == output" {lane_* tunnel_* dp_*}]
set_input_delay {*}$core_outside -max 3000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 3000 $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

# Register port and management reset
set mgmt_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* mgmt_rst_n}]
set mgmt_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_outside -max 3000 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 3000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

# Scan and test pins
# Chain 0 starts on the management flops, so its scan input belongs to mgmt_clk.
set core_test_inputs [get_ports {core_rst_n scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 3000 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_input_delay {*}$mgmt_outside -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Clock crossings
# The two tester clocks reach the block through separate trees. Chain 0 passes from the management flops to
# the core flops through a lockup latch open in the low phase of mgmt_clk, so those paths get half a shift
# period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk] 5000
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# Acknowledge and read data are held in the core until the request falls, as in operation.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk] 5000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
