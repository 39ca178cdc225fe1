# gas_tile clock tree

# The tile's tree starts at the clk pin in the middle of the north edge and
# is built of LVT buffers, the first Vt, on M5 and M6.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 40

# Balance the levels of buffers across the clock gates, so that registers
# behind a gate see about the same latency as the others.
set clock_options {-balance_levels}

# Leave room for the 4 to 6 ps that hold loses when the tile is timed flat
# in the top.
set hold_margin 10
set setup_margin 0
