# gas_top placement

# Buffer every tile pin that reaches the band in a strip of the channel
# beside the tile's column, with the buffer under the pin. The first
# placements let the broadcast trees run along the pin gaps between tiles
# of a row, which overflowed, and without rows in the gaps their last
# repeaters stood far from the tiles. Writes go straight down to the home
# banks, and clock, reset and scan pins keep their own nets.
set link_input_buffer BUFx2_ASAP7_75t_R
set link_output_buffer BUFx4_ASAP7_75t_R
set link_excluded {clk rst_n scan_* write_*}

# The strip starts past the mouths of the bank-unit fences, which run 10 um
# into the channel, and takes the rows nearest to the tile's SRAM row. The
# buffers are dealt to its rows in turn, about one every 5 um of a row. Packed
# into the nearest 12 rows, they overflowed the strip's horizontal tracks
# (runs/top_route_first.rst).
set link_mouth 10.0
set link_rows 36

proc before_global_placement {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[lindex [$block getRows] 0] getSpacing]

    # channel edges from the SRAM rows
    set sram_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            lappend sram_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    set sram_y [lsort -integer -unique $sram_y]
    set channel_y0 [lindex $sram_y 1]
    set channel_y1 [lindex $sram_y 2]
    set mouth [expr {round($::link_mouth * $dbu)}]

    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "gas_tile"} continue
        regexp {\[([0-9]+)\\?\]} [$inst getName] -> tile
        set tile_box [$inst getBBox]

        # the rows of the strip, nearest the tile first
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$tile < 4} {
                if {[$box yMax] <= $channel_y1 - $mouth} { lappend rows [list $row [expr {$channel_y1 - $mouth - [$box yMax]}]] }
            } else {
                if {[$box yMin] >= $channel_y0 + $mouth} { lappend rows [list $row [expr {[$box yMin] - $channel_y0 - $mouth}]] }
            }
        }
        set rows [lrange [lmap entry [lsort -integer -index 1 $rows] { lindex $entry 0 }] 0 [expr {$::link_rows - 1}]]

        # sites already taken in those rows, such as taps
        array unset taken
        foreach row $rows {
            set taken($row) {}
            set box [$row getBBox]
            foreach other [$block getInsts] {
                if {![$other isPlaced] || [[$other getMaster] isBlock]} continue
                set other_box [$other getBBox]
                if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
                    [$other_box xMax] > [$tile_box xMin] && [$other_box xMin] < [$tile_box xMax]} {
                    lappend taken($row) [list [$other_box xMin] [$other_box xMax]]
                }
            }
            set taken($row) [lsort -integer -index 0 $taken($row)]
        }

        # collect the tile's pins west to east
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            set skip 0
            foreach pattern $::link_excluded {
                if {[string match $pattern $pin]} { set skip 1 }
            }
            if {!$skip} { lappend pins [list $iterm [[$iterm getBBox] xCenter]] }
        }

        # Deal the buffers to the rows in turn, west to east, each on the
        # first free site at or after its pin. A row that has no room left
        # passes the buffer to the next.
        foreach row $rows { set next($row) [[$row getBBox] xMin] }
        set turn 0
        foreach entry [lsort -integer -index 1 $pins] {
            lassign $entry iterm pin_x
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set output [$iterm isOutputSignal]
            set master [$db findMaster [expr {$output ? $::link_output_buffer : $::link_input_buffer}]]
            set width [$master getWidth]
            set best {}
            set first [expr {$turn % [llength $rows]}]
            incr turn
            foreach row [concat [lrange $rows $first end] [lrange $rows 0 [expr {$first - 1}]]] {
                set origin [[$row getBBox] xMin]
                set x [expr {max($next($row), $origin + (($pin_x - $origin) / $site_width) * $site_width)}]
                foreach span $taken($row) {
                    lassign $span x0 x1
                    if {$x < $x1 && $x + $width > $x0} {
                        set x [expr {$origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width}]
                    }
                }
                if {$x + $width > [[$row getBBox] xMax] || $x - $pin_x > 4 * $width} continue
                set best [list $row $x]
                break
            }
            if {![llength $best]} {
                error "place: no room for the link buffer of tile $tile pin $pin"
            }
            lassign $best row x

            # the new net joins the tile pin and the buffer
            set name "tile_link_${tile}_[regsub -all {[][]} $pin _]"
            set link_net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            $iterm disconnect
            $iterm connect $link_net
            if {$output} {
                [$buffer findITerm A] connect $link_net
                [$buffer findITerm Y] connect $net
            } else {
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $link_net
            }
            $buffer setOrient [$row getOrient]
            $buffer setLocation $x [[$row getBBox] yMin]
            $buffer setPlacementStatus FIRM
            set next($row) [expr {$x + $width}]
            incr count
        }
    }
    global_connect
    step "added $count tile link buffers in the channel beside the tile columns"

    place_north_port_buffers
}

# Put the buffer of every north port at the top of the crossbar channel,
# under its pin, so that the port's own net runs straight down on M7 over
# the tile and the SRAM row, and the buffer drives the rest. Left to the
# placer, the buffers sat beside the stream slices, and the port nets of
# 58 fF took 320 to 400 ps at the slow corner (runs/top_second_pass.rst).
proc place_north_port_buffers {} {
    set block [ord::get_db_block]
    set site_width [[lindex [$block getRows] 0] getSpacing]

    # the channel's top row, below the north SRAMs
    set sram_y0 {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            lappend sram_y0 [[$inst getBBox] yMin]
        }
    }
    set north_sram_y [tcl::mathfunc::max {*}$sram_y0]
    set top_row {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $north_sram_y && ($top_row eq "" || [$box yMax] > [[$top_row getBBox] yMax])} {
            set top_row $row
        }
    }
    set row_box [$top_row getBBox]

    set buffers [dict create]
    foreach term [$block getBTerms] {
        if {![string match {edge_t*} [$term getName]] && ![string match {vertex_*_t*} [$term getName]]} continue
        set net [$term getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
                dict set buffers $inst [[$term getBBox] xCenter]
            }
        }
    }
    set origin [$row_box xMin]
    dict for {inst pin_x} $buffers {
        set x [expr {$origin + (($pin_x - $origin) / $site_width) * $site_width}]
        $inst setPlacementStatus PLACED
        $inst setOrient [$top_row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
    }
    set count [dict size $buffers]
    step "put $count north port buffers at the top of the channel under their pins"
}

# Repair resizes some link buffers where they stand, so let the legalizer
# move them again.
proc before_legalization {} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(tile_link_.*|input[0-9]+|output[0-9]+)$} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    step "released $released link and port buffers for legalization"

    # Buffer the die-crossing crossbar and load nets every
    # repair_wire_length, since repair for slew alone left a BUFx16f
    # driving about 500 um of wire, 466 ps at the slow corner.
    repair_design -max_wire_length $::repair_wire_length
    estimate_parasitics -placement
}
