# Power grid

source flow/lib/common.tcl
load_stage 2_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid from the cell rails to the block pins
define_pdn_grid -name core -voltage_domains Core -pins $power(pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
dict for {layer strap} $power(straps) {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}

# Stack the vias, with wider cut pitches where the default arrays break the spacing rules
set layers [concat M1 M2 [dict keys $power(straps)]]
for {set i 0} {$i < [llength $layers] - 1} {incr i} {
    set lower [lindex $layers $i]
    set upper [lindex $layers [expr {$i + 1}]]
    if {[dict exists $power(cut_pitch) $lower]} {
        set pitch [dict get $power(cut_pitch) $lower]
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper]
    }
}

# Tie the memories' M4 rails to the M5 straps above them
define_pdn_grid -name memories -voltage_domains Core -macro -cells $design(macros) \
    -halo [lrepeat 4 $floorplan(row_halo)]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
