# Transport switch clock tree

# Trees and their buffers
set clock(roots) {core_clk mgmt_clk}
set clock(root_buffer) BUFx12f_ASAP7_75t_L
set clock(wire_layer) M5
set clock(sink_cluster_diameter) 50
set clock(sink_cluster_size) 24

# Clock the packet buffers and path tables from the register tree
# The tree builder would put them on a macro tree of their own, early against their flops.
set clock(detach_macros) {fakeram7_64x256 fakeram7_64x28}
