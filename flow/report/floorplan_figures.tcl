# Floorplan figures

source flow/lib/common.tcl
set database $::env(FLOORPLAN_ODB)
set figures_folder $::env(REPORT_FIGURES)
step "reading $database"
if {![file exists $database]} {
    puts "floorplan: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }

# Record a figure with the value that the level's setup derives, within a
# tolerance, and a limit of the specification, each optional.
set figures {}
set failed 0
proc figure {name value {derived {}} {limit {}}} {
    set result ""
    if {[llength $derived]} {
        lassign $derived expected tolerance
        set result [expr {abs($value - $expected) <= $tolerance ? "PASS" : "FAIL"}]
    }
    set shown ""
    if {[llength $limit]} {
        lassign $limit relation bound tolerance
        set within [switch $relation {
            <= { expr {$value <= $bound + 1e-6} }
            >= { expr {$value >= $bound - 1e-6} }
            == { expr {abs($value - $bound) <= ($tolerance eq "" ? 1e-3 : $tolerance)} }
        }]
        set result [expr {$within && $result ne "FAIL" ? "PASS" : "FAIL"}]
        set shown [expr {$tolerance eq "" ? "$relation$bound" : "$bound+-$tolerance"}]
    }
    if {$result eq "FAIL"} { incr ::failed }
    lappend ::figures [list $name $value [lindex $derived 0] $shown $result]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set placed_core_width [um [$core dx]]
set placed_core_height [um [$core dy]]
set aspect_limit [expr {$::env(FLOORPLAN_ASPECT) eq "" ? {} : [list == $::env(FLOORPLAN_ASPECT)]}]
if {[llength $floorplan_die]} {
    # The tile's setup gives its die alone, and the floorplan keeps the
    # margin inside it.
    if {![info exists core_height]} {
        set core_height [expr {[lindex $floorplan_die 1] - 2.0 * $floorplan_margin}]
    }
    figure die_width_um $die_width [list [lindex $floorplan_die 0] 0.001]
    figure die_height_um $die_height [list [lindex $floorplan_die 1] 0.001]
    figure core_height_um $placed_core_height [list $core_height 0.001]
} else {
    figure die_width_um $die_width
    figure die_height_um $die_height
    figure core_height_um $placed_core_height
}
figure core_width_um $placed_core_width
figure die_aspect [expr {$die_width / $die_height}] [list $floorplan_aspect 0.001] $aspect_limit
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
figure core_margin_min_um [tcl::mathfunc::min {*}$margins] [list $floorplan_margin 0.001]
figure core_margin_max_um [tcl::mathfunc::max {*}$margins] [list $floorplan_margin 0.001]
set rows [expr {round($placed_core_height / $kit_row_height)}]
figure core_rows $rows
if {$rows % 2} {
    puts "floorplan: FAIL the core is $rows rows high, an odd number"
    incr failed
}

# Sort the instances into macros, taps and fill, and standard cells.
set macros {}
set macro_area 0.0
set cell_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
step "[llength $macros] macros, [format %.1f $cell_area] um2 of standard cells"

# utilization of the core free of macros
set free_area [expr {$placed_core_width * $placed_core_height - $macro_area}]
figure macro_area_um2 $macro_area
figure cell_area_um2 $cell_area
figure utilization_pct [expr {100.0 * $cell_area / $free_area}]
figure utilization_with_taps_pct [expr {100.0 * ($cell_area + $physical_area) / $free_area}]

# utilization of the rows outside the macros
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * double([$box dy])}]
    foreach inst $macros {
        set macro [$inst getBBox]
        set overlap_x [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
        set overlap_y [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set area [expr {$area - $overlap_x * double($overlap_y)}]
        }
    }
    set row_area [expr {$row_area + $area / $dbu / $dbu}]
}
figure row_area_um2 $row_area
figure row_utilization_pct [expr {100.0 * ($cell_area + $physical_area) / $row_area}]

