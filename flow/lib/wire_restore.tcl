# Put back clock wires that a routed ECO's route retry left in violation
#
# When the router stops on a pin without access point (DRT-1231), the ECO takes up every wire near that pin and
# routes again. On run 7's func ECO the retry took up clock trunks too, and their reroute ended with 50 spacing
# violations between clock nets, which carry a double-spacing rule, and the rails on M1 and M2, stuck to the last
# iteration; the same trunks were clean in the detailed route before the ECO. This stage copies, for each clock
# net that the ECO's route report names, the wire that it had in the stage before the ECO, if the net's pins are
# unchanged. The next stage's route then checks and mends the whole block, those wires included.
#
# Inputs (environment): RESTORE_FROM, the ECO's database; RESTORE_WIRES, the stage whose clock wires are copied;
# RESTORE_REPORT, the ECO route's violation report; RESTORE_TO, the database written.

source flow/lib/common.tcl
load_stage $::env(RESTORE_FROM)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set source_db [odb::dbDatabase_create]
odb::read_db $source_db $build/$::env(RESTORE_WIRES).odb
set source_block [[$source_db getChip] getBlock]

# The nets that the report names, one line "srcs: net:A net:B" for each violation
set named [dict create]
set report [open $::env(RESTORE_REPORT)]
set violations 0
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach item $sources {
        if {[regexp {^net:(.+)$} $item -> name]} { dict incr named $name }
    }
}
close $report
puts "restore: $violations violations in $::env(RESTORE_REPORT), [dict size $named] nets named"

# A net's pins as a sorted list of instance/pin and port names
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A wire decoded into a list of operations, each with its layer, rule, points, vias and pins named
proc decode_wire {wire} {
    set ops {}
    if {$wire eq "NULL"} { return $ops }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        switch $op {
            0 - 3 {
                set rule [$decoder getRule]
                lappend ops [list $op [[$decoder getLayer] getName] [$decoder getWireType] \
                    [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]]
            }
            1 - 2 {
                set rule [$decoder getRule]
                lappend ops [list $op [$decoder getJunctionValue] [[$decoder getLayer] getName] \
                    [$decoder getWireType] [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]]
            }
            4 { lappend ops [list $op [$decoder getJunctionId] {*}[$decoder getPoint]] }
            5 { lappend ops [list $op [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list $op [$decoder getJunctionId] [[$decoder getVia] getName]] }
            7 { lappend ops [list $op [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            8 {
                # getRect returns through arguments that Tcl can't pass, so the four deltas are read from the data
                set id [$decoder getJunctionId]
                set deltas {}
                foreach k {0 1 2 3} { lappend deltas [$wire getData [expr {$id + $k}]] }
                lappend ops [list $op $id {*}$deltas]
            }
            9 {
                set iterm [$decoder getITerm]
                lappend ops [list $op "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            10 { lappend ops [list $op [[$decoder getBTerm] getName]] }
            11 { }
            12 { break }
            default { error "restore: wire opcode $op of net [[$wire getNet] getName] not handled" }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $ops
}

# Write decoded operations as the wire of a net in this block
# Each point and via gets a new junction id; a branch names the old id, which the map turns into the new one.
proc encode_wire {net ops} {
    global block tech
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    set rule_of {{layer rule} {
        if {$rule eq ""} { return "" }
        set ndr [$::block findNonDefaultRule $rule]
        if {$ndr eq "NULL"} { error "restore: no non-default rule $rule" }
        return [$ndr getLayerRule [$::tech findLayer $layer]]
    }}
    foreach item $ops {
        set op [lindex $item 0]
        switch $op {
            0 {
                lassign $item - layer type rule
                set layer_rule [apply $rule_of $layer $rule]
                if {$layer_rule eq ""} {
                    $encoder newPath [$tech findLayer $layer] $type
                } else {
                    $encoder newPath [$tech findLayer $layer] $type $layer_rule
                }
            }
            1 {
                lassign $item - junction layer type rule
                set layer_rule [apply $rule_of $layer $rule]
                if {$layer_rule eq ""} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPath [dict get $ids $junction] $type $layer_rule
                }
            }
            2 {
                lassign $item - junction layer type rule
                set layer_rule [apply $rule_of $layer $rule]
                if {$layer_rule eq ""} {
                    $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type
                } else {
                    $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer] $type $layer_rule
                }
            }
            3 {
                lassign $item - layer type rule
                $encoder newPathVirtualWire [$tech findLayer $layer] $type
            }
            4 { dict set ids [lindex $item 1] [$encoder addPoint [lindex $item 2] [lindex $item 3]] }
            5 { dict set ids [lindex $item 1] [$encoder addPoint [lindex $item 2] [lindex $item 3] [lindex $item 4]] }
            6 {
                set via [$block findVia [lindex $item 2]]
                if {$via eq "NULL"} { error "restore: no via [lindex $item 2] in the block" }
                dict set ids [lindex $item 1] [$encoder addVia $via]
            }
            7 {
                set via [$tech findVia [lindex $item 2]]
                if {$via eq "NULL"} { error "restore: no technology via [lindex $item 2]" }
                dict set ids [lindex $item 1] [$encoder addTechVia $via]
            }
            8 { dict set ids [lindex $item 1] [$encoder addRect {*}[lrange $item 2 5]] }
            9 {
                set name [lindex $item 1]
                set slash [string last / $name]
                set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
                $encoder addITerm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            }
            10 { $encoder addBTerm [$block findBTerm [lindex $item 1]] }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

set restored 0
dict for {name count} $named {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} continue
    set source_net [$source_block findNet $name]
    if {$source_net eq "NULL"} {
        puts "restore: $name kept, since it is not in $::env(RESTORE_WIRES)"
        continue
    }
    if {[net_pins $net] ne [net_pins $source_net]} {
        puts "restore: $name kept, since its pins changed after $::env(RESTORE_WIRES)"
        continue
    }
    set ops [decode_wire [$source_net getWire]]
    if {[llength $ops] == 0} {
        puts "restore: $name kept, since it has no wire in $::env(RESTORE_WIRES)"
        continue
    }
    encode_wire $net $ops
    # The copy must decode as the original, junction ids aside
    set strip {{ops} {
        set out {}
        foreach item $ops {
            if {[lindex $item 0] in {4 5 6 7 8}} { set item [lreplace $item 1 1] }
            if {[lindex $item 0] in {1 2}} { set item [lreplace $item 1 1] }
            lappend out $item
        }
        return $out
    }}
    if {[apply $strip [decode_wire [$net getWire]]] ne [apply $strip $ops]} {
        error "restore: the copied wire of $name differs from the one in $::env(RESTORE_WIRES)"
    }
    puts "restore: $name ($count violations) takes its wire from $::env(RESTORE_WIRES), [llength $ops] operations"
    incr restored
}
puts "restore: $restored clock nets' wires put back"
save_stage $::env(RESTORE_TO)
