# DEF export

source flow/lib/common.tcl
read_kit
read_db $build/$::env(FLOW_STAGE).odb
write_def $build/$::env(FLOW_STAGE).def

# List the views that a viewer needs beside the DEF
set channel [open $build/$::env(FLOW_STAGE).lefs w]
puts $channel [concat $kit(lef) [lmap macro $design(macros) {string cat $kit(dir)/lef/$macro.lef}]]
close $channel
