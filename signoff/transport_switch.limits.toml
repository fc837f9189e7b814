# Portsoy-RTR transport switch: the specification's limits
kind = "block"
kit = "asap7"

# planned about 50,000 cells; the ceiling is twice that. The first synthesis
# gave about 145,000 at the lowest path count, within the size bar that this
# ceiling sets, so the ceiling stays as a bound on growth.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed SRAM power for the drop analysis
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram7_64x28 = 1.5

# core clock, 1.06 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.030]

# management controller clock
[[timing.clock]]
name = ["mgmt_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# USB4 lane adapters
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# tunnel and DisplayPort adapters
[[timing.port]]
name = ["tunnel_*", "dp_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# any other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput: 17-beat packets at one beat per cycle
[[goal]]
figure = "bench_packet_cycles"
max = 17.0

# cut-through latency without contention
[[goal]]
figure = "bench_cut_through_cycles"
max = 8.0

# outline fixed at RTL freeze: core 227.934 x 228.96 um from 56% starting
# utilization, with a 2.16 um margin on each side
[[goal]]
figure = "die_area_um2"
max = 54181.0
