# Stage setup margins

source flow/lib/common.tcl
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]
set stages {5_place place 6_cts cts 7_global_route grt}
set final_stage 9_final
set endpoint_count 1000
set share_limit 95.0
file mkdir $out_dir

# Write the endpoints' setup slack at the slow corner, one per line
proc write_slacks {file path_ends} {
    set channel [open $file w]
    foreach path_end $path_ends {
        puts $channel [format "%s %.3f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    close $channel
}

# Worker session: time one stage and write its slacks
# Each stage needs a session of its own, because a session holds one database.
if {[info exists ::env(MARGIN_STAGE)]} {
    set stage $::env(MARGIN_STAGE)
    if {$stage ne "5_place"} {
        set ::clock_tree_built 1
    }
    load_stage $stage $design(main_mode)
    switch $stage {
        5_place {
            estimate_parasitics -placement
        }
        6_cts {
            set_propagated_clock [all_clocks]
            estimate_parasitics -placement
        }
        7_global_route {
            set_propagated_clock [all_clocks]
            estimate_parasitics -global_routing
        }
        9_final {
            set_propagated_clock [all_clocks]
            read_spef -corner slow $build/9_final.spef
            if {[info exists ::env(CHECK_FINAL_SDC)]} {
                puts "stage_margins: adding $::env(CHECK_FINAL_SDC) to the routed block's constraints"
                source $::env(CHECK_FINAL_SDC)
            }
        }
    }
    if {$stage eq $final_stage} {
        # Time the endpoints that the stages named
        set names {}
        foreach file [glob $out_dir/margin_*_estimate.txt] {
            set channel [open $file]
            foreach line [split [string trim [read $channel]] \n] {
                dict set names [regsub { \S+$} $line {}] 1
            }
            close $channel
        }
        set pins {}
        foreach name [dict keys $names] {
            set object [get_ports -quiet $name]
            if {![llength $object]} { set object [get_pins -quiet $name] }
            if {[llength $object]} { lappend pins $object }
        }
        set path_ends [find_timing_paths -corner slow -path_delay max -to $pins -group_path_count [llength $pins] \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        write_slacks $out_dir/margin_final.txt $path_ends
    } else {
        set path_ends [find_timing_paths -corner slow -path_delay max -group_path_count $endpoint_count \
            -endpoint_path_count 1 -sort_by_slack]
        write_slacks $out_dir/margin_${stage}_estimate.txt [lrange $path_ends 0 [expr {$endpoint_count - 1}]]
    }
    exit 0
}

# Check the inputs
set inputs [list $build/$final_stage.odb $build/${final_stage}.spef]
if {[info exists ::env(CHECK_FINAL_SDC)]} {
    lappend inputs $::env(CHECK_FINAL_SDC)
}
dict for {stage key} $stages {
    lappend inputs $build/$stage.odb
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL stage_margin: cannot read $file"
        exit 1
    }
}
file delete {*}[glob -nocomplain $out_dir/margin_*.txt]

# Time each stage, then the routed block, each in its own session
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 1}]
foreach stage [list {*}[dict keys $stages] $final_stage] {
    puts "stage_margins: timing $stage"
    set log $out_dir/margin_$stage.log
    if {[catch {exec env MARGIN_STAGE=$stage openroad -threads $threads -no_init -exit [info script] >& $log} message]} {
        puts "FAIL stage_margin: the $stage session failed, see $log"
        exit 1
    }
}

# Read a slack file into a dictionary
proc read_slacks {file} {
    set slacks {}
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        if {[regexp {^(.*) (\S+)$} $line -> name slack]} {
            dict set slacks $name $slack
        }
    }
    close $channel
    return $slacks
}
set final [read_slacks $out_dir/margin_final.txt]

# Compare each stage's worst endpoints with the routed block's slack
set failures 0
foreach {stage key} $stages {
    set margin_ps $margin($key)
    set estimates [read_slacks $out_dir/margin_${stage}_estimate.txt]
    set count [dict size $estimates]
    if {$count == 0} {
        puts "FAIL stage_margin $stage: no constrained endpoint"
        incr failures
        continue
    }
    set within 0
    set no_worse 0
    set missing {}
    set differences {}
    dict for {name estimate} $estimates {
        if {![dict exists $final $name]} {
            lappend missing $name
            continue
        }
        set difference [expr {[dict get $final $name] - $estimate}]
        lappend differences [list $difference $name $estimate [dict get $final $name]]
        if {abs($difference) <= $margin_ps} { incr within }
        if {$difference >= -$margin_ps} { incr no_worse }
    }
    set share [expr {100.0 * $within / $count}]
    set one_sided [expr {100.0 * $no_worse / $count}]
    set mean [expr {[llength $differences] ? [tcl::mathop::+ 0.0 {*}[lmap item $differences {lindex $item 0}]] / [llength $differences] : 0.0}]
    puts [format "stage_margins: %s, %d worst endpoints, margin %d ps, routed minus estimate %+.1f ps on average" \
        $stage $count $margin_ps $mean]
    if {[llength $missing]} {
        puts "stage_margins: $stage, [llength $missing] endpoints not timed on the routed block, counted as outside, such as [lrange $missing 0 2]"
    }
    set sorted [lsort -real -index 0 $differences]
    foreach item [lrange $sorted 0 4] {
        lassign $item difference name estimate routed
        puts [format "stage_margins: %s lowest  %+7.1f ps (estimate %.1f, routed %.1f) at %s" $stage $difference $estimate $routed $name]
    }
    foreach item [lrange [lreverse $sorted] 0 1] {
        lassign $item difference name estimate routed
        puts [format "stage_margins: %s highest %+7.1f ps (estimate %.1f, routed %.1f) at %s" $stage $difference $estimate $routed $name]
    }
    puts [format "stage_margins: %s, %.1f%% routed at no less than the estimate less %d ps" $stage $one_sided $margin_ps]
    set verdict [expr {$share >= $share_limit ? "PASS" : "FAIL"}]
    puts [format "%s stage_margin %s: %.1f%% of %d endpoints routed within %d ps of the estimate, at least %.0f%%" \
        $verdict $stage $share $count $margin_ps $share_limit]
    if {$verdict eq "FAIL"} { incr failures }
}
exit [expr {$failures > 0}]
