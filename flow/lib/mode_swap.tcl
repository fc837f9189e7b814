# Setup swaps in the main mode after the ECO of the other modes
#
# The shift ECO repairs hold in a session that times only shift mode, at the shift clock, so it can put a delay
# cell on a net whose other loads are setup-critical in the main mode. On run 7 it put one behind the write-half
# flop of two packet queues, ahead of the buffer tree that selects the memories' write data, and the final
# block's setup read -49.7 ps on 103 endpoints. This stage swaps the cells of each main-mode setup path under the
# margin to a faster flavour (vt_swap.tcl: no new route, each swap kept only if the cell's hold slack stays at the
# margin and the block's worst slacks get no worse), then times the other modes and undoes the swaps, last
# first, until each mode's worst hold slack is back at the margin or at its value before the swaps.
#
# Inputs (environment): SWAP_FROM, the database and SPEF read; SWAP_TO, the database written.

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/lib/vt_swap.tcl
source $block_dir/eco.tcl
set ::clock_tree_built 1
set main $design(main_mode)
set others [lsearch -all -inline -not -exact [dict keys $design(modes)] $main]
load_stage $::env(SWAP_FROM) $main

# The block's worst slack of a kind in ps (the timer's own figure is in seconds)
proc worst_ps {kind} {
    return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}
read_parasitics $build/$::env(SWAP_FROM).spef

# Each other mode's worst hold before the swaps, timed as its ECO timed it
set hold_before [dict create]
foreach mode $others {
    constrain_mode $mode
    dict set hold_before $mode [worst_ps min]
    puts "swap: $mode worst hold before [format %.1f [dict get $hold_before $mode]] ps"
}

constrain_mode $main
puts "swap: $main worst setup before [format %.1f [worst_ps max]] ps,\
    worst hold [format %.1f [worst_ps min]] ps,\
    [llength [vt_endpoints max $eco(setup_margin)]] endpoints under the $eco(setup_margin) ps margin"

# Record each swap as it stands
rename vt_try_swap vt_try_swap_once
set swapped {}
proc vt_try_swap {inst to guard floor} {
    global swapped
    set from [get_property $inst ref_name]
    if {[vt_try_swap_once $inst $to $guard $floor]} {
        lappend swapped [list [get_full_name $inst] $from $to]
        return 1
    }
    return 0
}
vt_swap_setup $eco(setup_margin) $eco(hold_margin)
puts "swap: [llength $swapped] cells swapped to a faster flavour in $main"

# Undo swaps, last first, until every other mode's hold is back at its floor
foreach mode $others {
    set floor [expr {min([dict get $hold_before $mode], $eco(hold_margin))}]
    constrain_mode $mode
    while {[llength $swapped] > 0 && [worst_ps min] < $floor - 1e-3} {
        lassign [lindex $swapped end] name from to
        replace_cell $name $from
        set swapped [lrange $swapped 0 end-1]
        puts "swap: $name back to $from for hold in $mode"
    }
    puts "swap: $mode worst hold after [format %.1f [worst_ps min]] ps (floor [format %.1f $floor] ps)"
    if {[worst_ps min] < $floor - 1e-3} {
        error "swap: $mode hold stays under its floor with every swap undone"
    }
}
foreach item $swapped {
    lassign $item name from to
    puts "swap: $name from $from to $to"
}

constrain_mode $main
set setup [worst_ps max]
puts "swap: [llength $swapped] swaps kept; $main worst setup [format %.1f $setup] ps,\
    worst hold [format %.1f [worst_ps min]] ps,\
    [llength [vt_endpoints max 0]] endpoints with negative setup slack"
save_stage $::env(SWAP_TO)
