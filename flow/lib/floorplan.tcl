# Floorplan

source flow/lib/common.tcl
open_stage 1_synth
set block [ord::get_db_block]

# measure the synthesized cells
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
step [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the outline from the cell area at the starting utilization, keeping
# the die at its aspect ratio and its height at an even number of rows, so
# that a mirrored copy keeps the rails of the rows around it.
set margin $floorplan_margin
if {[llength $floorplan_die]} {
    lassign $floorplan_die width height
} else {
    set core_area [expr {$cell_area / $floorplan_utilization + $macro_area}]
    set ratio $floorplan_aspect
    set sum [expr {2.0 * $margin * ($ratio + 1.0)}]
    set height [expr {($sum + sqrt($sum * $sum - 4.0 * $ratio * (4.0 * $margin * $margin - $core_area))) / (2.0 * $ratio)}]
    set row_pair [expr {2.0 * $kit_row_height}]
    set height [expr {ceil($height / $row_pair - 1e-9) * $row_pair}]
    set width [expr {$ratio * $height}]
}
set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $kit_site
source $kit_tracks
set_layers
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
step [format "die %.3f x %.3f um, core %.1f um2, starting utilization %.1f%%" \
    $width $height $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# split the tie cells, one for each load
set primary_vt [lindex $vt_list 0]
foreach {cell pin} [list TIELOx1 L TIEHIx1 H] {
    set lib_cell [lindex [get_lib_cells */[kit_cell $cell $primary_vt]] 0]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout $library/[kit_cell $cell $primary_vt]/$pin
}

# place pins, macros and keep-outs
source flow/$level/floorplan.tcl
check_macros

# insert well taps and end caps
set tap [kit_cell TAPCELL $primary_vt]
tapcell -distance $kit_tap_distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x [lindex $kit_tap_halo 0] -halo_width_y [lindex $kit_tap_halo 1]

report_design_area
save_stage 2_floorplan
