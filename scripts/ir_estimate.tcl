# Static IR drop estimate

# Estimate the drop of a stage database before routing, at a flat toggle rate, with the analyzer's
# default feed on the top straps. Sign-off's ir check on the routed block is the measure.
source flow/lib/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_cts"}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
load_stage $stage func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Set a flat activity and report the power
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
report_power -corner slow

# Analyze each rail at the slow corner
foreach net {VDD VSS} {
    puts "ir_estimate: $net on $stage at activity $activity"
    analyze_power_grid -net $net -corner slow
}
