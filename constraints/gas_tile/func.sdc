# gas_tile functional mode

set ::tile_period 941
source constraints/gas_tile/clock.sdc

# Hold scan_en low in functional operation, so that every scan flop takes
# its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/gas_tile/interface.sdc
