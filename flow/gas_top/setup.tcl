# gas_top settings

set design gas_top

# libraries
# LVT comes first, as in the tile, so flops, clock buffers, ties and taps are LVT.
set vt_list {LVT RVT SLVT}
set corners {slow fast}
set timing_corner slow

# tile views
# Take the tile's released views once they exist. Until then the top reads
# budget views of the tile's ports (the tile keeps 30% of the period) and
# the abstract of the tile's placed database, or of its estimated outline
# before the tile is placed.
set tile_views build/gas_tile/views
if {![file exists $tile_views/gas_tile.lef]} {
    set tile_views $::env(FLOW_BUILD)/tile_views
    if {![file exists $tile_views/gas_tile_slow.lib]} {
        set ::env(TILE_VIEWS) $tile_views
        set ::env(TILE_WIDTH) 111.996
        set ::env(TILE_HEIGHT) 50.220
        exec yosys -q -c flow/gas_top/tile_placeholder.tcl >@ stdout 2>@ stderr
    }
    # Write the abstract again whenever the tile's database changes.
    set tile_database build/gas_tile/4_place.odb
    set marker $tile_views/gas_tile.lef.source
    if {[file exists $tile_database]} {
        set source "$tile_database [file mtime $tile_database]"
        if {![file exists $marker] || [string trim [exec cat $marker]] ne $source} {
            set ::env(TILE_DATABASE) $tile_database
            set ::env(TILE_ABSTRACT) $tile_views/gas_tile.lef
            exec openroad -exit -no_init flow/gas_top/tile_abstract.tcl >@ stdout 2>@ stderr
            exec echo $source > $marker
        }
    }
}
set tile_lef $tile_views/gas_tile.lef
set tile_libs [dict create slow $tile_views/gas_tile_slow.lib fast $tile_views/gas_tile_fast.lib]

# SRAM views
set sram_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
set sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

set macro_lefs [list $sram_lef $tile_lef]
set macro_libs {}
foreach corner $corners {
    dict set macro_libs $corner [list $sram_lib [dict get $tile_libs $corner]]
}

# synthesis
# The tile is read as its Liberty box, so its RTL is not synthesized here.
set synth_blackboxes {}
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_adder_map {}
set synth_carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_booth 0
set synth_period_ps 941
set synth_cell_estimate 19000

# floorplan
# The outline follows from the tile and SRAM outlines and the channels
# between them, derived below, and not from the cell area.
set floorplan_utilization 0.50
set floorplan_aspect 2.0
set floorplan_margin 1.08

# read a macro's outline and pin names from its LEF
proc lef_macro {file name} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "MACRO $name" $text]
    if {$start < 0} {
        error "outline: $file has no macro $name"
    }
    set body [string range $text $start [string first "END $name\n" $text $start]]
    regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $body -> width height
    set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $body]
    set names {}
    foreach {match pin} $pins { lappend names $pin }
    return [list $width $height $names]
}

lassign [lef_macro $tile_lef gas_tile] tile_width tile_height tile_pins
lassign [lef_macro $sram_lef fakeram_256x64] sram_width sram_height sram_pins

# count the tile's wires by port
array set tile_port_bits {}
foreach pin $tile_pins {
    regsub {\[[0-9]+\]$} $pin {} port
    if {![info exists tile_port_bits($port)]} { set tile_port_bits($port) 0 }
    incr tile_port_bits($port)
}
proc tile_bits {pattern} {
    set total 0
    foreach port [array names ::tile_port_bits $pattern] {
        incr total $::tile_port_bits($port)
    }
    return $total
}

# Size the crossbar channel from the wires that cross its centre line. Every
# broadcast spans the die and counts in full. A group that runs between one
# tile and the middle of the channel counts for the four tiles on the far
# side only, so half of its wires.
set channel_wires [dict create]
dict set channel_wires request [expr {8 * [tile_bits request_*]}]
dict set channel_wires return_data [tile_bits return_data]
dict set channel_wires return_valid [expr {16 * 16 / 2}]
dict set channel_wires feed_data [tile_bits feed_data]
dict set channel_wires feed_control [expr {8 * ([tile_bits feed_valid] + [tile_bits feed_credit]) / 2}]
dict set channel_wires control [tile_bits control_*]
dict set channel_wires status [expr {8 * [tile_bits status_*] / 2}]
# load word, address and valid; unload word and valid
dict set channel_wires load [expr {64 + 8 + 4 + 1}]
dict set channel_wires unload [expr {64 + 1}]
# scan_en and the links of eight chains through the tiles, two per chain
dict set channel_wires scan [expr {1 + 2 * 8}]
set channel_total 0
dict for {group count} $channel_wires { incr channel_total $count }

# The broadcasts run east and west on M4 (0.048 um pitch) and M6 (0.064 um)
# at no more than 65% of their tracks, leaving the rest for vias, pin access
# and the stacked vias of the grid.
set channel_use 0.65
set wires_per_um [expr {$channel_use * (1.0 / 0.048 + 1.0 / 0.064)}]
set channel_height [expr {ceil($channel_total / $wires_per_um)}]

