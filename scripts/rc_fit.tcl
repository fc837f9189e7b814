# Layer RC fit

source flow/lib/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "9_final"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]
set rc_script [expr {[info exists ::env(CHECK_RC_SCRIPT)] ? $::env(CHECK_RC_SCRIPT) : $kit(rc_script)}]
set rules $kit(dir)/rcx_patterns.rules
set judged_layers {M2 M3 M4 M5 M6 M7}
set total_limit 5.0
set layer_limit 10.0
set least_nets 50
file mkdir $out_dir

# Check the inputs
foreach file [list $build/$stage.odb $rc_script $rules] {
    if {![file readable $file]} {
        puts "FAIL rc_total: cannot read $file"
        exit 1
    }
}

# Record the capacitance per um that the estimate gives each layer and the clock nets
# The RC script is sourced in a separate interpreter whose commands only note their arguments.
set recorder [interp create]
$recorder eval [list array set kit [array get kit]]
$recorder eval {
    array set layer_cap {}
    proc set_layer_rc {args} {
        global layer_cap
        array set option $args
        if {[info exists option(-layer)] && [info exists option(-capacitance)]} {
            set layer_cap($option(-layer)) $option(-capacitance)
        }
    }
    proc set_wire_rc {args} {}
}
$recorder eval [list source $rc_script]
array set layer_cap [$recorder eval {array get layer_cap}]
interp delete $recorder
if {![regexp {set_wire_rc -clock -layer (\S+)} [info body set_layer_parasitics] -> clock_layer] ||
    ![info exists layer_cap($clock_layer)]} {
    puts "FAIL rc_total: the clock wire layer of the estimate is not found"
    exit 1
}
puts "rc_fit: layer capacitance from $rc_script, clock nets at $clock_layer"

# Load the routed stage and extract it
load_stage $stage $design(main_mode)
puts "rc_fit: extracting $build/$stage.odb with $rules"
extract_parasitics -ext_model_file $rules
write_spef $out_dir/rc_fit.spef
read_spef -corner slow $out_dir/rc_fit.spef
set scene [sta::find_scene slow]

# Measure each routed net's length per layer and its capacitances
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set rows {}
set counts {}
set totals {estimate_wire 0.0 extracted_wire 0.0 pins 0.0}
set clock_nets 0
set unannotated 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set lengths {}
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [expr {[$shape getLength] / $dbu}]
            dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
    }
    set timing_net [sta::find_net [$net getName]]
    if {$timing_net eq "NULL"} {
        incr unannotated
        continue
    }
    set extracted [sta::capacitance_sta_ui [$timing_net wire_capacitance $scene max]]
    set pins [sta::capacitance_sta_ui [$timing_net pin_capacitance $scene max]]
    if {$extracted <= 0.0 && [dict size $lengths]} {
        incr unannotated
        continue
    }

    # Estimate the wire as the flow does, nets of the clock network at the clock layer's value
    set estimate 0.0
    set is_clock 0
    set pins_of_net [$timing_net pin_iterator]
    while {[$pins_of_net has_next]} {
        set pin [$pins_of_net next]
        if {[$pin is_driver] && [sta::is_clock $pin]} { set is_clock 1 }
    }
    $pins_of_net finish
    dict for {layer length} $lengths {
        set cap [expr {$is_clock ? $layer_cap($clock_layer) : ([info exists layer_cap($layer)] ? $layer_cap($layer) : 0.0)}]
        set estimate [expr {$estimate + $cap * $length}]
    }
    dict set totals estimate_wire [expr {[dict get $totals estimate_wire] + $estimate}]
    dict set totals extracted_wire [expr {[dict get $totals extracted_wire] + $extracted}]
    dict set totals pins [expr {[dict get $totals pins] + $pins}]
    if {$is_clock} {
        incr clock_nets
        continue
    }
    lappend rows [list $extracted $lengths]
    dict for {layer length} $lengths {
        if {$length > 0.0} { dict incr counts $layer }
    }
}
puts "rc_fit: [llength $rows] signal nets and $clock_nets clock nets routed, $unannotated without extracted capacitance"

# Compare the total net capacitance, pins included
set failures 0
if {$unannotated} {
    puts "FAIL rc_annotation: $unannotated routed nets have no extracted capacitance"
    incr failures
}
set estimate_total [expr {[dict get $totals estimate_wire] + [dict get $totals pins]}]
set extracted_total [expr {[dict get $totals extracted_wire] + [dict get $totals pins]}]
if {$extracted_total <= 0.0} {
    puts "FAIL rc_total: no extracted capacitance"
    exit 1
}
set total_error [expr {100.0 * ($estimate_total - $extracted_total) / $extracted_total}]
set wire_error [expr {100.0 * ([dict get $totals estimate_wire] - [dict get $totals extracted_wire]) / [dict get $totals extracted_wire]}]
puts [format "rc_fit: wire capacitance %.1f fF estimated, %.1f fF extracted (%+.2f%%); pins %.1f fF" \
    [dict get $totals estimate_wire] [dict get $totals extracted_wire] $wire_error [dict get $totals pins]]
