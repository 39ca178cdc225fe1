# gas_top scan chains

# Chain k runs from scan_in[k] through the top's own segment k and then
# through chain k of tiles 0 to 7, which the RTL already links. The
# ring-clock flops head chain 7, behind a lockup latch.
set scan_chains 8
set scan_column_width 4.0
set scan_port_buffer BUFx2_ASAP7_75t_L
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

# The segments walk the band from east to west, since each ends at the scan
# input of tile 0 at the west end of the north row.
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

    # A synchronizer's first stage never takes the last place of the ring
    # segment, so that the lockup latch sits after a plain register. The
    # database escapes the brackets in instance names.
    set first_stages {}
    set others {}
    foreach flop [lindex [band_order $ring 1 $::scan_column_width west] 0] {
        if {[regexp {\.stages\\?\[[0-9]+\\?\]} [$flop getName]]} {
            lappend first_stages $flop
        } else {
            lappend others $flop
        }
    }
    set ring_order [concat $first_stages $others]

    foreach inst [$::block getInsts] {
        if {[regexp {^tile_slot\\?\[0\\?\]\.u_tile$} [$inst getName]]} { set first_tile $inst }
    }

    set chain 0
    foreach band [band_order $core $::scan_chains $::scan_column_width west] {
        set port_net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set tile_pin [$first_tile findITerm "scan_in\[$chain\]"]
        set tile_net [$tile_pin getNet]
        $tile_pin disconnect

        # Keep the port's own buffer, if placement gave it one.
        set input_net [odb::dbNet_create $::block scan_chain_${chain}_in]
        if {$tile_net eq $port_net} {
            add_port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" $port_net $input_net
        } else {
            foreach iterm [$tile_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbNet_destroy $tile_net
        }
        set previous $input_net

        # ring flops and the lockup latch ahead of chain 7
        if {$chain == 7 && [llength $ring_order]} {
            set previous [stitch_flops $ring_order $previous]
            set latch [odb::dbInst_create $::block [$::db findMaster $::scan_lockup_latch] scan_lockup_7]
            set last [lindex $ring_order end]
            $latch setLocation {*}[$last getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $::block scan_lockup_7_out]
            [$latch findITerm Q] connect $previous
        }

        set previous [stitch_flops $band $previous]
        $tile_pin connect $previous
        step "chain $chain: [llength $band] top flops[expr {$chain == 7 ? " after [llength $ring_order] ring-clock flops" : ""}], then the tiles"
        incr chain
    }
}
