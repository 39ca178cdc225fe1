# Placement

source flow/lib/common.tcl
open_stage 3_pdn
check_constraints 4_place

# Drop the synthesis buffers and buffer every port, so that repair sizes
# nets from placed loads and each port has its own driver.
step "buffering ports"
remove_buffers
buffer_ports -inputs -outputs

# A port buffer next to a fenced register, such as the top's pass-through,
# sits in that fence, where the legalizer cannot place a cell outside the
# fence's group. Add each port buffer to the group of the register that it
# drives or is driven by.
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr joined
            }
        }
    }
}
step "added $joined port buffers to the fences of their registers"

# the level's own steps ahead of placement
if {[file exists flow/$level/place.tcl]} {
    source flow/$level/place.tcl
    before_global_placement
}

# Place globally on timing. The top leaves out the routability mode, since
# over its tiles only M7 is free and over the SRAMs only M5 to M7: the
# placer's congestion estimate never met its target there, and it inflated
# and spread the channel logic instead.
step "global placement at density $place_density"
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement
report_stage_timing 4_global_place

# repair slew, capacitance and fanout
step "repairing electrical limits"
repair_design
estimate_parasitics -placement

# repair setup on the placed netlist
if {$place_repair_setup} {
    step "repairing setup"
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
}

# the level's own steps ahead of legalization
if {[info procs before_legalization] ne ""} {
    before_legalization
}

# The legalizer places no cell outside a fence's group inside the fence, so
# let every cell that placement and repair left in a fence join its group.
source flow/lib/fences.tcl
step "added [join_fences] placed cells to the fences that hold them"

# legalize
step "detailed placement"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# connect the supplies of the new buffers
global_connect
check_supplies

# report
report_stage_timing 4_place
report_worst_paths 4_place 20
report_cell_mix 4_place
save_stage 4_place
