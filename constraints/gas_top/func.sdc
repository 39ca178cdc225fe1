# gas_top functional mode

set ::core_period 941
set ::ring_period 10000
set ::stream_delay 376
set ::forward_delay 470
set ::ring_delay 4500
set ::scan_delay 4500
set ::scan_cycles 10
source constraints/gas_top/clocks.sdc

# Hold scan_en low in functional operation, so that every scan flop takes
# its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/gas_top/interface.sdc
source constraints/gas_top/crossings.sdc
