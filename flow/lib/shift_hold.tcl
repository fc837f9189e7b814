# Scan shift hold repair

# The chains are timed only in shift, where scan enable is high, so their hold is repaired in a session of its
# own with the shift constraints.
source flow/lib/common.tcl
source flow/lib/clock_util.tcl
source $block_dir/eco.tcl
set ::clock_tree_built 1
load_stage $::env(SHIFT_FROM) shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold with delay cells, then legalize them
report_worst_slack -min -digits 1
repair_hold $eco(hold_margin) $eco(hold_cells)
detailed_placement -max_displacement $place(max_displacement)
check_placement -verbose
global_connect
save_stage $::env(SHIFT_TO)

# Report shift hold at the fast corner
estimate_parasitics -placement
set report $build/reports/$::env(SHIFT_TO)_shift_timing.rpt
report_worst_slack -min -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
puts "shift: [exec head -2 $report]"
