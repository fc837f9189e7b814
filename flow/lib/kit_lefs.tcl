# Print the kit and macro LEF files of a run-time kit view
source [lindex $argv 0]
source flow/$::env(FLOW_BLOCK)/setup.tcl
set files $kit(lef)
foreach macro $design(macros) {
    lappend files $kit(dir)/lef/$macro.lef
}
puts [join $files " "]
