# Placement checks for continuous integration

source flow/lib/common.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "4_global_place"}]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Read one mode's constraints; a constraint that matches nothing shows as a warning in this log
set mode $::env(FLOW_MODE)
read_kit
read_db $build/$stage.odb
set_layer_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "ci: reading [dict get $design(modes) $mode]"
read_sdc [dict get $design(modes) $mode]

# Count unconstrained endpoints
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave the whole
# shift mode untimed here; sign-off times it. Scan enable is therefore left free in the other modes.
if {$mode ne $design(main_mode)} {
    unset_case_analysis [get_ports $scan(enable_port)]
    puts "ci: $mode checked with $scan(enable_port) free"
}
set report $build/reports/ci_unconstrained_$mode.rpt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {^  (\S+)$} $line -> endpoint]} {
        lappend unconstrained $endpoint
    }
}
close $channel
if {[llength $unconstrained]} {
    fail "$mode: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4] (see $report)"
} else {
    puts "ci: $mode has no unconstrained endpoint"
}

# Check every macro's place
set core [$block getCoreArea]
set macros [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set grid [expr {round(0.001 * $dbu)}]
set pitch [expr {round(0.048 * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY R180 MX}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] in {R0 MY} && $y % $pitch} {
        fail "macro $name has its M4 pins off track"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "ci: checked [llength $macros] macros"

# Check that every supply pin is on its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open < 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are not connected"
}
# Check the grid itself; cells are not on their rows until detailed placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "$net: $message"
    }
}

if {$failures} {
    puts "ci: $failures failures"
    exit 1
}
puts "ci: placement checks passed"
