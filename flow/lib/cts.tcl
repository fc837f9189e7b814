# Clock tree

source flow/lib/common.tcl
source flow/lib/clock_util.tcl
source flow/lib/clock_attach.tcl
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

# Record the clock pins on the root nets, to find any that the tree builder leaves on no net
# On run 7 the tree builder left the CLK pin of one clock gate on no net (CTS-0179, "No paths found" for its six
# registers), and sign-off's structure and crossings checks found those registers unclocked in the final block.
set block [ord::get_db_block]
set sinks {}
foreach root $clock(roots) {
    foreach iterm [[$block findNet $root] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root]
        }
    }
}

# Build the trees from LVT buffers
set buffers [lsearch -all -inline $kit(clock) BUF*]
clock_tree_synthesis -clk_nets [join $clock(roots) " "] -root_buf $clock(root_buffer) -buf_list $buffers \
    -sink_clustering_enable -sink_clustering_size $clock(sink_cluster_size) \
    -sink_clustering_max_diameter $clock(sink_cluster_diameter) \
    -balance_levels -repair_clock_nets

# Put each clock pin that the tree builder dropped on the nearest leaf of its tree, and stop if one stays off
set dropped {}
foreach sink $sinks {
    lassign $sink name pin root
    if {[[[$block findInst $name] findITerm $pin] getNet] eq "NULL"} {
        puts "cts: $name/$pin left on no net by the tree builder"
        lappend dropped $sink
    }
}
attach_dropped_pins $dropped
foreach sink $sinks {
    lassign $sink name pin root
    if {[[[$block findInst $name] findITerm $pin] getNet] eq "NULL"} {
        error "cts: $name/$pin is on no net after the tree"
    }
}
puts "cts: [llength $sinks] clock pins on the roots before the tree, [llength $dropped] of them dropped by the tree builder and put on a leaf"

# Keep the bare tree for inspection
save_stage 6_0_cts_tree
