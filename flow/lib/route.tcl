# Detailed routing

# Route in detail on the global routes saved with the previous stage. The
# global router may hold a closed layer above the signal layers in its model
# (set_layers), so the detailed router gets the signal layers alone; it
# takes them from set_routing_layers, since -top_routing_layer is deprecated
# (DRT-0510).
source flow/lib/common.tcl
open_stage 5_grt 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level may stop the router after a number of iterations, with the
# violations left written to the stage's DRC report.
set detail_options {}
if {[file exists flow/$level/detail_route.tcl]} {
    source flow/$level/detail_route.tcl
}
if {[info exists route_detail_end_iteration]} {
    lappend detail_options -droute_end_iter $route_detail_end_iteration
}
# The router writes its violations with their places after every
# iteration from iteration 1 on (it writes none for iteration 0), so that a
# run stopped or lost early still shows where they stand: run 5b's detailed
# route was lost after iteration 1, before its first report at iteration 5.
step "detailed routing on $signal_layers"
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$detail_options
check_antennas -report_file $build/reports/5_route_antennas.txt
save_stage 5_route
