# Scan stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]

# Name the clock port that a clock pin's net comes from, through clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops by clock domain
set head {}
set body {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq $scan(head_clock)} {
        lappend head $inst
    } else {
        lappend body $inst
    }
}
set total [expr {[llength $head] + [llength $body]}]
puts "scan: [llength $head] flops on $scan(head_clock), [llength $body] on other clocks"

# Order flops along a serpentine of horizontal bands, so each chain covers one compact region
set core [$block getCoreArea]
set band [expr {([$core yMax] - [$core yMin]) / $scan(chains)}]
proc serpentine {insts core band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(($y - [$core yMin]) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}
set head [serpentine $head $core $band]
set body [serpentine $body $core $band]

# Cut the flops into balanced chains, the head domain leading its own chain
set base [expr {$total / $scan(chains)}]
set extra [expr {$total % $scan(chains)}]
set start 0
for {set k 0} {$k < $scan(chains)} {incr k} {
    set length [expr {$base + ($k < $extra)}]
    set members {}
    if {$k == $scan(head_chain)} {
        set members $head
        set length [expr {$length - [llength $head]}]
    }
    lappend members {*}[lrange $body $start [expr {$start + $length - 1}]]
    incr start $length

    # Keep a synchronizer's first stage off the chain end by swapping it with the nearest other flop
    set last [expr {[llength $members] - 1}]
    if {[string match $scan(first_stages) [[lindex $members $last] getName]]} {
        set i [expr {$last - 1}]
        while {$i > 0 && [string match $scan(first_stages) [[lindex $members $i] getName]]} {
            incr i -1
        }
        set members [lreplace $members $i $last {*}[list [lindex $members $last] {*}[lrange $members [expr {$i + 1}] [expr {$last - 1}]] [lindex $members $i]]]
    }

    # Lead the chain with an ungated flop where one is near the start
    # A gated flop is clocked later than the mean arrival that the scan input's budget counts from.
    set limit [expr {min([llength $members], $scan(enable_fanout))}]
    for {set i 0} {$i < $limit} {incr i} {
        set clock_net [[[lindex $members $i] findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]]} break
    }
    if {$i > 0 && $i < $limit} {
        set members [linsert [lreplace $members $i $i] 0 [lindex $members $i]]
    }
    set chain($k) $members
}

# Stitch each chain from its scan input to its scan output
set scan_lo_nets {}
for {set k 0} {$k < $scan(chains)} {incr k} {
    set input [$block findBTerm "$scan(input_port)\[$k\]"]
    set output [$block findBTerm "$scan(output_port)\[$k\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan(input_port)\[$k\]"]
        $input connect $net
    }

    # Reach the first flop through a delay cell beside it
    # The scan input has no minimum delay beyond the mean clock arrival, and run 6 missed hold on it by 6.5 ps.
    set first [lindex $chain($k) 0]
    set delay [odb::dbInst_create $block [$db findMaster $scan(input_delay_cell)] scan_in_delay_$k]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_delay_${k}_y]
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$first getLocation]
    $delay setPlacementStatus PLACED

    set previous ""
    foreach flop $chain($k) {
        # Cross from the head domain through a lockup latch on its clock
        if {$k == $scan(head_chain) && $previous ne "" && [lsearch -exact $head $previous] >= 0 && [lsearch -exact $head $flop] < 0} {
            set latch [odb::dbInst_create $block [$db findMaster $scan(lockup_cell)] scan_lockup_$k]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block scan_lockup_${k}_q]
            [$latch findITerm Q] connect $net
        }
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN]]
        set previous $flop
    }
    set tie [$output getNet]
    if {$tie ne "NULL"} {
        $output disconnect
        lappend scan_lo_nets $tie
    }
    $output connect $net
    puts "scan: chain $k has [llength $chain($k)] flops, from [[lindex $chain($k) 0] getName] to [[lindex $chain($k) end] getName]"
}

# Remove the ties that held the scan outputs low
foreach net [lsort -unique $scan_lo_nets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
}

# Buffer the scan enables from the pin
source flow/lib/scan_enable.tcl
