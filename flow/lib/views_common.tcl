# Hand-off view set-up

set views $::env(VIEWS)
set final $::env(VIEWS_FROM)
source $final/tech/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set top $design(top)
set corner_libs {SS slow TT typical FF fast}
file mkdir $views

# Read the kit views, and the Liberty of the named corners
# The memories have a typical view only, which serves every corner.
proc read_views_kit {corners} {
    global kit design corner_libs
    foreach file $kit(lef) {
        read_lef $file
    }
    foreach macro $design(macros) {
        read_lef $kit(dir)/lef/$macro.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file $kit(lib,[dict get $corner_libs $corner]) {
            read_liberty {*}$option $file
        }
        foreach macro $design(macros) {
            read_liberty {*}$option $kit(dir)/lib/NLDM/$macro.lib
        }
    }
}

# Write a file with a generated-file note in its own comment style ahead of the body
proc write_with_note {path note body} {
    set channel [open $path w]
    puts $channel $note
    puts -nonewline $channel $body
    close $channel
}

proc read_file {path} {
    set channel [open $path]
    set body [read $channel]
    close $channel
    return $body
}
