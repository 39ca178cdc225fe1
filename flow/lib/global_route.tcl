# Global routing

source flow/lib/common.tcl
source flow/lib/fences.tcl
set ::clock_tree_built 1
open_stage 5_cts
source flow/$level/clock.tcl
source flow/$level/route.tcl
set block [ord::get_db_block]

# Read the constraints again on the routed wires, so that the port delays
# count from the register whose arrival is the mean on these wires. Chosen
# on placement parasitics, the top's reference clocked 57 ps after the mean
# on its global routes.
proc reference_on_routes {} {
    read_constraints
    estimate_parasitics -global_routing
}

# Route globally, and stop on any overflow unless the level lets it pass to
# detailed routing.
step "global routing on $signal_layers"
set congestion [expr {[info exists route_allow_congestion] && $route_allow_congestion ? "-allow_congestion" : ""}]
if {[info exists route_critical_nets_percentage]} {
    lappend congestion -critical_nets_percentage $route_critical_nets_percentage
}
if {[info exists route_resistance_aware] && $route_resistance_aware} {
    lappend congestion -resistance_aware
}
global_route -congestion_iterations $route_congestion_iterations {*}$congestion \
    -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
reference_on_routes
report_stage_timing 5_grt_routed

# Repair what the routed wires cost, keeping the hold margin of the tree,
# unless the level routes in detail straight from the global routes and
# leaves its last misses to the ECO on extracted parasitics.
if {![info exists route_repair_global] || $route_repair_global} {
    step "repairing timing on global routes"
    global_route -start_incremental
    set wire_limit [expr {[info exists repair_wire_length] ? [list -max_wire_length $repair_wire_length] : {}}]
    repair_design {*}$wire_limit
    set removal [expr {[info exists repair_keep_buffers] && $repair_keep_buffers ? "-skip_buffer_removal" : ""}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}$removal
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    if {[info exists hold_trim] && $hold_trim} {
        source flow/lib/hold_leftovers.tcl
        trim_hold_cells $hold_margin $setup_margin $hold_cells
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -skip_last_gasp
    set_placement_padding -global -left $place_padding -right $place_padding
    legalize_in_fences
    if {[info exists hold_leftover_repair] && $hold_leftover_repair} {
        step "repairing the hold endpoints that repair_timing left"
        source flow/lib/hold_leftovers.tcl
        set leftover_margin [expr {[info exists hold_leftover_margin] ? $hold_leftover_margin : $hold_margin}]
        repair_hold_leftovers $leftover_margin $setup_margin $hold_cells
        legalize_in_fences
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_repaired.rpt

    # Repair setup again on the routes of the legalized cells. Legalization
    # moves the repair's new buffers in and beside the bank-unit fences, and
    # the repair's parasitics follow the moved cells only once the
    # incremental route is closed: in run 5d the repair's table ended at
    # -1.4 ps and the stage at -77.5 ps, with buffers moved 15 to 24 um and
    # their nets' load from 1.2 to 3.9 fF. Each round closes its own
    # incremental route, so that the next one reads the routed wires.
    set rounds [expr {[info exists route_repair_rounds] ? $route_repair_rounds : 0}]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -global_routing
        set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
        step [format "setup round %d of %d on the routed repair: WNS %.1f ps" $round $rounds $wns]
        if {$wns >= 0.0} break
        global_route -start_incremental
        if {[info exists hold_trim] && $hold_trim} {
            trim_hold_cells $hold_margin $setup_margin $hold_cells
        }
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
        legalize_in_fences
        global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_round_$round.rpt
    }
    if {[info exists route_again_after_repair] && $route_again_after_repair} {
        step "routing every net again on the repaired netlist"
        global_route -congestion_iterations $route_congestion_iterations {*}$congestion \
            -congestion_report_file $build/reports/5_grt_congestion_again.rpt
    }
    global_connect
    check_supplies
    estimate_parasitics -global_routing
    reference_on_routes
} else {
    step "no repair on global routes: the ECO repairs on extracted parasitics"
}
report_stage_timing 5_grt
report_worst_paths 5_grt 20
report_cell_mix 5_grt
save_stage 5_grt
