# Tile OCV margin at the top

# The tile's timing views carry no OCV inside the tile, so the top's
# constraints give each tile's clock pin a margin for it. This script
# measures, at one corner, the largest sum of clock insertion and input
# path over the registers that the tile's inputs reach, takes the OCV share
# of it, and fails where the top's margin is smaller.
source flow/lib/common.tcl
set database $::env(TILE_OCV_ODB)
set spef $::env(TILE_OCV_SPEF)
set corner $::env(TILE_OCV_CORNER)
set top_sdc $::env(TILE_OCV_SDC)
set derate $::env(TILE_OCV_DERATE)
set figures_folder $::env(REPORT_FIGURES)
file mkdir $figures_folder
set csv_file $figures_folder/tile_ocv_$corner.csv
file delete $csv_file

# Read the margins that the top's constraints give the tile's clock pins.
foreach file [list $database $spef $top_sdc] {
    if {![file exists $file]} {
        puts "tile_ocv: FAIL $file is missing"
        exit 1
    }
}
set handle [open $top_sdc]
set text [read $handle]
close $handle
foreach side {setup hold} {
    if {![regexp -line "^set ::tile_${side}_ocv (\[0-9.\]+)\$" $text -> margin($side)]} {
        puts "tile_ocv: FAIL $top_sdc sets no ::tile_${side}_ocv"
        exit 1
    }
}

# Time the tile alone at this corner, with the clock of its views and every
# input given at the clock edge. The top holds scan_en by case analysis in
# both modes, so its paths to the scan flops are never timed there, and
# the tile is timed with scan_en low, as in func.
set corners [list $corner]
step "reading $database at $corner"
read_timing_views
read_db $database
read_sdc constraints/gas_tile/views.sdc
read_spef $spef
set_case_analysis 0 [get_ports scan_en]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} { lappend inputs $port }
}
set_input_delay 0 -clock clk $inputs

# Stop on a tile without a clock tree, where the insertion would read 0.
set insertion 0.0
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1] {
    set insertion [expr {[$path_end target_clk_delay] * 1e12}]
}
if {$insertion <= 0.0} {
    puts "tile_ocv: FAIL no clock insertion at the registers behind the inputs"
    exit 1
}

# Take the worst path into every register that an input reaches, the
# longest for setup and the shortest for hold, and the largest sum of its
# data path and its clock insertion.
set failed 0
set out [open $csv_file w]
puts $out "corner,side,endpoints,largest_sum_ps,insertion_ps,needed_ps,margin_ps,result"
foreach {side delay} {setup max hold min} {
    if {$side eq "setup" && $corner ne $timing_corner} continue
    set largest 0.0
    set endpoint ""
    set count 0
    foreach path_end [find_timing_paths -from $inputs -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        incr count
        set arrival [expr {([$path_end data_arrival_time] + [$path_end target_clk_delay]) * 1e12}]
        if {$arrival > $largest} {
            set largest $arrival
            set endpoint [get_full_name [$path_end pin]]
            set clock_insertion [expr {[$path_end target_clk_delay] * 1e12}]
        }
    }
    if {!$count} {
        puts "tile_ocv: FAIL no $side path from the inputs"
        exit 1
    }
    set needed [expr {$derate * $largest}]
    set result [expr {$needed <= $margin($side) ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { set failed 1 }
    puts [format "tile_ocv: %s %-5s at %-4s %5d endpoints, largest sum %.1f ps at %s (insertion %.1f ps), needs %.1f ps, top gives %.1f ps" \
        $result $side $corner $count $largest $endpoint $clock_insertion $needed $margin($side)]
    puts $out [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%s" $corner $side $count $largest $clock_insertion $needed $margin($side) $result]
}
close $out
exit $failed
