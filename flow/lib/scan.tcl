# Scan chains

source flow/lib/common.tcl
open_stage 4_place
source flow/$level/scan.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Return the net that a port reaches through its input buffer, if it has one.
proc buffered_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# Add a port buffer at the pin between the nets given, and return it. The
# scan ports had no loads at placement, so buffer_ports left them bare.
proc add_port_buffer {name port input_net output_net} {
    set master [$::db findMaster $::scan_port_buffer]
    set inst [odb::dbInst_create $::block $master $name]
    set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    $inst setLocation $x [expr {[$core yMax] - [$master getHeight]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $inst
}

# swap every flop for its scan twin
step "swapping flops for scan flops"
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    lappend flops $scan_inst
}
step "[llength $flops] flops swapped"

# enable every scan flop from the buffered scan_en
set enable [buffered_net scan_en]
foreach flop $flops {
    [$flop findITerm SE] connect $enable
}

# Cut the flops into equal bands by height, one chain a band, and walk
# each band west to east in columns, up and down in turn, so that a chain
# runs from scan_in at the west end of the north edge towards scan_out at
# the east end.
set places {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend places [list $flop $x $y]
}
set places [lsort -integer -index 2 $places]
set band_size [expr {int(ceil(double([llength $places]) / $scan_chains))}]
set column_width [expr {int($scan_column_width * [$block getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $places [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set keyed {}
    foreach place $band {
        lassign $place flop x y
        set column [expr {$x / $column_width}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $flop $column $height $x]
    }
    set order [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]
    set order [lsort -integer -index 1 $order]

    # stitch QN to SI along the band
    set input_net [odb::dbNet_create $block scan_chain_${chain}_in]
    add_port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" \
        [[$block findBTerm "scan_in\[$chain\]"] getNet] $input_net
    set previous $input_net
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
    }

    # drive scan_out from the last flop in place of the RTL's tie cell
    set output_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    add_port_buffer scan_out_buffer_$chain "scan_out\[$chain\]" $previous $output_net
    step "chain $chain: [llength $order] flops"
}

# legalize the wider flops and connect their supplies
step "legalizing"
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing 4_scan_swapped

# repair the scan enable fanout and the chain ends, then setup
step "repairing electrical limits"
repair_design
estimate_parasitics -placement
step "repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# report
report_stage_timing 4_scan
report_worst_paths 4_scan 20
report_cell_mix 4_scan
save_stage 4_scan
