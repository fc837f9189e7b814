# Stage set-up

set build $::env(FLOW_BUILD)
set block_dir flow/$::env(FLOW_BLOCK)
source $build/tech/kit.tcl
source $block_dir/setup.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

# Read the kit views of the slow and fast corners
proc read_kit {} {
    global kit design
    foreach file $kit(lef) {
        read_lef $file
    }
    foreach macro $design(macros) {
        read_lef $kit(dir)/lef/$macro.lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $kit(lib,$corner) {
            read_liberty -corner $corner $file
        }
        foreach macro $design(macros) {
            read_liberty -corner $corner $kit(dir)/lib/NLDM/$macro.lib
        }
    }
}

# Load a stage database with its constraints
proc load_stage {name {mode ""}} {
    global build design
    read_kit
    read_db $build/$name.odb
    if {$mode ne ""} {
        read_sdc [dict get $design(modes) $mode]
    }
    set_layer_parasitics
}

# Restrict routing and set the wire models
proc set_layer_parasitics {} {
    global kit
    source $kit(rc_script)

    # Take the layer and wire values fitted to extraction of a routed block
    source flow/lib/layer_rc.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal [join $kit(signal_layers) -] -clock [join $kit(clock_layers) -]
    set_dont_use $kit(dont_use)
}

# Repair slew, capacitance and fanout with the test ports free, then constrain the main mode again
# Under case analysis a net that a mode holds constant has no slew, so repair_design would leave the scan enable
# tree and the reset bypass into the clock gates unsized.
proc repair_electrical {} {
    global test design
    unset_case_analysis [get_ports $test(free_ports)]
    repair_design
    read_sdc [dict get $design(modes) $design(main_mode)]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Annotate every corner with one SPEF
# A two-corner session annotates only the first corner from extract_parasitics or a bare read_spef, so the fast
# corner was timed on bare wires (hold 40 ps worse than sign-off's one-corner run on run 6).
proc read_parasitics {spef} {
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

# Constrain a mode again once the wires are annotated
# The port budgets count from the mean clock arrival at the registers, which the constraints measure as they are
# read, so they are read after the parasitics, as sign-off reads them.
proc constrain_mode {mode} {
    global design test
    read_sdc [dict get $design(modes) $mode]
    set_propagated_clock [all_clocks]
    if {$mode ne $design(main_mode)} {
        unset_case_analysis [get_ports $test(free_ports)]
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "flow: wrote $build/$name.odb"
}
