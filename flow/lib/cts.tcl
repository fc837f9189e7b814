# Clock tree

source flow/lib/common.tcl
source flow/lib/clock_util.tcl
source $block_dir/clock.tcl
load_stage 5_place $design(main_mode)

# Take the memories off their clock nets
# The tree builder would give them a macro tree of their own, clocked well before their flops.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock(detach_macros)} continue
    [$inst findITerm $clock(macro_pin)] disconnect
    incr detached
}
puts "cts: $detached memory clock pins taken off the tree"

# Split large gated groups over copies of their gate, and drive every group from its gate alone
# A tree below a gate clocks the gate well ahead of the flops that drive its enable, and the tree builder then
# delays the ungated flops to match, so every gated group is kept small enough for one gate to drive.
split_clock_gates $clock(gate_loads) $clock(gate_spread) $clock(gate_sizes)

# Build the trees from LVT buffers
set buffers [lsearch -all -inline $kit(clock) BUF*]
clock_tree_synthesis -clk_nets [join $clock(roots) " "] -root_buf $clock(root_buffer) -buf_list $buffers \
    -sink_clustering_enable -sink_clustering_size $clock(sink_cluster_size) \
    -sink_clustering_max_diameter $clock(sink_cluster_diameter) \
    -balance_levels -repair_clock_nets

# Keep the bare tree for inspection
save_stage 6_0_cts_tree
