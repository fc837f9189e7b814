# Synthesis

yosys -import
set build $::env(FLOW_BUILD)
source $build/tech/kit.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
if {[info exists ::env(FLOW_RTL)] && $::env(FLOW_RTL) ne ""} {
    set synth(rtl) $::env(FLOW_RTL)
}

# Read the kit cells and macros as black boxes
set map_libs {}
foreach file $kit(lib,slow) {
    foreach flavour $synth(flavours) {
        if {[string match *_${flavour}VT_* $file]} { lappend map_libs $file }
    }
}
foreach file $map_libs {
    read_liberty -lib -overwrite $file
}
foreach macro $design(macros) {
    read_liberty -lib -overwrite $kit(dir)/lib/NLDM/$macro.lib
}

# Elaborate
set parameters {}
dict for {name value} $synth(parameters) {
    lappend parameters -G $name=$value
}
read_slang --top $design(top) {*}$parameters --ignore-assertions {*}$synth(rtl)
hierarchy -check -top $design(top)

# Optimize coarse logic with fast carry chains
# State machines keep their RTL encoding, so every register keeps its name.
synth -top $design(top) -flatten -nofsm -noabc -extra-map $kit(dir)/../common/lcu_kogge_stone.v
opt -purge

# Name every flop after its register bit
splitnets
yosys rename -wire t:\$_*DFF*

# Map the flops to DFFHQN, whose scan twin SDFH has the same output
set dont_use {}
foreach cell $kit(dont_use) {
    lappend dont_use -dont_use $cell
}
set seq_lib [lsearch -inline -glob $map_libs *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map the logic for delay
setundef -zero
set liberty_args {}
foreach file $map_libs {
    lappend liberty_args -liberty $file
}
set constraints $build/synth/abc.constr
file mkdir [file dirname $constraints]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[lindex $synth(flavours) 0]"
puts $channel "set_load 3.9"
close $channel
abc -script flow/lib/abc.script {*}$liberty_args {*}$dont_use -constr $constraints -D $synth(clock_period)

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$kit(tie_high) -locell {*}$kit(tie_low)
opt_clean -purge

# Report and write the netlist
file mkdir $build/reports
tee -o $build/reports/1_synth_check.rpt check -assert -mapped
tee -o $build/reports/1_synth_cells.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
