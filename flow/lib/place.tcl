# Detailed placement

source flow/lib/common.tcl
source flow/lib/report_paths.tcl
load_stage 4_global_place $design(main_mode)
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_electrical

# Legalize, then repair setup to the placement margin
# Sizing and buffering cannot recover paths that miss by a large part of the period, and trying takes
# hours, so such a netlist goes back to the RTL unrepaired.
detailed_placement -max_displacement $place(max_displacement)
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst > -$place(repair_limit)} {
    repair_timing -setup -setup_margin $margin(place) -repair_tns $place(repair_tns)
    detailed_placement -max_displacement $place(max_displacement)
} else {
    puts "place: setup repair skipped, the worst slack of $worst ps is beyond $place(repair_limit) ps"
}
optimize_mirroring
check_placement -verbose

# Tie the new cells to the supplies
global_connect
save_stage 5_place

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/reports/5_place_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_paths $build/reports/5_place_paths.rpt 50
report_failing_registers $build/reports/5_place_failing.rpt 100000
report_design_area
report_flavours
puts "place: [exec head -2 $report]"
