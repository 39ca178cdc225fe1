# Drivers of pins over their slew limit

# Return the instances that drive a pin over its maximum slew at any
# corner, from the violators that report_check_types lists.
proc slew_violation_drivers {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set drivers {}
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        incr listed
        if {[string first / $pin_name] < 0} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {$pin eq ""} {
            error "slew: the violator $pin_name is not a pin of the design"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    if {!$listed && [regexp {VIOLATED} $text]} {
        error "slew: no violator could be read from the report"
    }
    return [dict keys $drivers]
}
