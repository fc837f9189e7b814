# Global placement

source flow/lib/common.tcl
load_stage 3_pdn $design(main_mode)

# Place for timing and routability
set options {}
if {$place(timing_driven)} { lappend options -timing_driven }
if {$place(routability_driven)} { lappend options -routability_driven }
global_placement -density $place(density) {*}$options

# Stitch the chains now that the flops have places
source flow/lib/scan_stitch.tcl

# Tie the new cells to the supplies
global_connect

save_stage 4_global_place
