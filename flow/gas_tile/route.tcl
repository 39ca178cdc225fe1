# gas_tile routing

set route_congestion_iterations 50

# Split nets of more than 40 loads on the global routes. After detailed
# routing a scan enable branch of 80 SE pins on one BUFx24 reached 321 ps
# against 320 ps at FF, past what faster Vt could mend, though its estimate
# on the global routes had been under 288 ps.
set repair_max_fanout 40