# Measure the starting utilization from the synthesized cells, as the
# floorplan stage sizes the core from them.
set start_limit $::env(FLOORPLAN_START_UTILIZATION_PCT)
if {$start_limit ne ""} {
    set synth_file $build/1_synth.odb
    if {[file exists $synth_file]} {
        set synth_db [odb::dbDatabase_create]
        odb::read_db $synth_db $synth_file
        set synth_area 0.0
        foreach inst [[[$synth_db getChip] getBlock] getInsts] {
            set master [$inst getMaster]
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set start [expr {100.0 * $synth_area / $free_area}]
        figure start_utilization_pct $start {} [list == $start_limit 1]
    } else {
        puts "floorplan: FAIL $synth_file is missing, so the starting utilization is not measured"
        incr failed
    }
}

# Return the side of an instance that its signal pins face, from their
# mean position against the instance's centre.
proc pin_side {inst} {
    set box [$inst getBBox]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set dx [expr {($x_sum / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
    set dy [expr {($y_sum / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# top: tile rows, SRAM rows and the channels between them
if {$level eq "gas_top"} {
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    foreach row {north south} {
        set tiles($row) {}
        set srams($row) {}
    }
    set orientations [dict create]
    set facing_wrong {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set row [expr {([$box yMin] + [$box yMax]) / 2.0 > $centre_y ? "north" : "south"}]
        set side [pin_side $inst]
        if {$master eq "gas_tile"} {
            lappend tiles($row) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            set role "tile"
            set wanted [expr {$row eq "north" ? "south" : "north"}]
        } elseif {$master eq "fakeram_256x64" && [regexp {\[([0-9]+)\\?\].*sram_([ab])} [$inst getName] -> bank set]} {
            lappend srams($row) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $bank $set]
            set role "sram_$set"
            set wanted [expr {$set eq "a" ? "east" : "west"}]
        } else {
            puts "floorplan: FAIL macro [$inst getName] of $master has no place in the floorplan"
            incr failed
            continue
        }
        dict incr orientations "$role $row [$inst getOrient] pins_$side"
        if {$side ne $wanted} { lappend facing_wrong "[$inst getName] faces $side" }
    }
    foreach row {north south} {
        if {[llength $tiles($row)] != 4 || [llength $srams($row)] != 16} {
            puts "floorplan: FAIL the $row row holds [llength $tiles($row)] tiles and [llength $srams($row)] SRAMs, not 4 and 16"
            exit 1
        }
    }

    # Tiles are set on a 0.432 um grid, so their channels and row ends
    # may differ from the derived ones by that much.
    set tile_grid 0.432
    set channel_limit [expr {$::env(FLOORPLAN_CHANNEL_MAX_UM) eq "" ? {} : [list <= $::env(FLOORPLAN_CHANNEL_MAX_UM)]}]
    foreach row {north south} {
        set sorted [lsort -real -index 0 $tiles($row)]
        set channels {}
        for {set index 1} {$index < 4} {incr index} {
            lappend channels [expr {[lindex $sorted $index 0] - [lindex $sorted $index-1 1]}]
        }
        figure tile_channel_${row}_min_um [tcl::mathfunc::min {*}$channels] [list $tile_channel $tile_grid] $channel_limit
        figure tile_channel_${row}_max_um [tcl::mathfunc::max {*}$channels] [list $tile_channel $tile_grid] $channel_limit
        figure tile_row_end_${row}_west_um [expr {[lindex $sorted 0 0] - $core_x0}] [list $band_end $tile_grid]
        figure tile_row_end_${row}_east_um [expr {$core_x1 - [lindex $sorted end 1]}] [list $band_end $tile_grid]
    }

    # SRAM rows, pin gaps and the crossbar channel. place_macro sets each
    # SRAM's pins on the M4 tracks, which moves it by up to one 0.048 um
    # pitch, so a gap between two SRAMs may differ by two.
    set sram_grid 0.1
    set north_tile_y0 [tcl::mathfunc::min {*}[lmap tile $tiles(north) { lindex $tile 2 }]]
    set south_tile_y1 [tcl::mathfunc::max {*}[lmap tile $tiles(south) { lindex $tile 3 }]]
    set north_sram_y0 [tcl::mathfunc::min {*}[lmap sram $srams(north) { lindex $sram 2 }]]
    set north_sram_y1 [tcl::mathfunc::max {*}[lmap sram $srams(north) { lindex $sram 3 }]]
    set south_sram_y0 [tcl::mathfunc::min {*}[lmap sram $srams(south) { lindex $sram 2 }]]
    set south_sram_y1 [tcl::mathfunc::max {*}[lmap sram $srams(south) { lindex $sram 3 }]]
    set channel_derived [expr {$placed_core_height - 2.0 * ($tile_height + $pin_gap + $sram_height)}]
    figure pin_gap_north_um [expr {$north_tile_y0 - $north_sram_y1}] [list $pin_gap $sram_grid]
    figure pin_gap_south_um [expr {$south_sram_y0 - $south_tile_y1}] [list $pin_gap $sram_grid]
    figure crossbar_channel_um [expr {$north_sram_y0 - $south_sram_y1}] [list $channel_derived $sram_grid]
    figure band_height_um [expr {$north_sram_y1 - $south_sram_y0}] [list [expr {2.0 * $sram_height + $channel_derived}] $sram_grid]
    foreach row {north south} {
        set sorted [lsort -real -index 0 $srams($row)]
        figure band_end_${row}_west_um [expr {[lindex $sorted 0 0] - $core_x0}]
        figure band_end_${row}_east_um [expr {$core_x1 - [lindex $sorted end 1]}]
    }

    # bank-unit columns between the two SRAMs of each bank
    set columns {}
    foreach row {north south} {
        foreach sram $srams($row) {
            lassign $sram x0 x1 y0 y1 bank set
            set edge($bank,$set) [expr {$set eq "a" ? $x1 : $x0}]
        }
    }
    for {set bank 0} {$bank < 16} {incr bank} {
        lappend columns [expr {$edge($bank,b) - $edge($bank,a)}]
    }
    figure bank_column_min_um [tcl::mathfunc::min {*}$columns] [list $column_width $sram_grid]
    figure bank_column_max_um [tcl::mathfunc::max {*}$columns] [list $column_width $sram_grid]

    # Macro orientations. Tiles face the band, and the SRAMs of each bank
    # face their bank-unit column.
    step "macro orientations and the sides that their pins face"
    dict for {key count} $orientations {
        puts [format "  %-34s %3d" $key $count]
    }
    figure macros_facing_away [llength $facing_wrong] {} {== 0}
    if {[llength $facing_wrong]} {
        puts "floorplan: FAIL [lrange $facing_wrong 0 5]"
    }
}

# table and figures
puts [format "%-28s %10s %10s %8s  %s" figure placed setup limit result]
file mkdir $figures_folder
set csv [open $figures_folder/floorplan.csv w]
puts $csv "figure,placed,setup,limit,result"
foreach row $figures {
    lassign $row name value derived limit result
    if {$derived ne ""} { set derived [format %.3f $derived] }
    set shown $value
    if {![string is integer $value]} { set shown [format %.3f $value] }
    puts [format "%-28s %10s %10s %8s  %s" $name $shown $derived $limit $result]
    puts $csv [format "%s,%.3f,%s,%s,%s" $name $value $derived $limit $result]
}
if {$level eq "gas_top"} {
    dict for {key count} $orientations {
        puts $csv "[join $key _],$count,,,"
    }
}
close $csv
step "$failed checks failed, figures in $figures_folder/floorplan.csv"
exit [expr {$failed > 0}]
