# gas_tile floorplan

# Return the ports of one bus, ordered by bit.
proc bus_bits {name} {
    set bits {}
    foreach port [get_ports $name*] {
        set port_name [get_full_name $port]
        if {[regexp "^$name\\\[(\[0-9\]+)\\\]\$" $port_name -> index]} {
            lappend bits [list $index $port_name]
        } elseif {$port_name eq $name} {
            lappend bits [list 0 $port_name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc bits_of {name first count} {
    return [lrange [bus_bits $name] $first [expr {$first + $count - 1}]]
}

# scan inputs
set scan_inputs [concat [bus_bits scan_en] [bus_bits scan_in]]

# feeder, slot by slot with each slot's valid ahead of its entry
set feed {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend feed {*}[bits_of feed_valid $slot 1] {*}[bits_of feed_data [expr {64 * $slot}] 64]
}
lappend feed {*}[bus_bits feed_credit]

# requests, lane by lane
set request {}
for {set lane 0} {$lane < 2} {incr lane} {
    lappend request {*}[bits_of request_valid $lane 1] {*}[bits_of request_bank [expr {4 * $lane}] 4] \
        {*}[bits_of request_address [expr {8 * $lane}] 8] {*}[bits_of request_rank $lane 1]
}

# Order the returns by bank column along the band. Banks b and b + 8 face
# each other across the channel in column b, so their data and lane valids
# stand together.
set return_by_column {}
for {set column 0} {$column < 8} {incr column} {
    set pins {}
    foreach bank [list $column [expr {$column + 8}]] {
        lappend pins {*}[bits_of return_valid $bank 1] {*}[bits_of return_valid [expr {16 + $bank}] 1] \
            {*}[bits_of return_data [expr {32 * $bank}] 32]
    }
    lappend return_by_column $pins
}

# Writes go to the home banks under the tile, bank 2t to the west.
set write [concat [bits_of write_valid 0 1] [bus_bits write_address] [bus_bits write_data] [bits_of write_valid 1 1]]

# reset and control, status, scan outputs
set control [concat [bus_bits rst_n] [bus_bits control_start] [bus_bits control_damping] [bus_bits control_teleport]]
set status [concat [bus_bits status_done] [bus_bits status_residual]]
set scan_outputs [bus_bits scan_out]

# Every signal pin sits on the north edge in M5. In the top that edge faces
# the centre band, since the north-row copies are mirrored (MX), which keeps
# the west-to-east order. From west to east the edge holds the scan inputs,
# the feeder, the requests, the returns, the home bank writes, reset and
# control, status and the scan outputs. The clock pin takes the middle of
# the edge, between bank columns 3 and 4, so that the tile's tree starts at
# its centre.
set west [concat $scan_inputs $feed $request {*}[lrange $return_by_column 0 3]]
set east [concat {*}[lrange $return_by_column 4 7] $write $control $status $scan_outputs]

# Spread each half evenly over the M5 tracks of its side of the edge, at the
# pitch and offset of the kit's M5 tracks.
set die [ord::get_die_area]
lassign $die die_x0 die_y0 die_x1 die_y1
set pitch 0.048
set offset 0.012
set pin_size {0.024 0.192}
set pin_y [expr {$die_y1 - [lindex $pin_size 1] / 2.0}]
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set centre_track [expr {round(($centre - $offset) / $pitch)}]
set first_track [expr {int(ceil((0.5 - $offset) / $pitch))}]
set last_track [expr {int(floor(($die_x1 - 0.5 - $offset) / $pitch))}]
set gap 4

proc place_side {pins low high} {
    set count [llength $pins]
    set step [expr {double($high - $low) / ($count - 1)}]
    if {$step < 2.0} {
        error "floorplan: [llength $pins] pins do not fit between tracks $low and $high"
    }
    set index 0
    foreach pin $pins {
        set track [expr {$low + int(round($index * $step))}]
        place_pin -pin_name $pin -layer M5 -pin_size $::pin_size \
            -location [list [expr {$::offset + $track * $::pitch}] $::pin_y] -force_to_die_boundary
        incr index
    }
}

place_side $west $first_track [expr {$centre_track - $gap}]
place_pin -pin_name [bus_bits clk] -layer M5 -pin_size $pin_size \
    -location [list [expr {$offset + $centre_track * $pitch}] $pin_y] -force_to_die_boundary
place_side $east [expr {$centre_track + $gap}] $last_track
step "placed [expr {[llength $west] + [llength $east] + 1}] pins on the north edge"

# check that every port has a pin
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$term getName] has no pin"
    }
}
