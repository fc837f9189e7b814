# Transport switch floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set lx [expr {double([$core xMin]) / $dbu}]
set ly [expr {double([$core yMin]) / $dbu}]
set ux [expr {double([$core xMax]) / $dbu}]
set uy [expr {double([$core yMax]) / $dbu}]
set mid_x [expr {($lx + $ux) / 2}]
set mid_y [expr {($ly + $uy) / 2}]
set keep [expr {$floorplan(row_halo) + $floorplan(macro_halo)}]

# Find each port's packet buffer and path table from its rx data flow
set ports {lane_up_ lane_down0_ lane_down1_ tunnel_ dp_}
foreach port $ports {
    set buffer($port) [memory_fed_by $port fakeram7_64x256]
    set table($port) [memory_fed_by $port fakeram7_64x28]
    puts "floorplan: $port buffer [$buffer($port) getName], table [$table($port) getName]"
}
set buffer_width 33.25
set buffer_height 46.8
set table_width 14.63
set table_height 6.0

# Place the packet buffers against their port's edge, pins towards the pin field
# The upstream and downstream-0 buffers take the west corners, so the west edge keeps the middle for the register port.
place_memory $buffer(lane_up_) $lx [expr {$uy - $buffer_height}] MY
place_memory $buffer(lane_down0_) $lx $ly MY
place_memory $buffer(tunnel_) [expr {$ux - $buffer_width}] [expr {$uy - $buffer_height}] R0

# Keep a channel east of the downstream-1 buffer for the DisplayPort rx logic, whose buffer sits above it
set channel 22.0
place_memory $buffer(lane_down1_) [expr {$ux - $channel - $buffer_width}] $ly R0
set dp_y [expr {$ly + $buffer_height + $keep}]
place_memory $buffer(dp_) [expr {$ux - $buffer_width}] $dp_y R0

# Give each port a pin field beside its buffer, rx end nearest the buffer
set field(lane_up_)    [list top    [expr {$lx + $buffer_width + $keep}] [expr {$ux - $buffer_width - $keep}] rising]
set field(lane_down0_) [list bottom [expr {$lx + $buffer_width + $keep}] [expr {$mid_x - 1.0}] rising]
set field(lane_down1_) [list bottom [expr {$mid_x + 1.0}] [expr {$ux - $channel - $buffer_width - $keep}] falling]
set field(tunnel_)     [list right  [expr {$dp_y + $buffer_height + $keep}] [expr {$uy - $buffer_height - $keep}] falling]
set field(dp_)         [list right  [expr {$ly + 1.0}] [expr {$dp_y - $keep}] falling]

# Put each path table over the rx end of its field, inside the core edge
set inset 4.32
set rx_share 0.4
foreach port $ports {
    lassign $field($port) edge low high direction
    set along [expr {$direction eq "rising" ? $low + $rx_share * ($high - $low) / 2 : $high - $rx_share * ($high - $low) / 2}]
    set facing [expr {$direction eq "rising" ? "MY" : "R0"}]
    switch $edge {
        top    { place_memory $table($port) [expr {$along - $table_width / 2}] [expr {$uy - $inset - $table_height}] $facing }
        bottom { place_memory $table($port) [expr {$along - $table_width / 2}] [expr {$ly + $inset}] $facing }
        right  { place_memory $table($port) [expr {$ux - $inset - $table_width}] [expr {$along - $table_height / 2}] R0 }
    }
}

# Keep cells out of the memories' halos, and reserve room for hold buffers in front of their pins
foreach port $ports {
    foreach memory [list $buffer($port) $table($port)] {
        keep_out_halo $memory $floorplan(row_halo)
        reserve_pin_side $memory $floorplan(macro_halo) $floorplan(halo_density)
    }
}

# Line each field with rx, credit and tx pins in that order
set pin_groups {rx_valid rx_first rx_last rx_charge_* rx_data* credit_rx_* credit_tx_* active tx_ready tx_valid tx_first tx_last tx_charge_* tx_data*}
foreach port $ports {
    lassign $field($port) edge low high direction
    set names [port_pins $port $pin_groups]
    if {$direction eq "falling"} {
        set names [lreverse $names]
    }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f-%.2f [expr {$low + $floorplan(core_margin)}] [expr {$high + $floorplan(core_margin)}]] -group -order
}

# Put the register port, clocks, resets and test pins on the west edge between the corner buffers
set west [port_pins "" {core_* mgmt_* scan_* test_mode reg_*}]
set_io_pin_constraint -pin_names $west \
    -region left:[format %.2f-%.2f [expr {$ly + $buffer_height + $keep + $floorplan(core_margin)}] [expr {$uy - $buffer_height - $keep + $floorplan(core_margin)}]]
place_pins -hor_layers [lindex $floorplan(pin_layers) 0] -ver_layers [lindex $floorplan(pin_layers) 1] -min_distance 1 -min_distance_in_tracks

# Place the pins again around the clock pins, with free tracks beside them
read_sdc [dict get $design(modes) $design(main_mode)]
place_pins -hor_layers [lindex $floorplan(pin_layers) 0] -ver_layers [lindex $floorplan(pin_layers) 1] -min_distance 1 -min_distance_in_tracks \
    {*}[clock_pin_exclusions $floorplan(clock_pin_tracks)]
