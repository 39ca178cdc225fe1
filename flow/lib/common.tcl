# Stage session

set level $::env(LEVEL)
set build $::env(FLOW_BUILD)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
foreach setting {macro_lefs macro_libs legalize_options} {
    if {![info exists $setting]} { set $setting {} }
}
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

# Report a step of the stage as it starts, with the seconds since the start.
set stage_start [clock seconds]
proc step {text} {
    puts [format "flow: %s: %4d s: %s" $::level [expr {[clock seconds] - $::stage_start}] $text]
}

# Read the kit and macro timing views of every corner. The kit's FF views
# carry a few arcs that its SS views lack (STA-1111) and timing groups on
# output ports (STA-1212), which are harmless.
proc read_timing_views {} {
    suppress_message STA 1111
    suppress_message STA 1212
    define_corners {*}$::corners
    foreach corner $::corners {
        set files [kit_liberty $corner $::vt_list]
        if {[dict exists $::macro_libs $corner]} {
            lappend files {*}[dict get $::macro_libs $corner]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

proc read_layout_views {} {
    read_lef $::kit_tech_lef
    foreach lef [concat [kit_cell_lefs $::vt_list] $::macro_lefs] {
        read_lef $lef
    }
}

# Open the previous stage's database with its wire model and constraints.
proc open_stage {name {with_timing 1}} {
    step "reading $name.odb"
    read_timing_views
    read_db $::build/$name.odb
    if {$with_timing} {
        source $::kit_wire_rc
        set_dont_use $::kit_dont_use
        if {[llength [[ord::get_db_block] getTrackGrids]]} {
            set_layers
        }
        read_constraints
    }
}

# Read the flow's constraints, and stop on a name that matches nothing.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc constraints/$::level/flow.sdc
    set messages [utl::teeStringEnd]
    if {[regexp {STA-036[3-6]} $messages]} {
        error "constraints/$::level/flow.sdc names objects that do not exist"
    }
}

proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment

    # Give the global router a closed layer on top where the level asks for one.
    if {[info exists ::route_closed_top_layer]} {
        set bottom [lindex [split $::signal_layers -] 0]
        set_routing_layers -signal $bottom-$::route_closed_top_layer -clock $::clock_layers
        set_global_routing_layer_adjustment $::route_closed_top_layer 1.0
    }
}

# Return the highest layer that detailed routing may use.
proc signal_top_layer {} {
    return [lindex [split $::signal_layers -] end]
}

# Stop on unconstrained endpoints, unclocked registers and the other faults
# that check_setup finds.
proc check_constraints {name} {
    if {![check_setup -verbose > $::build/reports/${name}_check_setup.txt]} {
        error "check_setup found faults, see $::build/reports/${name}_check_setup.txt"
    }
}

# Stop on a supply pin that is on no net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
    step "every supply pin is connected"
}

# Stop on a macro that is unplaced, off the grid, outside the core or on
# another macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { error "macro $name is not fixed" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    step "[llength $boxes] macros are legal"
}

proc save_stage {name} {
    step "writing $name.odb"
    write_db $::build/$name.odb.partial
    file rename -force $::build/$name.odb.partial $::build/$name.odb
}

# Return the corners at which a side is judged: setup at the timing corner,
# hold at every corner, since the top's clock spreads most at SS.
proc side_corners {side} {
    return [expr {$side eq "max" ? [list $::timing_corner] : $::corners}]
}

# Return the worst slack of a side over its corners.
proc side_worst_slack {side} {
    set worst 1e30
    foreach corner [side_corners $side] {
        set worst [expr {min($worst, [sta::worst_slack -$side -scene $corner])}]
    }
    return $worst
}

# Return the sum of a side's negative slack over its corners.
proc side_total_slack {side} {
    set total 0.0
    foreach corner [side_corners $side] {
        set total [expr {$total + [sta::total_negative_slack -$side -scene $corner]}]
    }
    return $total
}

# Format the hold WNS at each corner.
proc format_hold_slack {} {
    set parts {}
    foreach corner $::corners {
        lappend parts [format "%.1f ps (%s)" [sta::worst_slack -min -scene $corner] $corner]
    }
    return [join $parts ", "]
}

