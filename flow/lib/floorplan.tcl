# Floorplan

source flow/lib/common.tcl

# Read the netlist
read_kit
read_verilog $build/1_synth.v
link_design $design(top)

# Drop the mapper's buffers, which placement redoes where needed
remove_buffers

# Swap in the scan flops before sizing the core
source flow/lib/scan_swap.tcl

# Size the core from cell and macro area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]

# Make the core square on the row and site grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set side [expr {sqrt($core_area)}]
# Rows of 0.27 um and the M4 pin pitch of 0.048 um meet every 2.16 um, so a macro flush with the top is on track.
set core_height [expr {round($side / 2.16) * 2.16}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: %.0f%% gives a core of %.3f x %.3f um" [expr {100.0 * $floorplan(utilization)}] $core_width $core_height]

# Take the fixed outline where the block has one
if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) core_width core_height
    puts [format "floorplan: fixed core of %.3f x %.3f um" $core_width $core_height]
}
set core_margin $floorplan(core_margin)
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $kit(tracks_script)
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]
set channel [open $build/reports/2_floorplan_area.rpt w]
puts $channel [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f\ncore_area_um2 %.3f\nutilization_pct %.2f" \
    $cell_area $macro_area [expr {$core_width * $core_height}] $utilization]
close $channel

# Place pins and macros
source flow/lib/floorplan_util.tcl
source $block_dir/floorplan.tcl

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $floorplan(row_halo) -halo_width_y $floorplan(row_halo)

# Drop row pieces between halos that are too short for an M5 strap to cross, with their end caps
# Their rails would reach no strap, and the grid check fails on them.
set shortest [expr {round([dict get $power(straps) M5 pitch] * $dbu)}]
set caps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {ENDCAP ENDCAP_PRE ENDCAP_POST CORE_WELLTAP}} {
        lappend caps $inst
    }
}
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $shortest} continue
    set kept {}
    foreach inst $caps {
        set cap [$inst getBBox]
        if {[$cap xMin] >= [$box xMin] && [$cap xMax] <= [$box xMax] && [$cap yMin] >= [$box yMin] && [$cap yMax] <= [$box yMax]} {
            odb::dbInst_destroy $inst
        } else {
            lappend kept $inst
        }
    }
    set caps $kept
    odb::dbRow_destroy $row
    incr dropped
}
puts "floorplan: dropped $dropped short rows"

save_stage 2_floorplan
