# gas_tile timing views

# Give the clock alone, with no driving cell, load, derate or uncertainty,
# because the top applies its own to the tile's arcs. A driving cell here
# would count its delay into every arc of the view.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [get_clocks clk]
