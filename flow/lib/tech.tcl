# ASAP7 technology setup

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set out_dir $::env(FLOW_BUILD)/tech
file mkdir $out_dir

# Pick the kit views by flavour and corner
set vts {L SL R}
set corner_tags {slow SS typical TT fast FF}
set lef_files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
    lappend lef_files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set libs {}
dict for {corner tag} $corner_tags {
    set files {}
    foreach vt $vts {
        lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${tag}_nldm_2111*.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz]]
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    dict set libs $corner [lsort -unique $files]
}

# Read the slow views to classify the cells
foreach file [dict get $libs slow] {
    read_liberty $file
}

# Sort every cell into one list
set dont_use {}
set optimize {}
set clock {}
set hold {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![regexp {^([A-Za-z0-9]+?)(x\w+)?_ASAP7_75t_(SL|L|R)$} $name -> base size vt]} {
        lappend dont_use $name
        continue
    }
    switch -regexp -- $name {
        {^HB[1-4]xp67_} {
            # Delay cells serve hold repair and nothing else
            if {$vt ne "SL"} { lappend hold $name }
            lappend dont_use $name
        }
        {^(BUF|INV)x[0-9]+f?_} {
            if {$vt eq "L"} { lappend clock $name }
            lappend optimize $name
        }
        {^(DFFHQx4|DFFLQ|DFFLQN|SDFL|DHL|DLL|DFFASRHQN)} {
            # No inverted-clock flop, latch or asynchronous flop outside the wrappers and scan
            lappend dont_use $name
        }
        {^(SDFH|ICG)} {
            if {$vt ne "SL"} { lappend optimize $name }
        }
        {^(TAPCELL|FILLER|DECAP)} {
            lappend dont_use $name
        }
        {x[0-9]*p[0-9]+_|xp[0-9]+_} {
            # Fractional drive strengths are barred to ease congestion
            lappend dont_use $name
        }
        default {
            lappend optimize $name
        }
    }
}

# Write the lists
foreach list {dont_use optimize clock hold} {
    set channel [open $out_dir/$list.txt w]
    puts $channel [join [lsort -unique [set $list]] \n]
    close $channel
    puts "tech: [llength [set $list]] cells in $list"
}

# Write the run-time view of the kit
set channel [open $out_dir/kit.tcl w]
puts $channel "set kit(dir) [list $kit_dir]"
puts $channel "set kit(lef) [list $lef_files]"
dict for {corner files} $libs {
    puts $channel "set kit(lib,$corner) [list $files]"
}
puts $channel "set kit(site) asap7sc7p5t"
puts $channel "set kit(tap_cell) TAPCELL_ASAP7_75t_L"
puts $channel "set kit(tie_high) {TIEHIx1_ASAP7_75t_L H}"
puts $channel "set kit(tie_low) {TIELOx1_ASAP7_75t_L L}"
puts $channel "set kit(fill_cells) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}"
puts $channel "set kit(signal_layers) {M2 M7}"
puts $channel "set kit(clock_layers) {M4 M7}"
puts $channel "set kit(power_layers) {M8 M9}"
puts $channel "set kit(rc_script) [list $kit_dir/setRC.tcl]"
puts $channel "set kit(tracks_script) [list $kit_dir/openRoad/make_tracks.tcl]"
foreach list {dont_use optimize clock hold} {
    puts $channel "set kit($list) [list [lsort -unique [set $list]]]"
}
close $channel
puts "tech: wrote $out_dir/kit.tcl"
