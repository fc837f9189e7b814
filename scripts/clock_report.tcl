# Clock latency and skew report

source flow/lib/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_cts"}]
set corners {slow typical fast}
set spread_pct 5.0
set spread_ps 30.0

# Name the inputs, a stage or a design file with its own constraints
set inputs {}
if {[info exists ::env(CHECK_DESIGN)]} {
    set design_file $::env(CHECK_DESIGN)
    set sdc_file $::env(CHECK_SDC)
    lappend inputs $design_file $sdc_file
} else {
    set design_file $build/$stage.odb
    set sdc_file [dict get $design(modes) $design(main_mode)]
    lappend inputs $design_file
    if {$stage eq "9_final"} {
        lappend inputs $build/9_final.spef
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL clock_latency: cannot read $file"
        exit 1
    }
}

# Load the design with propagated clocks
# The SDC is read after the tree flag is set, so that its port budgets follow the built tree.
puts "clock_report: reading $design_file with $sdc_file"
set ::clock_tree_built 1
foreach file $kit(lef) {
    read_lef $file
}
foreach macro $design(macros) {
    read_lef $kit(dir)/lef/$macro.lef
}

# Read the Liberty of SS, TT and FF
# The memories have a typical view only, which serves every corner.
define_corners {*}$corners
foreach corner $corners {
    foreach file $kit(lib,$corner) {
        read_liberty -corner $corner $file
    }
    foreach macro $design(macros) {
        read_liberty -corner $corner $kit(dir)/lib/NLDM/$macro.lib
    }
}
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
    source $kit(tracks_script)
} else {
    read_db $design_file
}
read_sdc $sdc_file
set_layer_parasitics
set_propagated_clock [all_clocks]
if {$stage eq "9_final" && ![info exists ::env(CHECK_DESIGN)]} {
    foreach corner $corners {
        puts "clock_report: reading $build/9_final.spef for the $corner corner"
        read_spef -corner $corner $build/9_final.spef
    }
    set parasitics "extracted (SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# Find the registers on port paths
# Case analysis is honoured, so the test pins that are held constant in this mode reach nothing.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [$pin instance] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set port_registers [$pin instance] 1
}

# Sort the clock pins of flops, port registers and memories, leaving out latches and clock gates
set register_pins {}
set memory_pins {}
set flop_pins {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set master [[ord::get_db] findMaster [[$inst cell] name]]
    if {$master ne "NULL" && [$master isBlock]} {
        lappend memory_pins $pin
    } elseif {![regexp {^(DLL|ICG)} [[$inst cell] name]]} {
        lappend flop_pins $pin
        if {[dict exists $port_registers $inst]} {
            lappend register_pins $pin
        }
    }
}

# Add memory clock pins that the timer does not count as registers
set memory_names [lmap pin $memory_pins {get_full_name $pin}]
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr memories
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [sta::is_clock $pin] && [get_full_name $pin] ni $memory_names} {
            lappend memory_pins $pin
            lappend memory_names [get_full_name $pin]
        }
    }
}
if {$memories && ![llength $memory_pins]} {
    puts "FAIL memory_latency: $memories memories and no clock pin on a clock network"
    exit 1
}
puts "clock_report: [llength $register_pins] port register clock pins of [llength $flop_pins] flops, [llength $memory_pins] memory clock pins"
if {[llength $register_pins] == 0} {
    puts "FAIL clock_latency: no register on a port path"
    exit 1
}

# Take the rising-edge latency at a pin, midway between its early and late arrivals, by clock and corner
proc pin_latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
            dict lappend times [list $clock $corner] $time
        }
        $paths finish
    }
    return [dict map {key values} $times {expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}}]
}

# Group the latencies by set, clock and corner
set groups {}
set unclocked {}
foreach {set pins} [list registers $register_pins memories $memory_pins flops $flop_pins] {
    foreach pin $pins {
        set found [pin_latencies $pin]
        if {![dict size $found]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict for {key time} $found {
            dict lappend groups [list $set {*}$key] [list $time [get_full_name $pin]]
        }
    }
}

# Report each group, and judge the port registers against the mean
set failures 0
if {[llength $unclocked]} {
    puts "FAIL clock_latency: [llength $unclocked] register or memory clock pins have no propagated rising edge, such as [lindex $unclocked 0]"
    incr failures
}
puts "clock_report: latency is the rising edge at the clock pin, midway between early and late arrival,"
puts "clock_report: parasitics $parasitics; skew is the largest latency less the smallest"
puts [format "clock_report: %-9s %-9s %-7s %6s %8s %8s %8s %8s %10s" set clock corner pins "min ps" "mean ps" "max ps" "skew ps" "off mean"]
foreach set {registers memories flops} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach corner $corners {
            set key [list $set $clock $corner]
            if {![dict exists $groups $key]} {
                if {$set eq "registers"} {
                    puts "clock_report: no port register on $clock at $corner"
                }
                continue
            }
            set entries [dict get $groups $key]
            set times [lmap entry $entries {lindex $entry 0}]
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set off [expr {max($most - $mean, $mean - $least)}]
            puts [format "clock_report: %-9s %-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $set $clock $corner \
                [llength $times] $least $mean $most [expr {$most - $least}] $off]
            if {$set ne "registers"} continue

            # The bound is the larger of the share of the period and the fixed figure
            set period [get_property [get_clocks $clock] period]
            set bound [expr {max($spread_pct / 100.0 * $period, $spread_ps)}]
            set worst [lindex [lsort -real -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] end]
            set verdict [expr {$off <= $bound ? "PASS" : "FAIL"}]
            puts [format "%s port_register_spread %s %s: %.1f ps from the mean of %.1f ps at most (%s), bound %.1f ps" \
                $verdict $clock $corner $off $mean [lindex $worst 1] $bound]
            if {$verdict eq "FAIL"} { incr failures }
        }
    }
}
if {![llength [dict keys $groups {registers *}]]} {
    puts "FAIL port_register_spread: no port register latency found"
    incr failures
}
exit [expr {$failures > 0}]
