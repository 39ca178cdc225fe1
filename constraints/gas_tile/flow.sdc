# gas_tile flow constraints

# Leave scan_en free, so that placement and repair time and fix the
# functional and the shift paths together.
set ::tile_period 941
source constraints/gas_tile/clock.sdc
source constraints/gas_tile/interface.sdc
