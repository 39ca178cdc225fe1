# gas_top ECO settings

# Repair what detailed routing left with the routed wires' parasitics:
# slew by buffers, setup by Vt swaps, hold by delay cells, and route only
# the nets that changed. The top's global routes are repaired to the tree's
# margins first, so the ECO is left with the few ps that detailed routing
# moves, and the clean run had left 1,103 pins over the slew limit with
# nothing to repair them after routing.
set eco_method repair
set eco_setup_method vt
set eco_repair_slew 1
set eco_setup_margin 0
set eco_hold_margin 2
set eco_vt_rounds 3
set eco_vt_endpoints 100
