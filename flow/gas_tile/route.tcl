# gas_tile routing

set route_congestion_iterations 50
