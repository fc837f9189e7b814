# Put clock pins on no net back on their tree, on the routed block, and repair the paths that they bring
#
# Run 7's tree stage left the CLK pin of one clock gate on no net (CTS-0179), so its six registers went unclocked
# through the flow, untimed and unrepaired; sign-off's structure, crossings and equivalence checks failed on them.
# The tree stage now puts such pins back (cts.tcl on main). This stage mends a routed block the same way: each
# register or clock-gate clock pin on no net goes on the nearest net of the FIX_ROOT tree that clocks a cell of
# its kind (clock_attach.tcl), hold is repaired in the main mode and then in the other modes with the main mode's
# setup-critical nets kept from repair, the new cells are legalized, and the nets whose pins changed are rerouted.
#
# Inputs (environment): FIX_FROM, the database read; FIX_SPEF, its extracted wires; FIX_ROOT, the clock port whose
# tree takes the pins; FIX_TO, the database written.

source flow/lib/common.tcl
source flow/lib/parasitics.tcl
source flow/lib/clock_util.tcl
source flow/lib/clock_attach.tcl
source flow/lib/vt_swap.tcl
source $block_dir/clock.tcl
source $block_dir/eco.tcl
if {![info exists eco(main_setup_keep)]} { set eco(main_setup_keep) 200 }
set ::clock_tree_built 1
set main $design(main_mode)
set others [lsearch -all -inline -not -exact [dict keys $design(modes)] $main]
load_stage $::env(FIX_FROM) $main
set block [ord::get_db_block]

# Clock pins on no net
set dropped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match *DF* $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    puts "fix: [$inst getName]/CLK is on no net"
    lappend dropped [list [$inst getName] CLK $::env(FIX_ROOT)]
}
puts "fix: [llength $dropped] clock pins on no net"
if {![llength $dropped]} {
    save_stage $::env(FIX_TO)
    return
}

global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
attach_dropped_pins $dropped

# Hold in the main mode, then in the others with the main mode's setup-critical nets kept
read_parasitics $::env(FIX_SPEF)
constrain_mode $main
puts "fix: $main worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps with the pins on the tree"
repair_hold $eco(hold_margin) $eco(hold_cells)
foreach mode $others {
    constrain_mode $main
    set kept [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set slack [vt_slack $pin max]
        if {$slack eq "" || $slack >= $eco(main_setup_keep)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set kept [get_full_name $net] $net }
    }
    set kept_nets [dict values $kept]
    if {[llength $kept_nets] > 0} { set_dont_touch $kept_nets }
    constrain_mode $mode
    puts "fix: $mode worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
        [llength $kept_nets] nets of $main kept"
    repair_hold $eco(hold_margin) $eco(hold_cells)
    if {[llength $kept_nets] > 0} { unset_dont_touch $kept_nets }
}

# Legalize only the new cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        continue
    }
    lappend changed $inst
    puts "fix: added or resized $name ([[$inst getMaster] getName])"
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Reroute the nets of the changed cells and of the pins put back
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
foreach item $dropped {
    lassign $item name pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    dict set nets [$net getName] $net
}
puts "fix: [llength $changed] cells added or resized, [dict size $nets] nets to reroute"
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/$::env(FIX_TO)_congestion.rpt
detailed_route -droute_end_iter $route(end_iteration) -output_drc $build/reports/$::env(FIX_TO)_drc.rpt -verbose 1
set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/$::env(FIX_TO)_drc.rpt]]]
puts "fix: $violations route violations left"
global_connect
check_placement -verbose
save_stage $::env(FIX_TO)
