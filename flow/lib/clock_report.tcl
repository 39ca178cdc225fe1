# Clock arrival report

# Return the registers that a port reaches through buffers and inverters,
# by their names without escapes. scan_en is left out, because sign-off's
# modes hold it and time no path from it.
proc port_registers {} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {[$term getName] in {clk scan_en} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set nets [list $net]
        set seen {}
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDF|DFF)} $master]} {
                        dict set found [string map {\\ {}} [$inst getName]] 1
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach other [$inst getITerms] {
                            if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $found
}

# Write the spread of clock arrivals at the timing corner for all
# registers, for those on port paths and for the clock gates, and the port
# registers' worst distance from the mean, which sign-off bounds.
proc report_clock_arrivals {name} {
    set corner $::timing_corner
    set port_names [port_registers]
    set registers {}
    set ports {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend registers $time
        if {[dict exists $port_names [string map {\\ {}} [get_full_name [$pin instance]]]]} {
            lappend ports $time
        }
    }
    set gates {}
    foreach inst [get_cells -quiet -filter "ref_name =~ ICG*"] {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins [get_full_name $inst]/CLK] vertices] 0] rise]
        if {[dict exists $arrival clk $corner]} {
            lappend gates [expr {[dict get $arrival clk $corner] * 1e12}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set out [open $::build/reports/${name}_clock_arrivals.txt w]
    puts $out [format "%-15s %6s %7s %7s %7s" group count min mean max]
    foreach {group times} [list registers $registers port_registers $ports clock_gates $gates] {
        if {![llength $times]} continue
        puts $out [format "%-15s %6d %7.1f %7.1f %7.1f" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    set worst 0.0
    foreach time $ports { set worst [expr {max($worst, abs($time - $mean))}] }
    set summary [format "%s clock at %s: registers %.1f to %.1f ps, mean %.1f ps, port registers within %.1f ps of the mean" \
        $name $corner [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean $worst]
    puts $out $summary
    close $out
    step $summary
}
