# Stand-alone constraints against the mode's own

set views $::env(VIEWS)
set final $::env(VIEWS_FROM)
set top $::env(FLOW_BLOCK)
set mode $::env(VIEWS_MODE)
set corner SS
set sdc [expr {[info exists ::env(VIEWS_CHECK_SDC)] ? $::env(VIEWS_CHECK_SDC) : "$views/sdc/${top}_$mode.sdc"}]
set reference $views/work/${top}_$mode.figures
set netlist $views/verilog/$top.v
set parasitics $views/spef/$top.spef
set tolerance_ps 0.05

foreach file [list $sdc $reference $netlist $parasitics $final/tech/kit.tcl] {
    if {![file readable $file]} {
        puts "FAIL view_sdc $mode: cannot read $file"
        exit 1
    }
}

# Refuse constraints that read anything outside themselves
set failures 0
set number 0
foreach line [split [read [set channel [open $sdc]]] \n] {
    incr number
    if {[regexp {^\s*(source|package|load)\M|at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
        puts "FAIL view_sdc $mode: line $number of $sdc reads outside the file: [string range $line 0 80]"
        incr failures
    }
}
close $channel
if {$failures} {
    exit 1
}

# Load the final netlist and its parasitics at the slow corner
source $final/tech/kit.tcl
source flow/$top/setup.tcl
foreach file $kit(lib,slow) {
    read_liberty $file
}
foreach macro $design(macros) {
    read_liberty $kit(dir)/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $top
read_spef $parasitics

# Read the constraints alone, and fail on any warning or error
puts "check_view_sdc: reading $sdc"
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
if {$status} {
    puts "FAIL view_sdc $mode: $sdc does not read alone: $message"
    exit 1
}
foreach line [split $said \n] {
    if {[regexp {(WARNING|ERROR|Warning|Error)} $line]} {
        puts "FAIL view_sdc $mode: $line"
        incr failures
    }
}

# Compare the worst slack of each group with the figures of the mode's own constraints
set figures {}
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
        lappend figures [list $corner $side [get_name [get_property $path endpoint_clock]] [get_property $path slack]]
    }
}
set expected {}
foreach line [split [read [set channel [open $reference]]] \n] {
    if {[lindex $line 0] eq $corner} {
        lappend expected $line
    }
}
close $channel
set figures [lsort $figures]
set expected [lsort $expected]
if {[llength $figures] != [llength $expected] || ![llength $expected]} {
    puts "FAIL view_sdc $mode: [llength $figures] path groups against [llength $expected] with the mode's own constraints"
    incr failures
}
foreach found $figures wanted $expected {
    lassign $found - side clock slack
    lassign $wanted - wanted_side wanted_clock wanted_slack
    if {$side ne $wanted_side || $clock ne $wanted_clock || ![string is double -strict $slack]
            || abs($slack - $wanted_slack) > $tolerance_ps} {
        puts "FAIL view_sdc $mode: $side slack $slack ps on $clock against $wanted_slack ps on $wanted_clock"
        incr failures
    } else {
        puts [format "check_view_sdc: %s %s worst %s slack %.2f ps, %.2f ps with the mode's own" $corner $clock $side $slack \
            $wanted_slack]
    }
}
if {$failures} {
    exit 1
}
puts "PASS view_sdc $mode: $sdc reads alone and gives the worst slack of every path group at $corner as the mode's own constraints"
