# Transport switch clock tree

# Trees and their buffers
set clock(roots) {core_clk mgmt_clk}
set clock(root_buffer) BUFx12f_ASAP7_75t_L
set clock(sink_cluster_diameter) 50
set clock(sink_cluster_size) 24

# Clock the packet buffers and path tables from the register tree
# The tree builder would put them on a macro tree of their own, early against their flops.
set clock(detach_macros) {fakeram7_64x256 fakeram7_64x28}
set clock(macro_pin) clk
set clock(macro_clock) core_clk

# Loads of one gate, their spread in um, and gate sizes by load
# On run 6, an ICGx5 beside 32 registers within 20 um gave 50 to 59 ps of clock slew at TT against the 60 ps limit,
# and groups of about 20 registers spread over 50 to 75 um gave as much, so groups are bounded by both.
set clock(gate_loads) 24
set clock(gate_spread) 30
set clock(gate_sizes) {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 24 ICGx5_ASAP7_75t_L}
