# Layout picture

set level $::env(LEVEL)
set stage $::env(FLOW_PICTURE_STAGE)
set picture $::env(FLOW_BUILD)/reports/${stage}_full.png
read_db $::env(FLOW_BUILD)/$stage.odb
source flow/$level/setup.tcl

# colour the registers of each unit
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set group 0
    foreach patterns $picture_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                gui::highlight_inst $name $group
                break
            }
        }
        incr group
    }
}

# Draw the cells without rails and straps, which would cover them. The
# routed picture keeps the signal wires of M2 to M4 and hides the grid.
set hidden {Layers/M1 Layers/M5 Layers/M6}
if {$stage eq "4_place"} {
    lappend hidden Layers/M2
} else {
    lappend hidden Nets/Power Nets/Ground
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area [ord::get_die_area] -width 1200 {*}$options $picture
puts "picture: $picture"
exit
