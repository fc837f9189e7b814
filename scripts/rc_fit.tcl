# Layer RC fit

source flow/lib/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "9_final"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]
set write_file [expr {[info exists ::env(CHECK_RC_WRITE)] ? $::env(CHECK_RC_WRITE) : ""}]
set run_label [expr {[info exists ::env(CHECK_RC_RUN)] ? $::env(CHECK_RC_RUN) : ""}]
set layer_file flow/lib/layer_rc.tcl
set rules $kit(dir)/rcx_patterns.rules
set judged_layers {M2 M3 M4 M5 M6 M7}
set total_limit 5.0
set layer_limit 10.0
set least_nets 50
file mkdir $out_dir

# Check the inputs
set inputs [list $build/$stage.odb $rules]
if {[info exists ::env(CHECK_RC_SCRIPT)]} { lappend inputs $::env(CHECK_RC_SCRIPT) }
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL rc_total: cannot read $file"
        exit 1
    }
}
if {$write_file ne "" && [string trim $run_label] eq ""} {
    puts "FAIL rc_write: CHECK_RC_RUN must name the block and run that $write_file is fitted to"
    exit 1
}

# Load the routed stage with the wire models of the flow
# The fitted layer file is read here when set_layer_parasitics does not read it yet, so that the check judges
# the values the stages before routing will use.
load_stage $stage $design(main_mode)
if {[info exists ::env(CHECK_RC_SCRIPT)]} {
    source $::env(CHECK_RC_SCRIPT)
    set rc_source $::env(CHECK_RC_SCRIPT)
} elseif {[file exists $layer_file] && ![string match "*layer_rc.tcl*" [info body set_layer_parasitics]]} {
    source $layer_file
    set rc_source "set_layer_parasitics, then $layer_file"
} else {
    set rc_source "set_layer_parasitics"
}

# Record the resistance and capacitance per um that the estimate gives each layer and the clock nets
set scene [sta::find_scene slow]
set tech [ord::get_db_tech]
set res_per_um [expr {[sta::resistance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
set cap_per_um [expr {[sta::capacitance_sta_ui 1.0] / [sta::distance_sta_ui 1.0]}]
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set layer_res([$layer getName]) [expr {[est::layer_resistance $layer $scene] * $res_per_um}]
    set layer_cap([$layer getName]) [expr {[est::layer_capacitance $layer $scene] * $cap_per_um}]
    set cut [$layer getUpperLayer]
    if {$cut ne "NULL"} {
        set via_res([$cut getName]) [sta::resistance_sta_ui [est::layer_resistance $cut $scene]]
    }
}
set clock_res [expr {[est::wire_clk_resistance $scene] * $res_per_um}]
set clock_cap [expr {[est::wire_clk_capacitance $scene] * $cap_per_um}]
set signal_res [expr {[est::wire_signal_resistance $scene] * $res_per_um}]
set signal_cap [expr {[est::wire_signal_capacitance $scene] * $cap_per_um}]
puts "rc_fit: set values from $rc_source"
puts [format "rc_fit: clock nets set at %.5f kohm/um and %.5f fF/um" $clock_res $clock_cap]

# Extract the routed stage
puts "rc_fit: extracting $build/$stage.odb with $rules"
extract_parasitics -ext_model_file $rules
write_spef $out_dir/rc_fit.spef
read_spef -corner slow $out_dir/rc_fit.spef

# Measure each routed net's length per layer, its vias per cut layer, and its extracted resistance and capacitance
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_rows {}
set clock_rows {}
set totals {estimate_wire 0.0 extracted_wire 0.0 pins 0.0 estimate_res 0.0 extracted_res 0.0}
set unannotated 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set lengths {}
    set vias {}
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                dict incr vias [[[$via getBottomLayer] getUpperLayer] getName]
                continue
            }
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
    set resistance [sta::resistance_sta_ui [$net getTotalResistance]]
    if {($extracted <= 0.0 || $resistance <= 0.0) && [dict size $lengths]} {
        incr unannotated
        continue
    }

    # Estimate the wire as the flow does, nets of the clock network at the clock wire values
    set is_clock 0
    set pins_of_net [$timing_net pin_iterator]
    while {[$pins_of_net has_next]} {
        set pin [$pins_of_net next]
        if {[$pin is_driver] && [sta::is_clock $pin]} { set is_clock 1 }
    }
    $pins_of_net finish
    set estimate_cap 0.0
    set estimate_res 0.0
    dict for {layer length} $lengths {
        set cap [expr {$is_clock ? $clock_cap : $layer_cap($layer)}]
        set res [expr {$is_clock ? $clock_res : $layer_res($layer)}]
        set estimate_cap [expr {$estimate_cap + $cap * $length}]
        set estimate_res [expr {$estimate_res + $res * $length}]
    }
    dict for {cut count} $vias {
        set estimate_res [expr {$estimate_res + $via_res($cut) * $count}]
    }
    foreach {key value} [list estimate_wire $estimate_cap extracted_wire $extracted pins $pins \
                             estimate_res $estimate_res extracted_res $resistance] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
    set row [list $extracted $resistance $lengths $vias]
    if {$is_clock} {
        lappend clock_rows $row
    } else {
        lappend signal_rows $row
    }
}
puts "rc_fit: [llength $signal_rows] signal nets and [llength $clock_rows] clock nets routed, $unannotated without extracted parasitics"

