# Scan flop swap

set block [ord::get_db_block]

# Replace each DFFHQN by its SDFH twin under the same name
# The masters differ in pin count, so dbInst::swapMaster refuses them.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> base flavour]} continue
    set twin [[ord::get_db] findMaster [dict get $scan(flops) $base]$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan: swapped $swapped flops"
