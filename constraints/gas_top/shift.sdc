# gas_top scan shift mode

# Shift runs both clocks at 100 MHz, and every port has 45% of the period
# outside.
set ::core_period 10000
set ::ring_period 10000
set ::stream_delay 4500
set ::forward_delay 4500
set ::ring_delay 4500
set ::scan_delay 4500
set ::scan_cycles 1
source constraints/gas_top/clocks.sdc

# Hold scan_en high in shift, so that every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/gas_top/interface.sdc
source constraints/gas_top/crossings.sdc