# Compare the total net capacitance, pins included
set failures 0
if {$unannotated} {
    puts "FAIL rc_annotation: $unannotated routed nets have no extracted resistance or capacitance"
    incr failures
}
set estimate_total [expr {[dict get $totals estimate_wire] + [dict get $totals pins]}]
set extracted_total [expr {[dict get $totals extracted_wire] + [dict get $totals pins]}]
if {$extracted_total <= 0.0 || [dict get $totals extracted_res] <= 0.0} {
    puts "FAIL rc_total: no extracted parasitics"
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

# Report the total net resistance, vias at their set values
set res_error [expr {100.0 * ([dict get $totals estimate_res] - [dict get $totals extracted_res]) / [dict get $totals extracted_res]}]
puts [format "rc_fit: net resistance %.1f kohm estimated against %.1f kohm extracted, %+.2f%%" \
    [dict get $totals estimate_res] [dict get $totals extracted_res] $res_error]

# Solve normal equations by elimination with partial pivoting
# The matrix and vector are dicts keyed by index pair and index; the result maps each column to its fitted value.
proc solve_normal_equations {columns matrix vector} {
    set size [llength $columns]
    for {set k 0} {$k < $size} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            if {abs([dict get $matrix $i,$k]) > abs([dict get $matrix $pivot,$k])} { set pivot $i }
        }
        if {abs([dict get $matrix $pivot,$k]) < 1e-12} {
            error "the normal equations are singular at [lindex $columns $k]"
        }
        if {$pivot != $k} {
            for {set j 0} {$j < $size} {incr j} {
                set swap [dict get $matrix $k,$j]
                dict set matrix $k,$j [dict get $matrix $pivot,$j]
                dict set matrix $pivot,$j $swap
            }
            set swap [dict get $vector $k]
            dict set vector $k [dict get $vector $pivot]
            dict set vector $pivot $swap
        }
        for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
            set factor [expr {[dict get $matrix $i,$k] / [dict get $matrix $k,$k]}]
            for {set j $k} {$j < $size} {incr j} {
                dict set matrix $i,$j [expr {[dict get $matrix $i,$j] - $factor * [dict get $matrix $k,$j]}]
            }
            dict set vector $i [expr {[dict get $vector $i] - $factor * [dict get $vector $k]}]
        }
    }
    set fitted {}
    for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
        set sum [dict get $vector $i]
        for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
            set sum [expr {$sum - [dict get $matrix $i,$j] * [dict get $fitted [lindex $columns $j]]}]
        }
        dict set fitted [lindex $columns $i] [expr {$sum / [dict get $matrix $i,$i]}]
    }
    return $fitted
}

