# Threshold-voltage swaps on a routed block
#
# The kit's three flavours of a cell (SL, L and R, fastest to slowest) share one layout: their LEF macros differ
# only in the implant layers (checked on the installed LEFs of the three flavours), so a swap moves no pin and
# no blockage, and the routed wires stay as they are.

# The same cell in the next faster or slower flavour that the flow may use, or "" when there is none
proc vt_neighbour {master direction} {
    global kit
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} { return "" }
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index > 2} { return "" }
    set name $stem[lindex $order $index]
    if {$name in $kit(optimize) || $name in $kit(hold)} { return $name }
    return ""
}

# Whether two masters are one cell in two flavours
proc vt_same_cell {master other} {
    return [expr {[regsub {_ASAP7_75t_(SL|L|R)$} $master ""] eq [regsub {_ASAP7_75t_(SL|L|R)$} $other ""]}]
}

# A slack that is a number, or "" for an unconstrained pin
proc vt_slack {pin kind} {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
    return $slack
}

# The worst slack of a kind (max for setup, min for hold) on the outputs of a cell
proc vt_cell_slack {inst kind} {
    set worst ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [vt_slack $pin $kind]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# The cells of the worst path of a kind into a pin, back to the register, memory or port that starts it
proc vt_path_cells {pin kind} {
    set block [ord::get_db_block]
    set cells {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set inst [get_cells -of_objects $driver]
        lappend cells $inst
        set dbinst [$block findInst [get_full_name $inst]]
        if {$dbinst eq "NULL" || [[$dbinst getMaster] isBlock] || [$dbinst findITerm CLK] ne "NULL"} break
        set next ""
        set worst ""
        foreach input [get_pins -of_objects $inst -filter "direction == input"] {
            set slack [vt_slack $input $kind]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set next $input
            }
        }
        if {$next eq ""} break
        set pin $next
    }
    return $cells
}

# Whether every load of a cell is a scan input or a delay cell, so that it serves only scan shifting
proc vt_scan_only {inst} {
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} { return 0 }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $load] ref_name]
            if {[get_property $load lib_pin_name] ne "SI" && ![regexp {^HB[1-4]xp67_} $master]} { return 0 }
        }
    }
    return 1
}

# The endpoints whose slack of a kind is under a target
proc vt_endpoints {kind target} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay $kind -slack_max $target -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {$pin ni $ends} { lappend ends $pin }
    }
    return $ends
}

# Swap one cell, and swap it back unless the guard slack stays at or above its floor and the block's worst slacks
# get no worse
# On run 7, one of nineteen setup swaps made the worst setup slack read -1,120 ps in the session that swapped,
# where a fresh session on the saved database read +5.1 ps; the block's worst slacks are checked after each swap
# so that no such swap stands. Returns 1 if the swap stands.
proc vt_try_swap {inst to guard floor} {
    set name [get_full_name $inst]
    set from [get_property $inst ref_name]
    set before [vt_cell_slack $inst $guard]
    set worst_max [sta::worst_slack_cmd max]
    set worst_min [sta::worst_slack_cmd min]
    replace_cell $name $to
    set after [vt_cell_slack $inst $guard]
    set tolerance 1e-12
    if {($after ne "" && $after < $floor && ($before eq "" || $after < $before)) ||
        [sta::worst_slack_cmd max] < $worst_max - $tolerance || [sta::worst_slack_cmd min] < $worst_min - $tolerance} {
        replace_cell $name $from
        return 0
    }
    puts "eco: swapped $name from $from to $to"
    return 1
}

# Make the cells of each setup path under the margin faster, keeping each cell's hold slack at the hold margin
# (or where it was, if lower)
proc vt_swap_setup {setup_margin hold_margin} {
    set swaps 0
    foreach end [vt_endpoints max $setup_margin] {
        set tried {}
        while {[set slack [vt_slack $end max]] ne "" && $slack < $setup_margin} {
            set done 0
            foreach inst [vt_path_cells $end max] {
                set name [get_full_name $inst]
                if {$name in $tried} continue
                lappend tried $name
                set faster [vt_neighbour [get_property $inst ref_name] faster]
                if {$faster eq ""} continue
                if {[vt_try_swap $inst $faster min $hold_margin]} {
                    incr swaps
                    set done 1
                    break
                }
            }
            if {!$done} break
        }
    }
    return $swaps
}

# Make the cells of each hold path under the margin slower, the cell with the most setup slack first, keeping each
# swapped cell's setup slack at the floor; with scan_only, only cells that serve scan shifting alone are swapped
proc vt_swap_hold {hold_margin setup_floor scan_only} {
    set swaps 0
    foreach end [vt_endpoints min $hold_margin] {
        set tried {}
        while {[set slack [vt_slack $end min]] ne "" && $slack < $hold_margin} {
            set best ""
            set best_setup ""
            foreach inst [vt_path_cells $end min] {
                set name [get_full_name $inst]
                if {$name in $tried} continue
                if {[vt_neighbour [get_property $inst ref_name] slower] eq ""} continue
                if {$scan_only && ![vt_scan_only $inst]} continue
                set setup [vt_cell_slack $inst max]
                if {$setup eq ""} { set setup 1e6 }
                if {$best eq "" || $setup > $best_setup} {
                    set best $inst
                    set best_setup $setup
                }
            }
            if {$best eq "" || $best_setup < $setup_floor} break
            lappend tried [get_full_name $best]
            if {[vt_try_swap $best [vt_neighbour [get_property $best ref_name] slower] max $setup_floor]} { incr swaps }
        }
    }
    return $swaps
}
