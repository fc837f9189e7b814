# Clock tree repair

source flow/lib/common.tcl
source flow/lib/report_paths.tcl
source flow/lib/clock_util.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
load_stage 6_0_cts_tree
set detached {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $clock(detach_macros)} {
        lappend detached [list [$inst getName] $clock(macro_pin) $clock(macro_clock)]
    }
}

# Keep the clock paths on LVT
# The tree builder's long-wire repair buffers the roots with cells of any flavour.
swap_clock_flavour $clock(roots)

# Hang the memories on the nearest leaf of their own tree
attach_clock_pins $detached
set_propagated_clock [all_clocks]

# Read the constraints again so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc [dict get $design(modes) $design(main_mode)]
set_propagated_clock [all_clocks]

# Legalize the tree buffers
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $build/reports/6_cts_skew_before_repair.rpt

# Buffer the enables of the gate copies, then repair setup to the tree margin and hold with delay cells only
# The copies that the tree stage adds share their original's enable net, which is not yet sized for them.
repair_electrical
repair_timing -setup -setup_margin $margin(cts) -repair_tns $place(repair_tns) -skip_last_gasp
repair_hold $eco(hold_margin) $eco(hold_cells)
detailed_placement -max_displacement $place(max_displacement)
optimize_mirroring
check_placement -verbose

# Tie the new cells to the supplies
global_connect
save_stage 6_1_cts

# Report timing at both corners
estimate_parasitics -placement
set report $build/reports/6_1_cts_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_paths $build/reports/6_1_cts_paths.rpt 50
report_design_area
report_flavours
puts "cts: [exec head -3 $report]"
