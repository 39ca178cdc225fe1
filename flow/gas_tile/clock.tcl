# gas_tile clock tree

# The tile's tree starts at the clk pin in the middle of the north edge and
# is built of LVT buffers, the first Vt.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# clock wires estimated on M5, the middle clock layer
set clock_wire_layer M5

source flow/lib/clock_leaves.tcl

# Leave sink clustering to the tree builder. Clusters of 20 within 40 um
# spread the registers over 70 ps, and the builder's own sizes put the port
# registers within 26 ps of the mean arrival.
set clock_options {-sink_clustering_enable}

# Leave room for the 4 to 6 ps that hold loses when the tile is timed flat
# in the top, and for what routing costs setup. A hold margin of 10 ps
# left the return_valid inputs 21 ps short of setup, because a delay cell
# that adds 47 ps at FF adds about 140 ps at SS.
set hold_margin 5
set setup_margin 10

# Free the RVT delay cells for hold repair, which the kit's dont-use list
# bars with every *xp* cell. The ports' minimum delay of 0 from the mean
# arrival and the scan chains need about 3,000 endpoints repaired, which
# plain buffers cannot do within 20% of the cells.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# On the global routes repair_timing left the control_damping and
# control_teleport registers up to 12 ps short of the hold margin without
# touching them, though their setup has 80 ps to spare. The step also lifts
# every endpoint whose setup allows it to a margin of 10 ps, since routing
# and extraction took 2 to 3 ps of hold and sign-off kept only +3.6 ps at
# FF with 5 ps here.
set hold_leftover_repair 1
set hold_leftover_margin 10

# Give each leaf of port registers that arrives more than 25 ps before the
# mean one more clock buffer. At return depth 9, on the frozen outline, the
# tree put the port registers within 45.3 ps of the mean, and after routing
# eleven were 47.7 ps early, past sign-off's 47.05 ps.
set clock_port_early_ps 25
proc after_clock_tree {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
    delay_early_port_leaves
}

