# Scan chains

source flow/lib/common.tcl
source flow/lib/fences.tcl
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

# Order flops into equal bands by height, one chain a band, and walk each
# band in columns, up and down in turn. Return one list of flops a band.
proc band_order {flops chains column_width {direction east}} {
    set places {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend places [list $flop $x $y]
    }
    set places [lsort -integer -index 2 $places]
    set band_size [expr {int(ceil(double([llength $places]) / $chains))}]
    set width [expr {int($column_width * [$::block getDbUnitsPerMicron])}]
    set bands {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $places [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
        set keyed {}
        foreach place $band {
            lassign $place flop x y
            set column [expr {$x / $width}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $flop $column $height $x]
        }
        set order [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]
        set order [lsort -integer -index 1 {*}[expr {$direction eq "west" ? "-decreasing" : ""}] $order]
        lappend bands [lmap entry $order { lindex $entry 0 }]
    }
    return $bands
}

# Stitch QN to SI along the flops from the given net, and return the net
# of the last scan output.
proc stitch_flops {flops previous} {
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

# Drive a port from the given net through a new buffer, in place of the
# RTL's tie cell.
proc drive_scan_out {chain net} {
    set output_net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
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
    add_port_buffer scan_out_buffer_$chain "scan_out\[$chain\]" $net $output_net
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

# stitch the chains as the level plans them
stitch_chains $flops

# legalize the wider flops and connect their supplies
step "legalizing"
set_placement_padding -global -left $place_padding -right $place_padding
legalize_in_fences
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing 4_scan_swapped

# Return the nets of the tree that drives the SE pins of the scan flops and
# clock gates, from the given net down through its buffers.
proc enable_tree {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[enable_tree [$output getNet]]
            }
        }
    }
    return $nets
}

# Hold every signal net but the given ones, run the repair, and free them.
proc repair_only {nets args} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $net in $nets} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# repair the chain ends and every other net, then the scan enable tree, then setup
step "repairing electrical limits"
set enable_nets [enable_tree [buffered_net scan_en]]
foreach net $enable_nets {
    $net setDoNotTouch 1
}
repair_design
foreach net $enable_nets {
    $net setDoNotTouch 0
}

# Buffer the scan enable into small leaf nets. Built by the slew limit
# alone, a leaf took 80 SE pins over 58 um of M2 and M3, which reached 321
# ps at FF after detailed routing, while the global routes' parasitics
# gave it 149 ps. The error is in the wire's resistance, so no slew margin
# on those estimates mends it, and the leaves are bounded in fanout and
# length instead. The fanout limit is set last in the session, because
# repair_design would apply it to every net.
step "buffering scan_en at $scan_enable_fanout loads and $scan_enable_wire_length um a net"
set_max_fanout $scan_enable_fanout [current_design]
repair_only $enable_nets -max_wire_length $scan_enable_wire_length
set enable_nets [enable_tree [buffered_net scan_en]]
set leaves 0
set widest 0
foreach net $enable_nets {
    set loads [llength [$net getITerms]]
    incr leaves
    set widest [expr {max($widest, $loads - 1)}]
}
step "scan_en tree of $leaves nets, at most $widest loads a net"
estimate_parasitics -placement
step "repairing setup"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
legalize_in_fences
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# report
report_stage_timing 4_scan
report_worst_paths 4_scan 20
report_cell_mix 4_scan
save_stage 4_scan
