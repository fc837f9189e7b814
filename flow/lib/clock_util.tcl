# Clock tree and hold helpers

# Collect the nets of a tree below one net that drive register clock pins
proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)x} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                set registers 1
            }
        }
        if {$registers} { lappend leaves $current }
    }
    return $leaves
}

# Connect each macro clock pin to the nearest leaf net of the tree that its net now roots
proc attach_clock_pins {detached} {
    set block [ord::get_db_block]
    foreach item $detached {
        lassign $item name pin net_name
        set inst [$block findInst $name]
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        lassign [$iterm getAvgXY] - x y
        set best $net
        set best_distance inf
        set leaves [tree_leaves $net]
        if {![llength $leaves]} {
            error "clock: no register leaf below $net_name for $name"
        }
        foreach leaf $leaves {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$driver getAvgXY] - leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "clock: %s/%s on %s, one of %d leaves, driver %.1f um away" $name $pin [$best getName] \
            [llength $leaves] [expr {$best_distance / 1000.0}]]
    }
}

# Swap every buffer and inverter on the trees of the named clock ports to LVT
proc swap_clock_flavour {roots} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach root $roots {
        set queue [list [$block findNet $root]]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base - flavour]} continue
                if {$flavour ne "L"} {
                    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
                    incr swapped
                }
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            }
        }
    }
    puts "clock: $swapped buffers swapped to LVT"
}

# Repair hold with delay cells alone
proc repair_hold {margin cells} {
    global kit
    set others [lsearch -all -inline -regexp $kit(optimize) {^(BUF|INV)x}]
    set_dont_use $others
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
    unset_dont_use $others
}

# Split a list of load pins in two along the longer side of their box, until no part has more than limit
# loads or spans more than spread (um, half perimeter)
proc split_loads {loads limit spread} {
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set span [expr {($width + $height) / double([[ord::get_db_block] getDefUnits])}]
    if {[llength $loads] <= $limit && ($span <= $spread || [llength $loads] < 2)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $spread] \
        [split_loads [lrange $sorted $half end] $limit $spread]]
}

# Give each clock gate at most limit loads within spread, copying gates where needed, and size each gate by its loads
# Every gate, the original too, moves to the centre of its group: left where global placement put it, a gate that
# kept one part of a split group could sit 100 um from its registers.
proc split_clock_gates {limit spread sizes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set copies 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        incr gates
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        set groups [split_loads $loads $limit $spread]
        set index 0
        foreach group $groups {
            set gate $inst
            if {$index > 0} {
                set name "[$inst getName]_copy$index"
                set gate [odb::dbInst_create $block [$inst getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                }
                set group_net [odb::dbNet_create $block "[$net getName]_copy$index"]
                $group_net setSigType CLOCK
                [$gate findITerm GCLK] connect $group_net
                foreach iterm $group {
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr copies
            }
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] - x y
                incr sum_x $x
                incr sum_y $y
            }
            $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $gate setPlacementStatus PLACED
            foreach {size master} $sizes {
                if {[llength $group] <= $size} break
            }
            if {[[$gate getMaster] getName] ne $master} {
                $gate swapMaster [$db findMaster $master]
            }
            incr index
        }
    }
    puts "clock: $gates gates, $copies copies added, at most $limit loads within $spread um each"
}
