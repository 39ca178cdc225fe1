# gas_tile routing

set route_congestion_iterations 50

# Repair slew on the global routes to 10% inside the limit. Detailed routing
# lengthened a scan enable branch of 80 SE pins, which then reached 321 ps
# against 320 ps at FF, past what a faster Vt of its BUFx24 could mend.
set repair_slew_margin 10
