# Placement reports

# Write the worst setup paths at the slow corner with their logic depth
proc report_worst_paths {file count} {
    set channel [open $file w]
    puts $channel [format "%-10s %-6s %-60s %s" slack depth startpoint endpoint]
    foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [file dirname [get_property $pin full_name]]
            if {$inst ni $cells && $inst ne [file dirname $start] && $inst ne [file dirname $end]} {
                lappend cells $inst
            }
        }
        set depth [llength $cells]
        puts $channel [format "%-10.1f %-6d %-60s %s" [get_property $path_end slack] $depth \
            $start $end]
    }
    close $channel
}

# Count the cells of each threshold-voltage flavour
proc report_flavours {} {
    set counts {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
        dict incr counts $flavour
        incr total
    }
    dict for {flavour count} $counts {
        puts [format "flavour %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
}

# Sum the failing endpoints by register, with port and bit indices folded together
proc report_failing_registers {file count} {
    set groups {}
    foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
        set end [get_full_name [get_property $path_end endpoint]]
        set key [regsub -all {\[[0-9]+\]} [regsub {\$_.*} [file dirname $end] {}] {[]}]
        set slack [get_property $path_end slack]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack [get_full_name [get_property $path_end startpoint]]]
        }
        lassign [dict get $groups $key] number worst start
        dict set groups $key [list [incr number] [expr {min($worst, $slack)}] $start]
    }
    set rows {}
    dict for {key value} $groups {
        lappend rows [list $key {*}$value]
    }
    set channel [open $file w]
    puts $channel [format "%-10s %-9s %-60s %s" worst endpoints register "worst startpoint"]
    foreach row [lsort -real -index 2 $rows] {
        lassign $row key number worst start
        puts $channel [format "%-10.1f %-9d %-60s %s" $worst $number $key $start]
    }
    close $channel
}