set verdict [expr {abs($total_error) <= $total_limit ? "PASS" : "FAIL"}]
puts [format "%s rc_total: net capacitance %.1f fF estimated against %.1f fF extracted, %+.2f%%, limit %.0f%%" \
    $verdict $estimate_total $extracted_total $total_error $total_limit]
if {$verdict eq "FAIL"} { incr failures }

# Fit each layer's capacitance per um by least squares over the signal nets
# The extracted wire capacitance of a net, pins taken out, is modelled as the sum over layers of its routed
# length times the layer's capacitance per um, with no constant term; coupling is counted to ground.
set layers [lsort [dict keys $counts]]
foreach layer $judged_layers {
    if {$layer ni $layers} { dict set counts $layer 0 }
}
set fitted_layers [lmap layer $layers {expr {[dict get $counts $layer] >= $least_nets ? $layer : [continue]}}]
set size [llength $fitted_layers]
for {set i 0} {$i < $size} {incr i} {
    set vector($i) 0.0
    for {set j 0} {$j < $size} {incr j} { set matrix($i,$j) 0.0 }
}
foreach row $rows {
    lassign $row extracted lengths
    set values [lmap layer $fitted_layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]

    # Take the wire of layers too sparse to fit out at their set value
    set rest $extracted
    dict for {layer length} $lengths {
        if {$layer ni $fitted_layers && [info exists layer_cap($layer)]} {
            set rest [expr {$rest - $layer_cap($layer) * $length}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set a [lindex $values $i]
        if {$a == 0.0} continue
        set vector($i) [expr {$vector($i) + $a * $rest}]
        for {set j 0} {$j < $size} {incr j} {
            set matrix($i,$j) [expr {$matrix($i,$j) + $a * [lindex $values $j]}]
        }
    }
}

# Solve the normal equations by elimination with partial pivoting
set singular 0
for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
        if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} { set pivot $i }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} {
        set singular 1
        break
    }
    if {$pivot != $k} {
        for {set j 0} {$j < $size} {incr j} {
            lassign [list $matrix($k,$j) $matrix($pivot,$j)] matrix($pivot,$j) matrix($k,$j)
        }
        lassign [list $vector($k) $vector($pivot)] vector($pivot) vector($k)
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
        set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
        for {set j $k} {$j < $size} {incr j} {
            set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
        }
        set vector($i) [expr {$vector($i) - $factor * $vector($k)}]
    }
}
array set fitted {}
if {!$singular} {
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum $vector($i)
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - $matrix($i,$j) * $fitted([lindex $fitted_layers $j])}]
        }
        set fitted([lindex $fitted_layers $i]) [expr {$sum / $matrix($i,$i)}]
    }
} else {
    puts "FAIL rc_layer: the normal equations are singular"
    incr failures
}

# Report and judge each layer against its set value
puts "rc_fit: per-layer fit, least squares over signal nets of extracted wire capacitance (pins out) on routed length per layer"
puts [format "rc_fit: %-5s %7s %12s %12s %12s %9s" layer nets "length um" "set fF/um" "fit fF/um" error]
foreach layer [lsort -unique [concat $layers $judged_layers]] {
    set length 0.0
    foreach row $rows {
        set lengths [lindex $row 1]
        if {[dict exists $lengths $layer]} { set length [expr {$length + [dict get $lengths $layer]}] }
    }
    set set_value [expr {[info exists layer_cap($layer)] ? $layer_cap($layer) : "none"}]
    if {[info exists fitted($layer)] && $set_value ne "none"} {
        set error [expr {100.0 * ($set_value - $fitted($layer)) / $fitted($layer)}]
        puts [format "rc_fit: %-5s %7d %12.1f %12.5f %12.5f %+8.2f%%" $layer [dict get $counts $layer] $length $set_value $fitted($layer) $error]
        if {$layer ni $judged_layers} continue
        set verdict [expr {abs($error) <= $layer_limit ? "PASS" : "FAIL"}]
        puts [format "%s rc_layer %s: set %.5f fF/um against %.5f fitted, %+.2f%%, limit %.0f%%" $verdict $layer $set_value $fitted($layer) $error $layer_limit]
        if {$verdict eq "FAIL"} { incr failures }
    } else {
        puts [format "rc_fit: %-5s %7d %12.1f %12s %12s" $layer [dict get $counts $layer] $length $set_value "no fit"]
        if {$layer ni $judged_layers} continue
        puts "FAIL rc_layer $layer: [dict get $counts $layer] nets carry wire on it, fewer than the $least_nets needed to fit"
        incr failures
    }
}
exit [expr {$failures > 0}]
