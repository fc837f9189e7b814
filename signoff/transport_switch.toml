# Portsoy-RTR transport switch: sign-off configuration
include = "signoff/transport_switch.limits.toml"
design = "design.json"
# About 174,000 instances: give every tool four times its usual time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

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

# Resets, asserted asynchronously and released through reset_sync in their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop reset_sync of its domain, which test_mode bypasses in shift"

# Register port crossings between mgmt_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "the request and its acknowledge cross as levels, each through the two flops of sync_bits"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
to = ["access_write", "access_addr", "access_wdata"]
reason = "held in the management domain while the request is high, and taken into the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
to = ["reg_rdata"]
reason = "held in the core while the acknowledge is high, and taken into the management domain only after the synchronized acknowledge"

# Hand-off views committed for the chip top, rebuilt by make views from the final block and compared
[[rebuilt]]
committed = "views/lef/*.lef"
built = "build/views/lef/*.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*.sdc"
built = "build/views/sdc/*.sdc"

[[rebuilt]]
committed = "views/gds/*.gds.txt"
built = "build/views/gds/*.gds.txt"
