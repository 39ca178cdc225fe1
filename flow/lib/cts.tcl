# Clock tree

source flow/lib/common.tcl
source flow/lib/fences.tcl
open_stage 4_scan
source flow/$level/clock.tcl
source flow/lib/clock_report.tcl

# Estimate clock wires on the tree's own layer, since the kit's default
# resistance is near three times that of M5.
set_wire_rc -clock -layer $clock_wire_layer

# build the tree, with the level's steps around it
if {[info procs before_clock_tree] ne ""} {
    before_clock_tree
}
step "building the clock tree"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -repair_clock_nets {*}$clock_options
if {[info procs after_clock_tree] ne ""} {
    after_clock_tree
}
set_placement_padding -global -left $place_padding -right $place_padding
legalize_in_fences

# Read the constraints again with the tree built and its wires estimated,
# so that the port delays count from the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing 5_cts_tree
report_clock_arrivals 5_cts_tree

# repair setup, then hold at every corner
step "repairing setup"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
step "repairing hold"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists hold_trim] && $hold_trim} {
    source flow/lib/hold_leftovers.tcl
    trim_hold_cells $hold_margin $setup_margin $hold_cells
}

# Win back setup on the port paths that hold repair lengthened, by sizing
# and Vt alone, so that no hold cell is taken out again.
step "repairing setup after hold"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_last_gasp
legalize_in_fences
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Trim again on the legalized cells' parasitics, since the resizer's view
# after its hold repair does not hold what legalization costs: in run 5k's
# tree stage it saw no setup miss, and the stage ended at -58.8 ps.
if {[info exists hold_trim] && $hold_trim} {
    trim_hold_cells $hold_margin $setup_margin $hold_cells
    legalize_in_fences
    check_placement -verbose
    estimate_parasitics -placement
}

# report
report_stage_timing 5_cts
report_worst_paths 5_cts 20
report_cell_mix 5_cts
report_clock_arrivals 5_cts
report_clock_skew -setup -digits 1 > $build/reports/5_cts_clock.txt
report_clock_skew -hold -digits 1 >> $build/reports/5_cts_clock.txt
save_stage 5_cts
