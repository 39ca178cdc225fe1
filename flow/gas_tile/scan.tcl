# gas_tile scan chains

# Eight chains, each a band of about 610 flops walked in columns 4 um wide.
set scan_chains 8
set scan_column_width 4.0
set scan_port_buffer BUFx2_ASAP7_75t_L

# scan_en leaves, each within about 40 um of M2 and M3
set scan_enable_fanout 24
set scan_enable_wire_length 40

# Chain k is band k from the south, walked west to east, so that it runs
# from scan_in at the west end of the north edge towards scan_out at the
# east end.
proc stitch_chains {flops} {
    set chain 0
    foreach band [band_order $flops $::scan_chains $::scan_column_width] {
        set input_net [odb::dbNet_create $::block scan_chain_${chain}_in]
        add_port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" \
            [[$::block findBTerm "scan_in\[$chain\]"] getNet] $input_net
        drive_scan_out $chain [stitch_flops $band $input_net]
        step "chain $chain: [llength $band] flops"
        incr chain
    }
}
