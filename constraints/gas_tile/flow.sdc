# gas_tile flow constraints

# Leave scan_en free, so that placement and repair time and fix the
# functional and the shift paths together.
set ::tile_period 941
source constraints/gas_tile/clock.sdc
source constraints/gas_tile/interface.sdc

# Time scan_en over ten cycles of clk. It changes only between shift and
# capture, which both run at the 10 ns shift period, and the clock gates'
# early clock would otherwise hold its 5,000-pin tree to one 941 ps cycle.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