# Fit by least squares with no constant term, on all rows and on the even and odd rows apart
# Each row is the measured value and a dict of its columns. The spread between the two halves, in percent of the
# fit on all rows, shows how stable each fitted value is.
proc fit_least_squares {rows columns} {
    set size [llength $columns]
    foreach half {0 1} {
        for {set i 0} {$i < $size} {incr i} {
            set vector($half,$i) 0.0
            for {set j 0} {$j < $size} {incr j} { set matrix($half,$i,$j) 0.0 }
        }
    }
    set half 0
    foreach row $rows {
        lassign $row value terms
        set half [expr {1 - $half}]
        set entries {}
        set index 0
        foreach column $columns {
            if {[dict exists $terms $column] && [dict get $terms $column] != 0.0} {
                lappend entries $index [dict get $terms $column]
            }
            incr index
        }
        foreach {i a} $entries {
            set vector($half,$i) [expr {$vector($half,$i) + $a * $value}]
            foreach {j b} $entries {
                set matrix($half,$i,$j) [expr {$matrix($half,$i,$j) + $a * $b}]
            }
        }
    }
    foreach part {0 1 all} {
        set part_matrix {}
        set part_vector {}
        for {set i 0} {$i < $size} {incr i} {
            set sum [expr {$part eq "all" ? $vector(0,$i) + $vector(1,$i) : $vector($part,$i)}]
            dict set part_vector $i $sum
            for {set j 0} {$j < $size} {incr j} {
                set sum [expr {$part eq "all" ? $matrix(0,$i,$j) + $matrix(1,$i,$j) : $matrix($part,$i,$j)}]
                dict set part_matrix $i,$j $sum
            }
        }
        set fit($part) [solve_normal_equations $columns $part_matrix $part_vector]
    }
    set spread {}
    foreach column $columns {
        set value [dict get $fit(all) $column]
        dict set spread $column [expr {100.0 * abs([dict get $fit(0) $column] - [dict get $fit(1) $column]) / abs($value)}]
    }
    return [list $fit(all) $spread]
}

# Count the signal nets and length on each layer and the nets through each cut layer
set counts {}
set layer_length {}
set via_counts {}
foreach row $signal_rows {
    lassign $row extracted resistance lengths vias
    dict for {layer length} $lengths {
        if {$length <= 0.0} continue
        dict incr counts $layer
        dict set layer_length $layer [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] + $length : $length}]
    }
    dict for {cut count} $vias { dict incr via_counts $cut }
}
foreach layer $judged_layers {
    if {![dict exists $counts $layer]} {
        dict set counts $layer 0
        dict set layer_length $layer 0.0
    }
}
set fitted_layers [lmap layer [lsort [dict keys $counts]] {expr {[dict get $counts $layer] >= $least_nets ? $layer : [continue]}}]
set fitted_cuts [lmap cut [lsort [dict keys $via_counts]] {expr {[dict get $via_counts $cut] >= $least_nets ? $cut : [continue]}}]

# Fit each layer's capacitance and resistance per um over the signal nets
# The extracted wire capacitance of a net, pins taken out, is modelled as the sum over layers of its routed length
# times the layer's capacitance per um, with coupling counted to ground. The extracted resistance of a net is the
# sum of its resistor values, which is the sum over layers of length times resistance per um plus the sum over cut
# layers of its vias times a fitted resistance per via, since OpenRCX merges vias into the wire segments. Layers and
# cut layers with too few nets to fit are taken out at their set values.
set cap_rows {}
set res_rows {}
foreach row $signal_rows {
    lassign $row extracted resistance lengths vias
    set cap_rest $extracted
    set res_rest $resistance
    set terms {}
    dict for {layer length} $lengths {
        if {$layer in $fitted_layers} {
            dict set terms $layer $length
        } else {
            set cap_rest [expr {$cap_rest - $layer_cap($layer) * $length}]
            set res_rest [expr {$res_rest - $layer_res($layer) * $length}]
        }
    }
    lappend cap_rows [list $cap_rest $terms]
    dict for {cut count} $vias {
        if {$cut in $fitted_cuts} {
            dict set terms $cut $count
        } else {
            set res_rest [expr {$res_rest - $via_res($cut) * $count}]
        }
    }
    lappend res_rows [list $res_rest $terms]
}
if {[catch {
    lassign [fit_least_squares $cap_rows $fitted_layers] fitted_cap cap_spread
    lassign [fit_least_squares $res_rows [concat $fitted_layers $fitted_cuts]] fitted_res res_spread
} message]} {
    puts "FAIL rc_layer: $message"
    exit 1
}

