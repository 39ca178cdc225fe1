# gas_top clocks

# core clock
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Paths into the tiles
# The tile's timing views carry no OCV inside the tile: their setup and
# hold arcs fold its clock insertion and input paths into one number that
# the derates below do not reach. Each tile's clock pin therefore takes 5%
# of the largest sum of the two over the tile's inputs on top of the
# clock's uncertainty, which it replaces on the paths into the tile. In run
# F's tile the sums are 428.6 ps at SS for setup and 417.3 ps at SS and
# 238.4 ps at FF for hold, and make tile-ocv checks the margins against the
# tile at each corner. The tiles' outputs keep the clock's uncertainty.
set ::tile_setup_ocv 22
set ::tile_hold_ocv 21
# Name the tiles' pins apart from the flow's own lists, since the flow
# sources this file again between its steps.
set tile_ocv_cells [get_cells -quiet -filter "ref_name == gas_tile" *]
set tile_ocv_pins {}
if {[llength $tile_ocv_cells]} {
    set tile_ocv_pins [get_pins -quiet -of_objects $tile_ocv_cells -filter "lib_pin_name == clk"]
}
if {[llength $tile_ocv_pins]} {
    set_clock_uncertainty -setup [expr {28 + $::tile_setup_ocv}] $tile_ocv_pins
    set_clock_uncertainty -hold [expr {8 + $::tile_hold_ocv}] $tile_ocv_pins
}

# register ring clock
create_clock -name ring_clk -period $::ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
