# Global route

source flow/lib/common.tcl
source flow/lib/report_paths.tcl
source flow/lib/clock_util.tcl
source $block_dir/eco.tcl
set ::clock_tree_built 1
load_stage 6_cts $design(main_mode)
set_propagated_clock [all_clocks]

# Route with the block's layer adjustments
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $build/reports/7_congestion.rpt -verbose

# Repair slew and capacitance on the routed estimate
estimate_parasitics -global_routing
repair_electrical
global_route -start_incremental
detailed_placement -max_displacement $place(max_displacement)
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_design.rpt

# Repair setup to the route margin, then hold with delay cells
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $margin(grt) -repair_tns $place(repair_tns) -skip_last_gasp
repair_hold $eco(hold_margin) $eco(hold_cells)
global_route -start_incremental
detailed_placement -max_displacement $place(max_displacement)
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_timing.rpt
check_placement -verbose

# Tie the new cells to the supplies
global_connect
save_stage 7_global_route

# Report timing at both corners
estimate_parasitics -global_routing
set report $build/reports/7_global_route_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_paths $build/reports/7_global_route_paths.rpt 50
report_design_area
report_flavours
puts "grt: [exec head -3 $report]"
