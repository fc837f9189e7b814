# Floorplan and scan check

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set block_name [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "transport_switch"}]
set design_file $::env(CHECK_DESIGN)
source $build/tech/kit.tcl
source flow/$block_name/setup.tcl
source flow/lib/floorplan_util.tcl

set failures 0
proc check {rule ok message} {
    global failures
    if {$ok} {
        puts "PASS $rule: $message"
    } else {
        puts "FAIL $rule: $message"
        incr failures
    }
}

# Read the design
puts "check: reading $design_file"
foreach file $kit(lef) {
    read_lef $file
}
foreach macro $design(macros) {
    read_lef $kit(dir)/lef/$macro.lef
}
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
# A failing case edits the design in this session only (CHECK_EDIT, a script of tests/cases)
if {[info exists ::env(CHECK_EDIT)]} {
    puts "check: editing the design by $::env(CHECK_EDIT) in this session only"
    source $::env(CHECK_EDIT)
}
# Legalize a global placement in this session, so that halos are judged on legal places
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
    puts "check: legalizing the global placement in this session only"
    detailed_placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Utilization as sized on the floorplan netlist, and as placed
set record $build/reports/2_floorplan_area.rpt
if {[file exists $record] && [file extension $design_file] ne ".def"} {
    set channel [open $record]
    set figures [string map {\n " "} [read $channel]]
    close $channel
    set start [expr {100.0 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / ($core_width * $core_height)}]
    check utilization [expr {abs($start - 100.0 * $floorplan(utilization)) <= 0.5}] \
        [format "%.2f%% at the floorplan against %.0f%%" $start [expr {100.0 * $floorplan(utilization)}]]
} else {
    check utilization 0 "no floorplan area record for this design"
}
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP} || [string match {FILLER*} [$master getName]]} continue
    set placed [expr {$placed + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
puts [format "check: placed utilization %.1f%%" [expr {100.0 * $placed / ($core_width * $core_height)}]]

# Aspect ratio
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
check aspect [expr {$aspect <= $floorplan(max_aspect)}] [format "%.3f:1 against %.1f:1 at most" $aspect $floorplan(max_aspect)]

# Macro orientation, and pins towards the logic they serve
foreach inst $macros {
    set orient [$inst getOrient]
    set name [$inst getName]
    check orientation [expr {$orient in {R0 MY R180 MX}}] "$name is $orient"
    set box [$inst getBBox]
    set pins_east [expr {$orient in {MY R180}}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] x y
            set sum [expr {$sum + $x}]
            incr count
        }
    }
    if {$count} {
        set logic_east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
        check pin_facing [expr {$logic_east == $pins_east}] "$name pins face [expr {$pins_east ? "east" : "west"}], its logic lies [expr {$logic_east ? "east" : "west"}]"
    }
}

# Keep-outs: no cell centre in a macro's halo, and room reserved in front of its pins
set halo [expr {round($floorplan(row_halo) * $dbu)}]
set reserve [expr {round($floorplan(macro_halo) * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set intruders {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
        set obox [$other getBBox]
        set cx [expr {([$obox xMin] + [$obox xMax]) / 2}]
        set cy [expr {([$obox yMin] + [$obox yMax]) / 2}]
        if {$cx > [$box xMin] - $halo && $cx < [$box xMax] + $halo && $cy > [$box yMin] - $halo && $cy < [$box yMax] + $halo} {
            lappend intruders [$other getName]
        }
    }
    check halo [expr {[llength $intruders] == 0}] "[$inst getName] has [llength $intruders] cells within [format %.2f $floorplan(row_halo)] um[expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}]"
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set found 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax] && [$bbox getDX] >= $reserve - 1 &&
            ($pins_east ? [$bbox xMin] == $edge : [$bbox xMax] == $edge)} {
            set found 1
        }
    }
    check keepout $found "[$inst getName] [expr {$found ? "has" : "lacks"}] a [format %.2f $floorplan(macro_halo)] um reserve in front of its pins"
}

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm die} {
    set box [$bterm getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}
set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {prefix side} $floorplan(pin_sides) {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $prefix* [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} continue
        incr count
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set actual [pin_side $bterm $die]
        switch $side {
            south_west { set ok [expr {$actual eq "south" && $x < $mid_x}] }
            south_east { set ok [expr {$actual eq "south" && $x > $mid_x}] }
            east_north { set ok [expr {$actual eq "east" && $y > $mid_y}] }
            east_south { set ok [expr {$actual eq "east" && $y < $mid_y}] }
            default { set ok [expr {$actual eq $side}] }
        }
        if {!$ok} { lappend wrong [$bterm getName] }
    }
    check pin_side [expr {$count > 0 && [llength $wrong] == 0}] "$count pins of $prefix on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
}

