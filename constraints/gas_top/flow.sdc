# gas_top flow constraints

# Leave scan_en free, so that placement and repair time and fix the
# functional and the shift paths together.
set ::core_period 941
set ::ring_period 10000
set ::stream_delay 376
set ::forward_delay 470
set ::ring_delay 4500
set ::scan_delay 4500
set ::scan_cycles 10
source constraints/gas_top/clocks.sdc
source constraints/gas_top/interface.sdc
source constraints/gas_top/crossings.sdc

# scan_en is given on clk only. Its few ring-clock loads switch with the
# ring clock stopped or in shift, where sign-off times them on its own.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
