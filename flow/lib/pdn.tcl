# Power grid

source flow/lib/common.tcl
open_stage 2_floorplan 0

# build the level's grid
source flow/$level/pdn.tcl
pdngen

# check every supply pin and net
check_supplies
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        step "checking supply [$net getName]"
        check_power_grid -net [$net getName]
    }
}

save_stage 3_pdn
