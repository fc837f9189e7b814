# Timing model against the block's own port timing

set views $::env(VIEWS)
set top $::env(FLOW_BLOCK)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set name ${top}_${mode}_$corner
set model [expr {[info exists ::env(VIEWS_CHECK_LIB)] ? $::env(VIEWS_CHECK_LIB) : "$views/lib/$name.lib"}]
set block_figures [expr {[info exists ::env(VIEWS_CHECK_PORTS)] ? $::env(VIEWS_CHECK_PORTS) : "$views/work/$name.ports"}]
set netlist $views/verilog/$top.v
set constraints $views/work/${top}_${mode}_model.sdc
source flow/$top/setup.tcl
set tolerance_ps 1.0
set tolerance_share 0.005
# The model's output pins carry a pin capacitance, which a top adds to the load, so its clock-to-output may be
# up to 15 ps late against the block's.
set output_load_ps 15.0

foreach file [list $model $block_figures $netlist $constraints] {
    if {![file readable $file]} {
        puts "FAIL view_timing $name: cannot read $file"
        exit 1
    }
}
puts "check_view_timing: $model against the block's figures in $block_figures"

# Wrap the model in a netlist with the block's ports
set declarations {}
set connections {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
        lappend declarations "  $direction $range$port;"
        lappend connections ".$port\($port\)"
    } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_])} $line]} {
        break
    }
}
close $channel
set wrapper [file join [file dirname $block_figures] ${name}_check.v]
set channel [open $wrapper w]
puts $channel "module ${top}_check ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_liberty $model
read_verilog $wrapper
if {![link_design ${top}_check]} {
    puts "FAIL view_timing $name: the model does not link with the block's ports"
    exit 1
}

# Set the clocks, loads and case analysis that the model was written with
set clocks 0
foreach line [split [read [set channel [open $constraints]]] \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_load|set_case_analysis) } $line -> command]} {
        eval $line
        if {$command eq "create_clock"} {
            incr clocks
        }
    }
}
close $channel
if {!$clocks} {
    puts "FAIL view_timing $name: no clock in $constraints"
    exit 1
}

# Time every port as the block was timed, from its clock's edge at the pin with no port delay
set figures {}
set channel [open $block_figures]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line port direction clock setup hold derated_setup derated_hold
    set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
    lappend figures $port $direction $setup $hold
    dict set derated $port [list $derated_setup $derated_hold]
}
close $channel
if {![llength $figures]} {
    puts "FAIL view_timing $name: no port figures in $block_figures"
    exit 1
}

# Compare each port's setup and hold slack
# write_timing_model gives an output one clock-to-output arc for each edge, from the late path, so an output's
# hold slack in the model is only reported against the block's: the difference is hold margin that the top keeps.
# It also leaves out the clock gates' enable checks, which the test ports reach in the modes that leave them free,
# so their difference is reported and not judged.
set gate_ports [expr {$mode ne $design(main_mode) ? $test(free_ports) : {}}]
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}
set compared 0
set failures 0
set worst {0.0 none}
set output_hold {0.0 none}
set variation {setup {0.0 none} hold {0.0 none}}
foreach {port direction block_setup block_hold} $figures {
    set object [get_ports $port]
    foreach side {setup hold} block [list $block_setup $block_hold] property {slack_max slack_min} {
        set value [get_property $object $property]
        if {[finite $block] != [finite $value]} {
            puts "FAIL view_timing $name $port $side: block [format %s $block], model [format %s $value]"
            incr failures
            continue
        }
        if {![finite $block]} continue
        if {$port in $gate_ports} {
            puts [format "check_view_timing: %s %s slack %.1f ps in the model against %.1f ps on the block, not judged" \
                $port $side $value $block]
            continue
        }
        set difference [expr {$value - $block}]
        set derated_block [lindex [dict get $derated $port] [expr {$side eq "hold"}]]
        if {[finite $derated_block] && $value - $derated_block > [lindex [dict get $variation $side] 0]} {
            dict set variation $side [list [expr {$value - $derated_block}] $port]
        }
        if {$direction eq "output" && $side eq "hold"} {
            if {$difference > [lindex $output_hold 0]} {
                set output_hold [list $difference $port]
            }
            continue
        }
        incr compared
        set allowed [expr {max($tolerance_ps, $tolerance_share * abs($block))}]
        set early [expr {$direction eq "output" ? $allowed + $output_load_ps : $allowed}]
        if {abs($difference) > [lindex $worst 0]} {
            set worst [list [expr {abs($difference)}] "$port $side"]
        }
        if {$difference > $allowed || $difference < -$early} {
            puts [format "FAIL view_timing %s %s %s: slack %.1f ps in the model against %.1f ps on the block" \
                $name $port $side $value $block]
            incr failures
        }
    }
}

# Show a few ports
proc show {value} {
    return [expr {[finite $value] ? [format %.1f $value] : "none"}]
}
foreach port {lane_up_rx_data[0] lane_down1_tx_data[0] tunnel_rx_valid dp_tx_valid reg_wdata[0] reg_rdata[0] scan_in[3] scan_out[3]} {
    set index [lsearch -exact $figures $port]
    if {$index < 0} continue
    set object [get_ports $port]
    puts [format "check_view_timing: %-22s %-6s setup slack %8s ps (block %8s), hold slack %8s ps (block %8s)" \
        $port [lindex $figures [expr {$index + 1}]] [show [get_property $object slack_max]] \
        [show [lindex $figures [expr {$index + 2}]]] [show [get_property $object slack_min]] \
        [show [lindex $figures [expr {$index + 3}]]]]
}
puts [format "check_view_timing: %d slacks compared, largest difference %.2f ps (%s)" $compared {*}$worst]
puts [format "check_view_timing: the model shows up to %.1f ps more hold slack at an output than the block (%s)" {*}$output_hold]
dict for {side entry} $variation {
    puts [format "check_view_timing: on-chip variation takes up to %.1f ps of %s slack on the block that the model does not show (%s)" \
        [lindex $entry 0] $side [lindex $entry 1]]
}
if {$failures || !$compared} {
    puts "FAIL view_timing $name: $failures port slacks differ from the block's"
    exit 1
}
puts "PASS view_timing $name: [expr {[llength $figures] / 4}] ports' slack within [format %.1f $tolerance_ps] ps or [expr {$tolerance_share * 100}]% of the block's, outputs' setup up to [format %.0f $output_load_ps] ps less"
