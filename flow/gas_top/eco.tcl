# gas_top ECO

# Repair slew by buffers, setup by Vt swaps and hold by delay cells, with
# the routed wires' parasitics, then route again. The clean run left 1,103
# pins over the slew limit with nothing to repair them after routing.
set eco_method repair
set eco_setup_method vt
set eco_repair_slew 1
set eco_vt_rounds 3
set eco_vt_endpoints 100

# On run 5n's finished top the flow and sign-off read the same worst setup
# at SS (-95.7 ps) and hold at SS and FF (-6.1 and -1.9 ps), so the top
# takes the tile's margins, which cover the tile's larger gap: sign-off read
# its worst setup path 2.8 ps worse than the flow, and without margins it
# missed by 4.2 ps of setup and 1.6 ps of hold. The Vt recovery keeps the
# same margins.
set eco_setup_margin 5
set eco_hold_margin 8
