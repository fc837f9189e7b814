# Routed-block timing set-up

# Annotate each corner of read_kit with the one SPEF
# A two-corner session annotates only the first corner from extract_parasitics or a bare read_spef, so the fast
# corner was timed on bare wires (hold 40 ps worse than sign-off's one-corner run on run 6).
proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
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
