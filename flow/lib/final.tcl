# Fill and final views

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/lib/report_paths.tcl
set ::clock_tree_built 1
load_stage 8_4_fix $design(main_mode)
set_propagated_clock [all_clocks]

# Fill every empty site
# The filler placer keeps each gap to one implant, so it needs the fill cells of every flavour.
set fill_cells {}
foreach cell $kit(fill_cells) {
    foreach flavour {L R SL} {
        lappend fill_cells [regsub {_L$} $cell _$flavour]
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rename nets that share a name with an instance
# Verilog gives instances and nets one name space, and the scan enable buffers share their nets' names.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed"
save_stage 9_final

# Write the netlist and the DEF for streaming
write_verilog -remove_cells $fill_cells $build/9_final.v
write_def $build/9_final.def

# Extract and report timing at both corners
# The kit has one extraction rule set, so both corners share the one SPEF
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $build/9_final.spef
read_parasitics $build/9_final.spef
constrain_mode $design(main_mode)
set report $build/reports/9_final_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_paths $build/reports/9_final_paths.rpt 50
report_design_area
report_flavours
puts "final: [exec head -3 $report]"