# Fit the clock nets as one wire
# The clock nets run on several layers with a non-default rule, and the estimate gives them one value, so their
# capacitance and resistance per um are the extracted totals over the routed length. Their vias are taken out of
# the resistance at the values fitted on the signal nets, because a via term fitted on the clock nets alone soaks
# up the layer mix and comes out negative.
if {[llength $clock_rows] < $least_nets} {
    puts "FAIL rc_clock: [llength $clock_rows] clock nets, fewer than the $least_nets needed to fit"
    exit 1
}
set clock_length 0.0
set clock_extracted 0.0
set clock_resistance 0.0
set clock_via_resistance 0.0
foreach row $clock_rows {
    lassign $row extracted resistance lengths vias
    set clock_length [expr {$clock_length + [tcl::mathop::+ 0.0 {*}[dict values $lengths]]}]
    set clock_extracted [expr {$clock_extracted + $extracted}]
    set clock_resistance [expr {$clock_resistance + $resistance}]
    dict for {cut count} $vias {
        set value [expr {[dict exists $fitted_res $cut] ? [dict get $fitted_res $cut] : $via_res($cut)}]
        set clock_via_resistance [expr {$clock_via_resistance + $value * $count}]
    }
}
set fitted_clock_cap [expr {$clock_extracted / $clock_length}]
set fitted_clock_res [expr {($clock_resistance - $clock_via_resistance) / $clock_length}]

# Keep the vias in the wire defaults
# Placement and the tree estimate a net from its Steiner length and the wire defaults alone, with no vias, and the
# vias carry about half of a routed net's resistance here.
set clock_wire_res [expr {$clock_resistance / $clock_length}]
set signal_length 0.0
set signal_resistance 0.0
foreach row $signal_rows {
    lassign $row extracted resistance lengths vias
    set signal_length [expr {$signal_length + [tcl::mathop::+ 0.0 {*}[dict values $lengths]]}]
    set signal_resistance [expr {$signal_resistance + $resistance}]
}
set signal_wire_res [expr {$signal_resistance / $signal_length}]

# Report and judge each layer against its set values
puts "rc_fit: per-layer fit, least squares over signal nets on routed length per layer (spread: even against odd nets)"
puts [format "rc_fit: %-5s %7s %10s %9s %9s %8s %7s %11s %11s %8s %7s" \
    layer nets "length um" "C set" "C fit" "C error" spread "R set" "R fit" "R error" spread]
puts "rc_fit:                          (fF/um)   (fF/um)                     (kohm/um)   (kohm/um)"
foreach layer [lsort -unique [concat [dict keys $counts] $judged_layers]] {
    if {![dict exists $fitted_cap $layer]} {
        puts [format "rc_fit: %-5s %7d %10.1f %9.5f %9s" $layer [dict get $counts $layer] [dict get $layer_length $layer] $layer_cap($layer) "no fit"]
        if {$layer ni $judged_layers} continue
        puts "FAIL rc_layer $layer: [dict get $counts $layer] nets carry wire on it, fewer than the $least_nets needed to fit"
        incr failures
        continue
    }
    set cap [dict get $fitted_cap $layer]
    set res [dict get $fitted_res $layer]
    set cap_error [expr {100.0 * ($layer_cap($layer) - $cap) / $cap}]
    set res_error [expr {100.0 * ($layer_res($layer) - $res) / $res}]
    puts [format "rc_fit: %-5s %7d %10.1f %9.5f %9.5f %+7.2f%% %6.2f%% %11.5f %11.5f %+7.2f%% %6.2f%%" \
        $layer [dict get $counts $layer] [dict get $layer_length $layer] $layer_cap($layer) $cap $cap_error \
        [dict get $cap_spread $layer] $layer_res($layer) $res $res_error [dict get $res_spread $layer]]
    if {$layer ni $judged_layers} continue
    set verdict [expr {abs($cap_error) <= $layer_limit ? "PASS" : "FAIL"}]
    puts [format "%s rc_layer %s: set %.5f fF/um against %.5f fitted, %+.2f%%, limit %.0f%%" $verdict $layer $layer_cap($layer) $cap $cap_error $layer_limit]
    if {$verdict eq "FAIL"} { incr failures }
    set verdict [expr {abs($res_error) <= $layer_limit ? "PASS" : "FAIL"}]
    puts [format "%s rc_resistance %s: set %.5f kohm/um against %.5f fitted, %+.2f%%, limit %.0f%%" $verdict $layer $layer_res($layer) $res $res_error $layer_limit]
    if {$verdict eq "FAIL"} { incr failures }
}

