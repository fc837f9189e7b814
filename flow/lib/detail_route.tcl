# Detailed route

source flow/lib/common.tcl
load_stage 7_global_route
if {![grt::have_routes]} {
    error "route: 7_global_route.odb has no global routes"
}

# Route signals on the layers that load_stage sets, with the router's own repair passes
detailed_route -droute_end_iter $route(end_iteration) \
    -output_drc $build/reports/8_route_drc.rpt -verbose 1
save_stage 8_detail_route

# Count what is left
set violations [expr {[file exists $build/reports/8_route_drc.rpt] ? [llength [regexp -all -inline {violation type} [exec cat $build/reports/8_route_drc.rpt]]] : 0}]
puts "route: $violations violations left"