# Write the timing summary of a stage, setup at the timing corner and hold
# at every corner.
proc report_stage_timing {name} {
    set report $::build/reports/${name}_timing.txt
    set setup_wns [sta::worst_slack -max -scene $::timing_corner]
    set setup_tns [sta::total_negative_slack -max -scene $::timing_corner]
    set summary [format "%s setup WNS %.1f ps TNS %.1f ps (%s), hold WNS %s" \
        $name $setup_wns $setup_tns $::timing_corner [format_hold_slack]]
    step $summary
    set out [open $report w]
    puts $out $summary
    puts $out [format "design area %.1f um2" [design_area]]
    close $out
    report_checks -path_delay max -scenes $::timing_corner -group_path_count 10 \
        -fields {fanout capacitance slew} -digits 1 > $report.paths
    foreach corner $::corners {
        report_checks -path_delay min -scenes $corner -group_path_count 5 \
            -digits 1 >> $report.paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

proc design_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

proc instance_of {pin_name} {
    set cut [string last / $pin_name]
    return [expr {$cut < 0 ? "" : [string range $pin_name 0 [expr {$cut - 1}]]}]
}

# List the worst setup paths by endpoint with their logic depth and the
# share of cell and wire delay, to show what dominates each.
proc report_worst_paths {name count} {
    set report $::build/reports/${name}_worst_paths.txt
    set out [open $report w]
    puts $out [format "%8s %5s %8s %8s  %-28s  %s" slack depth cell_ps wire_ps "largest stage" "startpoint -> endpoint"]
    set path_ends [find_timing_paths -path_delay max -scenes $::timing_corner \
        -group_path_count $count -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end $path_ends {
        set points [get_property $path_end points]
        set start_pin [get_full_name [get_property [lindex $points 0] pin]]
        set start_instance [instance_of $start_pin]
        set depth 0
        set cell_delay 0.0
        set wire_delay 0.0
        set largest 0.0
        set largest_stage ""
        set previous_pin $start_pin
        set previous_arrival [get_property [lindex $points 0] arrival]
        foreach point [lrange $points 1 end] {
            set pin [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            set delta [expr {$arrival - $previous_arrival}]
            set instance [instance_of $pin]
            if {$instance ne "" && $instance eq [instance_of $previous_pin]} {
                set cell_delay [expr {$cell_delay + $delta}]
                if {$instance ne $start_instance} { incr depth }
                set stage [get_property [get_cells $instance] ref_name]
            } else {
                set wire_delay [expr {$wire_delay + $delta}]
                set stage "wire to $pin"
            }
            if {$delta > $largest} {
                set largest $delta
                set largest_stage $stage
            }
            set previous_pin $pin
            set previous_arrival $arrival
        }
        set end_pin [get_full_name [get_property $path_end endpoint]]
        puts $out [format "%8.1f %5d %8.1f %8.1f  %-28s  %s -> %s" \
            [get_property $path_end slack] $depth $cell_delay $wire_delay \
            [format "%s %.0f" [string range $largest_stage 0 20] $largest] $start_pin $end_pin]
    }
    close $out
    step "worst paths in $report"
}

# Count cells by Vt flavour and by kind.
proc report_cell_mix {name} {
    array set by_vt {}
    array set by_kind {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base tag]} continue
        switch -glob $base {
            TAPCELL* { set kind tap }
            DFF* - SDF* { set kind flop }
            ICG* { set kind clock_gate }
            BUF* - INV* - HB* { set kind buffer }
            TIE* { set kind tie }
            default { set kind logic }
        }
        if {$kind eq "tap"} continue
        incr total
        incr by_vt($tag)
        incr by_kind($kind)
    }
    set out [open $::build/reports/${name}_cells.txt w]
    puts $out "cells $total"
    foreach {tag vt} {R RVT L LVT SL SLVT} {
        set count [expr {[info exists by_vt($tag)] ? $by_vt($tag) : 0}]
        puts $out [format "%-5s %6d %5.1f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
    foreach kind [lsort [array names by_kind]] {
        puts $out [format "%-10s %6d" $kind $by_kind($kind)]
    }
    close $out
    step "$total cells, mix in $::build/reports/${name}_cells.txt"
}
