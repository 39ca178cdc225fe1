# Timing and layout views of one corner

set level $::env(LEVEL)
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_VIEW_CORNER)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(FLOW_THREADS)
set views $build/views
file mkdir $views

# Load this corner alone, because with several corners in the session every
# view takes the slow clock-to-output.
puts "views: $level at the $corner corner"
foreach file [kit_liberty $corner $vt_list] {
    read_liberty $file
}
read_db $build/6_final.odb
read_sdc constraints/$level/views.sdc
read_spef $build/6_final.spef

# timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# layout view, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: $views/$design.lef"
}
exit
