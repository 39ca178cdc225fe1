# gas_tile interfaces

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Count port delays from the mean clock arrival at the tile's registers, so
# that the top can balance the tile's clock pin by its insertion delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered at its pin. The top's wires take 70% of the
# period and the tile keeps 30%.
set outside_max [expr {0.7 * $::tile_period}]

# feeder entries and credits
set_input_delay {*}$outside -max $outside_max [get_ports {feed_data* feed_valid*}]
set_input_delay {*}$outside -min 0 [get_ports {feed_data* feed_valid*}]
set_output_delay {*}$outside -max $outside_max [get_ports feed_credit]
set_output_delay {*}$outside -min 0 [get_ports feed_credit]

# gather requests
set_output_delay {*}$outside -max $outside_max [get_ports request_*]
set_output_delay {*}$outside -min 0 [get_ports request_*]

# gather returns
set_input_delay {*}$outside -max $outside_max [get_ports return_*]
set_input_delay {*}$outside -min 0 [get_ports return_*]

# home bank writes
set_output_delay {*}$outside -max $outside_max [get_ports write_*]
set_output_delay {*}$outside -min 0 [get_ports write_*]

# control and status
set_input_delay {*}$outside -max $outside_max [get_ports control_*]
set_input_delay {*}$outside -min 0 [get_ports control_*]
set_output_delay {*}$outside -max $outside_max [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# synchronized core reset
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $outside_max [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
