# Transport switch settings

# Design
set design(top) transport_switch
set design(macros) {fakeram7_64x256 fakeram7_64x28}
set design(modes) {func constraints/func.sdc shift constraints/shift.sdc}
set design(main_mode) func

# Synthesis
set synth(rtl) [lsort [glob rtl/*.sv]]
set synth(parameters) {}
set synth(clock_period) 943.4
set synth(flavours) {L}

# Floorplan
set floorplan(utilization) 0.56
# The outline is fixed since RTL freeze. It is 56% of the freeze netlist's cell and macro area after the scan swap,
# squared on the 2.16 um row and pin grid (run records, outline at RTL freeze).
set floorplan(core_size) {227.934 228.96}
set floorplan(max_aspect) 1.2
set floorplan(core_margin) 2.16
set floorplan(row_halo) 1.08
set floorplan(macro_halo) 4.32
set floorplan(halo_density) 0.3
set floorplan(table_reach) 30.0
set floorplan(pin_layers) {M4 M5}
set floorplan(clock_pin_tracks) 3
set floorplan(pin_sides) {
    lane_up_     north
    lane_down0_  south_west
    lane_down1_  south_east
    tunnel_      east_north
    dp_          east_south
    reg_         west
    core_        west
    mgmt_        west
    scan_        west
    test_        west
}

# Power grid
set power(pin_layer) M9
set power(straps) {
    M5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
    M7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
    M8 {width 1.6   spacing 1.6   pitch 21.6 offset 4.0}
    M9 {width 1.6   spacing 1.6   pitch 21.6 offset 4.0}
}
set power(cut_pitch) {M6 0.078 M8 0.114}
set power(macro_mw) {fakeram7_64x256 6.0 fakeram7_64x28 1.5}

# Scan
set scan(chains) 16
set scan(flops) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(head_clock) mgmt_clk
set scan(head_chain) 0
set scan(lockup_cell) DLLx1_ASAP7_75t_L
set scan(first_stages) {*u_*sync*.stage1*}
set scan(input_port) scan_in
set scan(output_port) scan_out
set scan(enable_port) scan_en
set scan(input_delay_cell) HB4xp67_ASAP7_75t_L
set scan(enable_fanout) 32
set scan(enable_buffers) {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Placement
set place(density) 0.64
set place(timing_driven) 1
set place(routability_driven) 1
set place(max_displacement) {40 20}
set place(repair_tns) 20
set place(repair_limit) 300

# Setup margins, in ps
# Each is the loss from the stage's estimate to the routed block that covered 95% of run 6's 1,000 worst
# endpoints (14.6, 12.3 and -1.1 ps), with an allowance up to the 99% point (30.1, 24.4 and 2.8 ps) rounded up
# to 5 ps, since the fitted layer RC and the clock gate moves change the estimates that run 6 measured.
# Global route keeps 10 ps so that the routed ECO has few paths to mend.
set margin(place) 35
set margin(cts) 25
set margin(grt) 10

# Routing
set route(adjustments) {M2 0.5 M3 0.45 M4 0.3 M5 0.3 M6 0.2 M7 0.2}
set route(congestion_iterations) 50
set route(end_iteration) 64

# Test ports freed in the shift-mode ECO, so that gated registers are timed
set test(free_ports) {scan_en test_mode}
