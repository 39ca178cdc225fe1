# Placed layout picture

set level $::env(LEVEL)
set picture $::env(FLOW_BUILD)/reports/4_place_full.png
read_db $::env(FLOW_BUILD)/4_place.odb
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

# Draw the cells without rails and straps, which would cover them.
save_image -area [ord::get_die_area] -width 1200 \
    -display_option {{Layers/M1} false} -display_option {{Layers/M2} false} \
    -display_option {{Layers/M5} false} -display_option {{Layers/M6} false} $picture
puts "picture: $picture"
exit
