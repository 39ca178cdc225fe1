# gas_top scan chains

# Chain k runs from scan_in[k] through chain k of tiles 0 to 7, which the
# RTL links, and then through the top's own segment k to scan_out[k], so
# that no tile input is rewired. The ring-clock flops end chain 7, behind a
# lockup latch on the core clock.
set scan_chains 8
set scan_column_width 4.0
set scan_port_buffer BUFx2_ASAP7_75t_L

# scan_en leaves, each within about 40 um of M2 and M3
set scan_enable_fanout 24
set scan_enable_wire_length 40
set scan_lockup_latch DLLx1_ASAP7_75t_L

# Return the clock port that reaches a flop's clock pin through buffers
# and clock gates.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            error "scan: no driver on the clock of [$flop getName]"
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

# Move the last plain register of a segment to its end. A synchronizer
# stage must feed only its next stage, and the end of a segment drives the
# lockup latch or a port buffer, which scan_en does not block. The database
# escapes the brackets in instance names.
proc end_on_plain_register {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {![regexp {\.(stages\\?\[[0-9]+\\?\]|first_stage)} [$flop getName]]} {
            return [concat [lreplace $flops $index $index] [list $flop]]
        }
    }
    error "scan: a segment holds only synchronizer stages"
}

# The segments walk the band from east to west, since each starts at the
# scan output of tile 7 at the east end of the south row. The ring-clock
# flops then walk back east from the lockup latch.
proc stitch_chains {flops} {
    set core {}
    set ring {}
    foreach flop $flops {
        switch [clock_port $flop] {
            clk { lappend core $flop }
            ring_clk { lappend ring $flop }
            default { error "scan: [$flop getName] has an unknown clock" }
        }
    }
    step "[llength $core] core-clock and [llength $ring] ring-clock flops"
    set ring_order {}
    if {[llength $ring]} {
        set ring_order [end_on_plain_register [lindex [band_order $ring 1 $::scan_column_width east] 0]]
    }

    foreach inst [$::block getInsts] {
        if {[regexp {^tile_slot\\?\[7\\?\]\.u_tile$} [$inst getName]]} { set last_tile $inst }
    }

    set chain 0
    foreach band [band_order $core $::scan_chains $::scan_column_width west] {
        set band [end_on_plain_register $band]

        # Take the tiles' end of the chain off its port.
        set tile_pin [$last_tile findITerm "scan_out\[$chain\]"]
        set tile_net [$tile_pin getNet]
        $tile_pin disconnect
        set previous [odb::dbNet_create $::block scan_chain_${chain}_tiles]
        $tile_pin connect $previous

        set previous [stitch_flops $band $previous]

        # lockup latch and ring-clock flops after chain 7
        if {$chain == 7 && [llength $ring_order]} {
            set last [lindex $band end]
            set latch [odb::dbInst_create $::block [$::db findMaster $::scan_lockup_latch] scan_lockup_7]
            $latch setLocation {*}[$last getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $::block scan_lockup_7_out]
            [$latch findITerm Q] connect $previous
            set previous [stitch_flops $ring_order $previous]
        }

        # Drive the port from the segment's end, through the port's own
        # buffer if placement gave it one.
        if {[llength [$tile_net getBTerms]]} {
            add_port_buffer scan_out_buffer_$chain "scan_out\[$chain\]" $previous $tile_net
        } else {
            foreach iterm [$tile_net getITerms] {
                $iterm disconnect
                $iterm connect $previous
            }
            odb::dbNet_destroy $tile_net
        }
        step "chain $chain: the tiles, then [llength $band] top flops[expr {$chain == 7 ? " and [llength $ring_order] ring-clock flops" : ""}]"
        incr chain
    }
}
