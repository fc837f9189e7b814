# Clock tree lines

source flow/lib/common.tcl
read_kit
read_db $build/$::env(FLOW_STAGE).odb

# Write one line from each clock net's driver to each of its loads, with the net's depth below its root
set block [ord::get_db_block]
set channel [open $build/$::env(FLOW_STAGE)_clock.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
        lappend queue [list $net 0 [lrange [$bterm getBBox] 0 end]]
    }
}
set lines 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] - x y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - load_x load_y
        set master [[$iterm getInst] getMaster]
        set kind [expr {[$master isBlock] ? "macro" : [regexp {^(DFF|SDF|DLL)} [$master getName]] ? "register" : "tree"}]
        puts $channel "line $depth $kind $x $y $load_x $load_y"
        incr lines
        if {$kind eq "tree"} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
}
close $channel
puts "clock picture: $lines lines written"
