# Synthesized netlist to database

source flow/lib/common.tcl

# link the netlist
step "linking $build/1_synth.v"
read_layout_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design

# check the constraints against the netlist
source $kit_wire_rc
set_dont_use $kit_dont_use
read_constraints
check_constraints 1_synth
report_stage_timing 1_synth

save_stage 1_synth
