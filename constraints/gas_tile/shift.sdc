# gas_tile scan shift mode

# Shift runs at 100 MHz.
set ::tile_period 10000
source constraints/gas_tile/clock.sdc

# Hold scan_en high in shift, so that every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/gas_tile/interface.sdc
