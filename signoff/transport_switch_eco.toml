# Portsoy-RTR transport switch, ECO of release 1.0: sign-off configuration
# Run from the ECO tree (make eco-tree), where the released files carry the ECO's patches.
include = "signoff/transport_switch.limits.toml"
name = "transport_switch-eco"
design = "design.json"
# About 174,000 instances: give every tool four times its usual time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

# The ECO keeps the released outline, pins and pin order
[frozen]
start = "../../flow/3_pdn.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the mends change the logic of every port, so the block is placed and routed again inside the released floorplan"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships only empty stubs of these memories
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Scan flops, chains and the lockup latch are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Lockup latch and register-port bits with no function
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the management flops and the core flops of scan chain 0"

[[allow]]
what = "constant_output"
names = ["reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has a one in these bits: the ID register's top half is 0x5254, and every other register is 28 bits or less"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored, and no register is writable above bit 27"

# Resets, asserted asynchronously and released through reset_sync in their own domain, and the core
# reset on mgmt_clk as well for the register port
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only two-flop reset_sync chains, which test_mode bypasses in shift. mgmt_rst_n reaches the one on mgmt_clk, and core_rst_n the one on core_clk and a second on mgmt_clk, which holds back reg_ack and restarts the acknowledge synchronizer"

# Register port crossings between mgmt_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "the request and its acknowledge cross as levels, each through the two flops of sync_bits"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["access_write", "access_addr", "access_wdata"]
reason = "held in the management domain with no reset, loaded only when a request is accepted, and taken into the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["reg_rdata"]
reason = "held in the core while the acknowledge is high, and taken into the management domain only after the synchronized acknowledge. A core reset can clear it, and reg_ack is then held back until the access has been carried out again"

# Buffered packets at the line rate of the buffer
[[goal]]
figure = "bench_buffered_packet_cycles"
max = 18.0
