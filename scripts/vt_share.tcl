# Threshold-voltage share

source flow/lib/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/$stage.odb"}]
set limit 35.0

# Read the design
puts "vt_share: reading $design_file"
if {![file readable $design_file]} {
    puts "FAIL slvt_share: cannot read $design_file"
    exit 1
}
foreach file $kit(lef) {
    read_lef $file
}
foreach macro $design(macros) {
    read_lef $kit(dir)/lef/$macro.lef
}
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]

# Count logic cells by flavour
# Taps, fillers and decaps carry no logic and are left out, so the share is that of the cells timing can swap.
set counts {SL 0 L 0 R 0}
set areas {SL 0.0 L 0.0 R 0.0}
set total 0
set total_area 0.0
set unknown {}
set dbu [expr {double([$block getDefUnits])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
    incr total
    set total_area [expr {$total_area + $area}]
}
if {$total == 0} {
    puts "FAIL slvt_share: no standard cells in $design_file"
    exit 1
}

# Report the shares
set names {SL SLVT L LVT R RVT}
puts [format "vt_share: %-5s %8s %7s %12s %7s" flavour cells share "area um2" share]
foreach flavour {SL L R} {
    puts [format "vt_share: %-5s %8d %6.1f%% %12.1f %6.1f%%" [dict get $names $flavour] [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
        [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "vt_share: %-5s %8d %7s %12.1f" total $total "" $total_area]

# Judge the SLVT share of cells
set failures 0
if {[llength $unknown]} {
    puts "FAIL flavour: [llength $unknown] cells of no known flavour, such as [lrange [lsort -unique $unknown] 0 3]"
    incr failures
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share <= $limit} {
    puts [format "PASS slvt_share: %.1f%% of %d cells are SLVT, at most %.0f%%" $share $total $limit]
} else {
    puts [format "FAIL slvt_share: %.1f%% of %d cells are SLVT, over %.0f%%" $share $total $limit]
    incr failures
}
exit [expr {$failures > 0}]
