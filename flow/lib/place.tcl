# Placement

source flow/lib/common.tcl
open_stage 3_pdn
check_constraints 4_place

# Drop the synthesis buffers and buffer every port, so that repair sizes
# nets from placed loads and each port has its own driver.
step "buffering ports"
remove_buffers
buffer_ports -inputs -outputs

# place globally on timing
step "global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement
report_stage_timing 4_global_place

# repair slew, capacitance and fanout
step "repairing electrical limits"
repair_design
estimate_parasitics -placement

# repair setup on the placed netlist
if {$place_repair_setup} {
    step "repairing setup"
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
}

# legalize
step "detailed placement"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# connect the supplies of the new buffers
global_connect
check_supplies

# report
report_stage_timing 4_place
report_worst_paths 4_place 20
report_cell_mix 4_place
save_stage 4_place
