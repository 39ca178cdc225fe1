# gas_top clock and reset crossings

# Every crossing between clk and ring_clk is bounded to one core period and
# has no hold check, since the two clocks have no fixed phase. A bound of one
# period of the faster clock makes each toggle land within a cycle of its
# launch, ahead of the 2 to 3 synchronizer cycles that qualify the held words.
set crossing_bound $::core_period

# request and done-acknowledge toggles, ring to core
set ring_to_core_stages [get_pins {u_ring_crossing.u_request_sync.stages[0]*/D u_ring_crossing.u_done_ack_sync.stages[0]*/D}]
# Toggle into a three-stage synchronizer: bounded, no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core_stages $crossing_bound
# Toggle into a three-stage synchronizer: bounded, no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core_stages

# receipt and completion toggles and the core-ready level, core to ring
set core_to_ring_stages [get_pins {u_ring_node.u_receipt_sync.stages[0]*/D u_ring_node.u_completion_sync.stages[0]*/D u_ring_node.u_ready_sync.stages[0]*/D}]
# Toggles and a level into ring-clock synchronizers: bounded, no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $core_to_ring_stages $crossing_bound
# Toggles and a level into ring-clock synchronizers: bounded, no hold check.
set_false_path -hold -from [get_clocks clk] -to $core_to_ring_stages

# command words held by the ring node
set command_words [get_cells {command_unload* command_damping* command_teleport* command_count*}]
# The core copies these words only after the request toggle has passed its
# synchronizer, and the ring holds them until the receipt returns.
set_max_delay -ignore_clock_latency -from $command_words -to [get_clocks clk] $crossing_bound
# Held command words: stable around the core's capture, so no hold check.
set_false_path -hold -from $command_words -to [get_clocks clk]

# report words held by the core
set report_words [get_cells {residual* conflicts* cycles* current_set* report_unload*}]
# The ring takes these words only after the completion toggle has passed its
# synchronizer, and the core holds them until the done acknowledge returns.
set_max_delay -ignore_clock_latency -from $report_words -to [get_clocks ring_clk] $crossing_bound
# Held report words: stable around the ring's capture, so no hold check.
set_false_path -hold -from $report_words -to [get_clocks ring_clk]

# Each reset pin is asynchronous to both clocks and reaches only the first
# stages of the reset synchronizers in both domains. Each pin's arrival is
# given on the clock of its own domain, so that the bound below has a start.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_stages [get_pins {u_core_reset_sync.first_stage*/D u_core_reset_ring_sync.first_stage*/D u_ring_reset_sync.first_stage*/D u_ring_reset_core_sync.first_stage*/D}]
# Asynchronous reset pins into two-stage synchronizers: bounded, no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_stages $crossing_bound
# Asynchronous reset pins into two-stage synchronizers: bounded, no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to $reset_stages
