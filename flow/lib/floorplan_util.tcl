# Floorplan queries

# Trace forward from a port's rx pins and return the memory of this master that the data reaches first
proc memory_fed_by {prefix master_name} {
    set block [ord::get_db_block]
    set front {}
    foreach bterm [$block getBTerms] {
        if {[string match ${prefix}rx_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            lappend front [$bterm getNet]
        }
    }
    set seen {}
    set level 0
    while {[llength $front] && $level < 64} {
        set hits {}
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getName] eq $master_name} {
                    dict incr hits [$inst getName]
                    continue
                }
                if {[$master isBlock] || [string match ICG* [$master getName]] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[dict size $hits]} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing $hits]
            return [$block findInst [lindex $ranked 0]]
        }
        set front $next
        incr level
    }
    error "floorplan: no $master_name reached from ${prefix}rx_*"
}

# Place a macro with its lower left corner at x y, on the grid of its M4 pins
proc place_memory {inst x y orientation} {
    set pitch 0.048
    set x [expr {round($x / 0.001) * 0.001}]
    set y [expr {round($y / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Reserve the strip in front of a macro's pins for its hold buffers
proc reserve_pin_side {inst width density} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set reach [expr {round($width * [$block getDefUnits])}]
    if {$pins_east} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $reach}]
    } else {
        set x1 [expr {[$box xMin] - $reach}]
        set x2 [$box xMin]
    }
    set core [$block getCoreArea]
    set x1 [expr {max($x1, [$core xMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
    $blockage setMaxDensity [expr {100.0 * $density}]
}

# The names of a port's pins, in the order in which they line the edge
proc port_pins {prefix groups} {
    set all [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
    set names {}
    foreach group $groups {
        foreach name $all {
            if {[string match $prefix$group $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Keep every cell out of a ring around a macro, where the rows are cut
proc keep_out_halo {inst width} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set reach [expr {round($width * [$block getDefUnits])}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# Fix the pins of the clock sources where they are, and return exclusions that keep tracks free beside them
# The tree gives its root nets double spacing, which the router could not keep where another pin sat on the
# next track (run 6, the core clock pin beside a register port pin).
proc clock_pin_exclusions {tracks} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set exclusions {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL"} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set layer [$box getTechLayer]
            set pitch [expr {double([$layer getPitch]) / $dbu}]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set width [expr {double([$box getDX]) / $dbu}]
            set height [expr {double([$box getDY]) / $dbu}]
            if {[$box xMin] == [$die xMin]} {
                set edge left
                set along $y
            } elseif {[$box xMax] == [$die xMax]} {
                set edge right
                set along $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge bottom
                set along $x
            } else {
                set edge top
                set along $x
            }
            place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
                -pin_size [list $width $height] -force_to_die_boundary
            set reach [expr {$tracks * $pitch}]
            lappend exclusions -exclude $edge:[format %.3f-%.3f [expr {$along - $reach}] [expr {$along + $reach}]]
            puts [format "floorplan: %s fixed on %s at %.3f um, %d tracks kept free each side" [$bterm getName] $edge $along $tracks]
        }
    }
    return $exclusions
}