# Stack the rows from south to north: tile row, pin gap, SRAM row, channel,
# SRAM row, pin gap, tile row. Each bank pair is two SRAMs around a 16 um
# bank-unit column, and a tile covers its two home pairs, one in each half.
set column_width 16.0
set pair_width [expr {2.0 * $sram_width + $column_width}]

# The gap between a tile row and its SRAM row spreads the tile's pins that
# run along the edge before they turn into the band: the home-bank writes
# to both columns, the status to the channel and the scan links. It is
# sized at the channel's 65% of M4 and M6, with 2 um more for pin access.
set gap_wires [expr {[tile_bits write_*] + [tile_bits status_*] + [tile_bits scan_in] + [tile_bits scan_out]}]
set pin_gap [expr {ceil($gap_wires / $wires_per_um) + 2.0}]

# Channels between tiles stay under 12 um. The tiles stand on a 0.432 um
# grid (see the floorplan), so the channel is 27 steps of it.
set tile_channel 11.664
set end_minimum 16.0
set outline_margin $floorplan_margin
if {$tile_width < 2.0 * $pair_width} {
    error "outline: the tile is $tile_width um wide and must cover two bank pairs of $pair_width um"
}

# Make the die twice as wide as high. What the tile row leaves of the width
# goes to both ends of the band, for the pass-through stages. A short end
# grows the channel, since each micron of height gives a micron to each end.
set band_height [expr {2.0 * $sram_height + $channel_height}]
set outline_height [expr {2.0 * $outline_margin + 2.0 * $tile_height + 2.0 * $pin_gap + $band_height}]
set tile_row_width [expr {4.0 * $tile_width + 3.0 * $tile_channel}]
set band_end [expr {($outline_height * 2.0 - 2.0 * $outline_margin - $tile_row_width) / 2.0}]
if {$band_end < $end_minimum} {
    set channel_height [expr {$channel_height + ceil($end_minimum - $band_end)}]
    set band_height [expr {2.0 * $sram_height + $channel_height}]
    set outline_height [expr {2.0 * $outline_margin + 2.0 * $tile_height + 2.0 * $pin_gap + $band_height}]
}

# Round the core height up to an even number of rows.
set row_pair 0.54
set core_height [expr {ceil(($outline_height - 2.0 * $outline_margin) / $row_pair - 1e-6) * $row_pair}]
set outline_height [expr {$core_height + 2.0 * $outline_margin}]
set outline_width [expr {2.0 * $outline_height}]
set band_end [expr {($outline_width - 2.0 * $outline_margin - $tile_row_width) / 2.0}]
set floorplan_die [list $outline_width $outline_height]

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set north_pin_layer M7
set south_pin_layer M7
set side_pin_layer M6
set layer_adjustment 0.25

# The global router takes a layer that lies between a macro's highest
# obstruction and the router's own top layer as blocked over the macro, so
# M7 would have no room over the tiles, whose obstructions reach M6, and the
# north and south ports would overflow there. M8 is added to its model with
# no capacity, which keeps M7 open over the tiles. Detailed routing stops at M7.
set route_closed_top_layer M8

# power grid
# A pair of M8 and M9 straps, VDD then VSS, every 21.6 um from the core's
# west edge. Ports that cross a tile row keep 1 um clear of each pair.
set grid_pin_layer M9
set grid_strap_width 1.6
set grid_strap_spacing 1.6
set grid_strap_pitch 21.6
set grid_strap_offset 5.4
set grid_strap_keepout [expr {2.0 * $grid_strap_width + $grid_strap_spacing + 2.0}]

# placement
# At 0.60 the band's logic hugged the tile-link strips and the fence mouths
# at 14 to 20 signal pins per um2 in 10 um bins after the tree (run 5i),
# with the band's middle nearly empty; the detailed router's violations
# stood where pins exceeded about 10 per um2. At 0.40 the fullest bins held
# 13 after scan insertion (runs/top_eighth_pass.rst).
set place_density 0.40
set place_routability 0

# Repair buffers on the north and south ports can land over a tile row, up
# to 41 um from the nearest row, past the legalizer's default reach of 500
# sites and 100 rows.
set legalize_options {-max_displacement {1000 200}}
set place_padding 0
set place_repair_setup 1

# repair buffers on long wires
set repair_wire_length 120

# picture, register groups by unit
set picture_groups {
    {u_bank* bank_read_data* bank_return_valid*}
    {u_pass_through.* forward_out* credit_out*}
    {u_edge_slice.* beat_data* u_feeder.* feed_*}
    {u_load_unload.* u_vertex_out_slice.* vertex_out_* load_*}
    {u_sequencer.* u_residual_sum.* u_conflict_counter.* u_ring_* residual* conflicts* cycles* command_* control_*}
}