# Routing layers: signal pins and wires at or below the top signal layer, supply pins on the power pin layer
set top_signal [lindex $kit(signal_layers) end]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $power(pin_layer)} { lappend high [$bterm getName]/[$layer getName] }
            } elseif {[$layer getRoutingLevel] > $top_level || [$layer getName] ni $floorplan(pin_layers)} {
                lappend high [$bterm getName]/[$layer getName]
            }
        }
    }
}
# Refuse a routed database, whose wires the sign-off routing check holds to the layers
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend high "[$net getName] (routed: this check reads placed databases only)"
        break
    }
}
check layers [expr {[llength $high] == 0 && $top_signal eq "M7"}] "signals on $kit(signal_layers), supply pins on $power(pin_layer)[expr {[llength $high] ? ", not [lrange $high 0 3]" : ""}]"

# Path tables near their ingress's rx registers, the flops that the rx pins reach through at most three gates
foreach port {lane_up_ lane_down0_ lane_down1_ tunnel_ dp_} {
    if {[catch {memory_fed_by $port fakeram7_64x28} table]} {
        check table_reach 0 "no path table found for $port"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set seen {}
    foreach bterm [$block getBTerms] {
        if {![string match ${port}rx_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set front [list [$bterm getNet]]
        for {set level 0} {$level < 4 && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[dict exists $seen $inst]} continue
                    dict set seen $inst 1
                    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                        lassign [$inst getLocation] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    } elseif {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|ICG|DLL)} [[$inst getMaster] getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set front $next
        }
    }
    if {$count == 0} {
        check table_reach 0 "no rx registers found for $port"
        continue
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set box [$table getBBox]
    set dx [expr {max(0, max([$box xMin] - $cx, $cx - [$box xMax])) / $dbu}]
    set dy [expr {max(0, max([$box yMin] - $cy, $cy - [$box yMax])) / $dbu}]
    set distance [expr {hypot($dx, $dy)}]
    check table_reach [expr {$distance <= $floorplan(table_reach)}] \
        [format "%s table %.1f um from the centre of its %d rx registers" $port $distance $count]
}

# Scan chains: count, balance, lockup and ends, traced through the buffers that repair added
# and the hold buffer (HB*) that scan stitching puts on each scan input
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lockup_master [[ord::get_db] findMaster $scan(lockup_cell)]

# Find the next scan input, lockup latch or scan output that a net reaches
proc next_on_chain {net lockup_master} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} { return [list flop $inst] }
        if {$pin eq "D" && [$inst getMaster] eq $lockup_master} { return [list lockup $inst] }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [next_on_chain [$output getNet] $lockup_master]
                    if {[llength $found]} { return $found }
                }
            }
        }
    }
    return {}
}

set lengths {}
set seen 0
set lockups 0
set bad_ends {}
for {set k 0} {$k < $scan(chains)} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    set ending ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_on_chain $net $lockup_master] kind object
        switch $kind {
            flop {
                incr length
                set last [$object getName]
                set net [[$object findITerm QN] getNet]
            }
            lockup {
                incr lockups
                set net [[$object findITerm Q] getNet]
            }
            default {
                set ending $object
                set net NULL
            }
        }
    }
    if {$ending ne "scan_out\[$k\]"} { set length [expr {-$length}] }
    lappend lengths $length
    incr seen [expr {abs($length)}]
    if {$last ne "" && [string match $scan(first_stages) $last]} { lappend bad_ends $last }
}
set complete [expr {[llength [lsearch -all -integer -not $lengths 0]] == $scan(chains) && [llength [lsearch -all -regexp $lengths {^-}]] == 0}]
check chains $complete "[llength $lengths] chains from scan_in to scan_out, lengths [lsort -integer -unique $lengths]"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check balance [expr {$complete && $spread <= 1}] "lengths differ by $spread"
check coverage [expr {$seen == $scan_flops && $scan_flops > 0}] "$seen of $scan_flops scan flops on chains"
check lockup [expr {$lockups == 1}] "$lockups lockup latches"
check chain_ends [expr {[llength $bad_ends] == 0}] "[llength $bad_ends] chains end on a synchronizer's first stage"

if {$failures} {
    puts "check: $failures rules failed"
    exit 1
}
puts "check: every rule passed"
