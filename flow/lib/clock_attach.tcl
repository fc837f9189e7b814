# Put clock pins that the tree builder dropped back on their tree
#
# On run 7 the tree builder left the CLK pin of one clock gate on no net (CTS-0179, "No paths found" for its six
# registers), and sign-off's structure, crossings and equivalence checks failed on those registers in the final
# block. The tree stage now puts such a pin back, and a routed block can be mended the same way.

# A dropped pin goes on the nearest net of its tree that already clocks a cell of the same kind (a clock gate
# beside the gates, a register beside the registers), so that it keeps the latency of its like
proc attach_dropped_pins {dropped} {
    set block [ord::get_db_block]
    foreach item $dropped {
        lassign $item name pin root
        set iterm [[$block findInst $name] findITerm $pin]
        set kind [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? "ICG*" : "*DF*"}]
        lassign [$iterm getAvgXY] - x y
        set best ""
        set best_distance inf
        set queue [list [$block findNet $root]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set like 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set master [[[$load getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)x} $master]} {
                    set output [[[$load getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend queue $output }
                } elseif {[string match $kind $master]} {
                    set like 1
                }
            }
            set driver [$net getFirstOutput]
            if {!$like || $driver eq "NULL"} continue
            lassign [$driver getAvgXY] - driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "cts: no net of the $root tree clocks a cell like $name" }
        $iterm connect $best
        puts [format "cts: %s/%s put on %s, driver %.1f um away" $name $pin [$best getName] [expr {$best_distance / 1000.0}]]
    }
}