# Report the vias and the clock nets
foreach cut $fitted_cuts {
    puts [format "rc_fit: via %-3s %7d nets, set %.5f kohm, fit %.5f kohm, spread %.2f%%" \
        $cut [dict get $via_counts $cut] $via_res($cut) [dict get $fitted_res $cut] [dict get $res_spread $cut]]
}
puts [format "rc_fit: clock nets %d, length %.1f um, capacitance set %.5f fit %.5f fF/um (%+.2f%%), resistance with vias set %.5f fit %.5f kohm/um (%+.2f%%)" \
    [llength $clock_rows] $clock_length $clock_cap $fitted_clock_cap [expr {100.0 * ($clock_cap - $fitted_clock_cap) / $fitted_clock_cap}] \
    $clock_res $clock_wire_res [expr {100.0 * ($clock_res - $clock_wire_res) / $clock_wire_res}]]
puts [format "rc_fit: clock nets, vias %.1f kohm of %.1f kohm extracted, %.5f kohm/um with vias taken out" \
    $clock_via_resistance $clock_resistance $fitted_clock_res]

# Average the layers for the signal wire default, weighted by routed length
set weighted_cap 0.0
set weighted_res 0.0
set judged_length 0.0
foreach layer $judged_layers {
    if {![dict exists $fitted_cap $layer]} continue
    set length [dict get $layer_length $layer]
    set weighted_cap [expr {$weighted_cap + [dict get $fitted_cap $layer] * $length}]
    set weighted_res [expr {$weighted_res + [dict get $fitted_res $layer] * $length}]
    set judged_length [expr {$judged_length + $length}]
}
set fitted_signal_cap [expr {$weighted_cap / $judged_length}]
set fitted_signal_res [expr {$weighted_res / $judged_length}]
puts [format "rc_fit: signal wire default, capacitance set %.5f fit %.5f fF/um, resistance with vias set %.5f fit %.5f kohm/um (%.5f without)" \
    $signal_cap $fitted_signal_cap $signal_res $signal_wire_res $fitted_signal_res]

if {$write_file eq ""} {
    exit [expr {$failures > 0}]
}

# Write the fitted layer file
# The verdicts above judge the values in use before the file is written, so writing succeeds whenever every
# routed net is extracted and every layer from M2 to M7 has a fit.
if {$unannotated} {
    puts "FAIL rc_write: $unannotated routed nets have no extracted parasitics, $write_file is not written"
    exit 1
}
foreach layer $judged_layers {
    if {![dict exists $fitted_cap $layer]} {
        puts "FAIL rc_write: $layer has no fit, $write_file is not written"
        exit 1
    }
}
set channel [open $write_file w]
puts $channel "# Layer RC fitted to OpenRCX"
puts $channel ""
puts $channel "# Generated by scripts/rc_fit.tcl (make rc-fit-write) from the $run_label; do not edit."
puts $channel "# Least squares over [llength $signal_rows] signal nets of extracted wire capacitance and resistance on routed length per"
puts $channel "# layer, vias fitted apart. The wire defaults, which placement and the clock tree use on Steiner length, are the"
puts $channel "# extracted totals of the signal nets and of the [llength $clock_rows] clock nets over their routed length, vias kept in;"
puts $channel "# their capacitance is the length-weighted mean of M2 to M7 and the clock nets' total. M1 and the vias keep the kit's values."
foreach layer $judged_layers {
    puts $channel [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [dict get $fitted_res $layer] [dict get $fitted_cap $layer]]
}
puts $channel [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" $signal_wire_res $fitted_signal_cap]
puts $channel [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" $clock_wire_res $fitted_clock_cap]
close $channel
puts "rc_fit: wrote $write_file"
exit 0
