# Scan enable tree

# Drive the scan enables through two levels of buffers over compact groups of scan flops and clock gates
# Left to repair_design, a net of one scan enable per flop takes longer than the rest of placement.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set scan_enable [$block findNet $scan(enable_port)]
if {$scan_enable eq "NULL"} {
    error "scan: no net $scan(enable_port)"
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set gates 0
foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend flops $inst
        incr gates
    }
}
puts "scan: [expr {[llength $flops] - $gates}] scan flops and $gates clock gates on $scan(enable_port)"

# Order the flops along the serpentine of the chains, so each group lies close together
set keyed {}
set band [expr {([$core yMax] - [$core yMin]) / $scan(chains)}]
foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - [$core yMin]) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]

# Place a buffer at the centre of its loads and drive them from a new net
proc drive_group {name master input loads pin} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    if {$input ne ""} {
        [$buffer findITerm A] connect $input
    }
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [$load getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set iterm [$load findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set leaf_master [$db findMaster [lindex $scan(enable_buffers) 0]]
set trunk_master [$db findMaster [lindex $scan(enable_buffers) 1]]
set leaves {}
for {set i 0} {$i < [llength $flops]} {incr i $scan(enable_fanout)} {
    set group [lrange $flops $i [expr {$i + $scan(enable_fanout) - 1}]]
    lappend leaves [drive_group scan_enable_leaf_[llength $leaves] $leaf_master "" $group SE]
}
set per_trunk [expr {int(ceil(double([llength $leaves]) / $scan(chains)))}]
set trunks 0
for {set i 0} {$i < [llength $leaves]} {incr i $per_trunk} {
    drive_group scan_enable_trunk_$trunks $trunk_master $scan_enable [lrange $leaves $i [expr {$i + $per_trunk - 1}]] A
    incr trunks
}
puts "scan: scan enable drives $trunks trunk buffers and [llength $leaves] leaf buffers"
