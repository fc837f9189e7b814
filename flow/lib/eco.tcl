# Timing ECO on the routed block

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/lib/report_paths.tcl
source flow/lib/clock_util.tcl
source $block_dir/clock.tcl
source flow/lib/vt_swap.tcl
source $block_dir/eco.tcl
# Library defaults that a block's eco.tcl may set: the nets of unchanged cells rerouted within this many um of
# each change, and the wires that each route retry takes up within this many um of a pin without access point
if {![info exists eco(neighbour_reach)]} { set eco(neighbour_reach) 0 }
if {![info exists eco(free_reach)]} { set eco(free_reach) 10 }
# and the setup slack, in ps, that a cell keeps when a hold repair swaps it to a slower flavour
if {![info exists eco(swap_setup_floor)]} { set eco(swap_setup_floor) 20 }
set ::clock_tree_built 1
set mode $::env(ECO_MODE)
load_stage $::env(ECO_FROM) $mode
set_propagated_clock [all_clocks]

# Free the test ports in the other modes
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the gated
# registers' hold untimed. Left free, both the scan and the functional paths are timed.
if {$mode ne $design(main_mode)} {
    unset_case_analysis [get_ports $test(free_ports)]
}

# Time the routed wires as extracted
read_parasitics $build/$::env(ECO_FROM).spef
constrain_mode $mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap flavours first, since a swap needs no new route
# Setup in the main mode only. A hold swap in another mode takes only cells that serve scan shifting alone, since
# that session can't see the main mode's setup slack.
if {$mode eq $design(main_mode)} {
    puts "eco: [vt_swap_setup $eco(setup_margin) $eco(hold_margin)] cells swapped to a faster flavour for setup"
}
puts "eco: [vt_swap_hold $eco(hold_margin) $eco(swap_setup_floor) [expr {$mode ne $design(main_mode)}]] cells swapped to a slower flavour for hold"
read_parasitics $build/$::env(ECO_FROM).spef
constrain_mode $mode
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the extracted wires, then legalize only the new and resized cells
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
if {$mode eq $design(main_mode)} {
    # Buffer each memory's clock pin beside the pin, from the leaf that drives it
    # The tree stage hangs a memory on the nearest register leaf, whose driver stood up to 60 um away on run 7. The
    # long wire and the memory's pin load gave the memories up to 160 ps and their leaves' flops up to 95 ps of clock
    # slew at TT against 60, on the global-route estimate; with a buffer at each pin the worst was 40 ps.
    set units [$block getDefUnits]
    set buffered 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock(detach_macros)} continue
        set iterm [$inst findITerm $clock(macro_pin)]
        set leaf [$iterm getNet]
        lassign [$iterm getAvgXY] - x y
        set box [$inst getBBox]
        set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
        set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
        set location [list [expr {($edge + $side * 2 * $units) / double($units)}] [expr {$y / double($units)}]]
        incr buffered
        insert_buffer -buffer_cell $clock(root_buffer) -net [get_nets [$leaf getName]] \
            -load_pins [get_pins "[$inst getName]/$clock(macro_pin)"] -location $location \
            -buffer_name memory_clock_buffer_$buffered -net_name memory_clock_$buffered
        puts "eco: [$inst getName]/$clock(macro_pin) buffered from [$leaf getName]"
    }
    repair_electrical
    read_parasitics $build/$::env(ECO_FROM).spef
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_last_gasp
}
repair_hold $eco(hold_margin) $eco(hold_cells)
set changed {}
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $master} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $inst
    if {[dict exists $before $name]} {
        puts "eco: resized $name from [dict get $before $name] to $master"
    } else {
        puts "eco: added $name ($master)"
        incr added
    }
}
puts "eco: [expr {[llength $changed] - $added}] cells resized and $added added"
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Reroute the nets whose pins changed or moved
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}

# Reroute the neighbours' nets too, within eco(neighbour_reach) um of each change (none at 0)
# Run 7's func ECO took up the nets of every cell within 2 um of its 342 changes, 29,876 nets, and its route
# then needed over two hours and still stopped on DRT-1231, so the retry below is what frees a blocked pin.
set units [$block getDefUnits]
set reach [expr {round($eco(neighbour_reach) * $units)}]
if {$reach > 0} {
    set bin [expr {10 * $units}]
    set areas [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        dict lappend areas "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $area
    }
    foreach neighbour [$block getInsts] {
        set box [$neighbour getBBox]
        lassign [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] column row
        set near 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                if {![dict exists $areas $key]} continue
                foreach area [dict get $areas $key] {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1 }
                }
            }
        }
        if {!$near} continue
        foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
}
puts "eco: [dict size $nets] nets to reroute"
if {[dict size $nets] > 0} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/$::env(ECO_TO)_congestion.rpt

    # Route, and free the wires around a pin that the router finds without an access point
    # The router can stop on DRT-1231 at a pin of a net that the ECO did not touch (run 6); its wires and those of
    # its neighbours are taken up and the route is run again.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $route(end_iteration) \
            -output_drc $build/reports/$::env(ECO_TO)_drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt >= $eco(route_attempts) || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
            error "eco: detailed route failed on attempt $attempt: $message"
        }
        # The log prints the name as the database holds it, escaped brackets included (run 7)
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
        if {$inst eq "NULL"} {
            error "eco: detailed route failed on $name/$pin, which is not found: $message"
        }
        set box [$inst getBBox]
        set free [expr {round($eco(free_reach) * $units)}]
        set freed 0
        foreach neighbour [$block getInsts] {
            set other [$neighbour getBBox]
            if {[$other xMax] < [$box xMin] - $free || [$other xMin] > [$box xMax] + $free ||
                [$other yMax] < [$box yMin] - $free || [$other yMin] > [$box yMax] + $free} continue
            foreach iterm [$neighbour getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        puts "eco: attempt $attempt stopped at $name/$pin without access point, $freed wires within $eco(free_reach) um taken up"
    }
}
global_connect
check_placement -verbose
save_stage $::env(ECO_TO)
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $build/$::env(ECO_TO).spef
read_parasitics $build/$::env(ECO_TO).spef
constrain_mode $mode
set report $build/reports/$::env(ECO_TO)_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
puts "eco: [exec head -3 $report]"
