# gas_top ECO

# Repair slew by buffers, setup by Vt swaps and hold by delay cells, with
# the routed wires' parasitics, and route only the nets that changed. The
# clean run left 1,103 pins over the slew limit with nothing to repair them
# after routing.
set eco_method repair
set eco_setup_method vt
set eco_repair_slew 1
set eco_vt_rounds 3
set eco_vt_endpoints 100

# The top has no measured gap yet between the flow's timing and sign-off's,
# so it takes the tile's margins, which cover the tile's (sign-off read its
# worst setup path 2.8 ps worse, and missed by 4.2 ps of setup and 1.6 ps of
# hold without them). The Vt recovery keeps the same margins.
set eco_setup_margin 5
set eco_hold_margin 8
