# Scan shift through every chain

source flow/lib/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]
set design_file [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "$build/$stage.odb"}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
file mkdir $out_dir

# Write the netlist of the stage database, without taps and fill
if {![file readable $design_file]} {
    puts "FAIL scan_chains: cannot read $design_file"
    exit 1
}
if {[file extension $design_file] eq ".v"} {
    set netlist $design_file
} else {
    puts "scan_shift: reading $design_file"
    foreach file $kit(lef) {
        read_lef $file
    }
    foreach macro $design(macros) {
        read_lef $kit(dir)/lef/$macro.lef
    }
    read_db $design_file
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    set netlist $out_dir/scan_shift_[file rootname [file tail $design_file]].v
    write_verilog -remove_cells $physical $netlist
    puts "scan_shift: wrote $netlist"
}

# Trace and simulate the chains, with the memories' own models
if {![dict exists $design(modes) shift] || ![info exists scan(chains)]} {
    puts "FAIL scan_chains: the block settings name no shift mode or chain count"
    exit 1
}
set models [lmap macro $design(macros) {expr {"models/$macro.sv"}}]
set command [list $python scripts/scan_shift.py --netlist $netlist --out $out_dir --chains $scan(chains) \
    --sdc [dict get $design(modes) shift] --design design.json --models {*}$models]
set pipe [open "|$command 2>@1" r]
while {[gets $pipe line] >= 0} {
    puts $line
    flush stdout
}
if {[catch {close $pipe}]} {
    exit 1
}
