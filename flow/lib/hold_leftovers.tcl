# Hold endpoints left by repair_timing

# Give each endpoint that repair_timing left under the hold margin at any
# corner one delay cell in front of it, sized up while setup keeps its own
# margin. The
# resizer leaves some port paths untouched (RSZ-0064), though the setup side
# of these paths has room for a small delay cell.
proc repair_hold_leftovers {hold_margin setup_margin cells} {
    set paths [find_timing_paths -path_delay min -scenes $::corners \
        -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]

    # Take names and slacks first, since edits invalidate the paths found.
    set endpoints {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < $hold_margin} {
            lappend endpoints [list [get_full_name [get_property $path endpoint]] $slack]
        }
    }

    set inserted 0
    set skipped 0
    set kept 0
    foreach endpoint $endpoints {
        set pin_name [lindex $endpoint 0]
        set pin [get_pins $pin_name]
        set hold_slack [endpoint_hold_slack $pin_name]
        if {$hold_slack >= $hold_margin} {
            continue
        }
        set setup_slack [endpoint_setup_slack $pin]
        if {$setup_slack < $setup_margin + 3.0 * ($hold_margin - $hold_slack)} {
            incr skipped
            continue
        }

        # A net that the level keeps from repair, such as the top's port
        # nets, gets no cell.
        set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set db_pin [sta::sta_to_db_pin $pin]
        if {[$db_pin getNet] ne "NULL" && [[$db_pin getNet] isDoNotTouch]} {
            incr kept
            continue
        }

        # Insert the smallest cell next to the register, then size it up.
        set box [$instance getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set name hold_leftover_$inserted
        insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin_name] \
            -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

        # Take the new cell's name from the driver of the register's pin,
        # since the tool may add a suffix to the name given.
        set name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]]]
        incr inserted
        set chosen [lindex $cells 0]
        foreach cell [lrange $cells 1 end] {
            if {[endpoint_hold_slack $pin_name] >= $hold_margin} {
                break
            }
            replace_cell [get_cells $name] $cell
            if {[endpoint_setup_slack [get_pins $pin_name]] < $setup_margin} {
                replace_cell [get_cells $name] $chosen
                break
            }
            set chosen $cell
        }
    }
    puts [format "hold leftovers: %d delay cells inserted, %d endpoints without setup room, %d on nets kept from repair" $inserted $skipped $kept]
}

proc endpoint_setup_slack {pin} {
    set path [find_timing_paths -path_delay max -scenes $::timing_corner -to $pin]
    if {$path eq ""} {
        return 1e6
    }
    return [get_property $path slack]
}

proc endpoint_hold_slack {pin_name} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -scenes $::corners -to [get_pins $pin_name]] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Hold cells that hold repair left on failing setup paths
#
# repair_timing -hold inserts one kind of delay cell, the one with the most
# delay for its area (HB4), so an endpoint that needs a little more than one
# cell's delay at the fast corner gets two, and the slow corner pays about
# 2.6 times that delay. On run 5j's tree stage the top's forward_in paths
# kept two HB4 cells each, with 70.3 ps of hold slack at the fast corner and
# -58.6 ps of setup slack at the slow one (runs/top_eighth_pass.rst). Each
# hold cell whose output has less setup slack than the margin is made
# smaller, one size at a time, while every path through it keeps the hold
# margin. The cells are listed least delay first; slacks are in ps.
proc trim_hold_cells {hold_margin setup_margin cells} {
    set tried 0
    set trimmed 0
    set steps 0
    foreach cell [get_cells -quiet hold*] {
        set master [get_property $cell ref_name]
        set index [lsearch -exact $cells $master]
        if {$index <= 0} continue
        set out [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $out slack_max] >= $setup_margin} continue
        incr tried
        set chosen $master
        for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
            replace_cell $cell [lindex $cells $i]
            if {[get_property $out slack_min] < $hold_margin} {
                replace_cell $cell $chosen
                break
            }
            set chosen [lindex $cells $i]
            incr steps
        }
        if {$chosen ne $master} { incr trimmed }
    }
    step "trimmed $trimmed of $tried hold cells on paths under the setup margin, by $steps sizes in all"
}
