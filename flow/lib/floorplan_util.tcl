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
