# gas_tile scan chains

# Eight chains, each a band of about 610 flops walked in columns 4 um wide.
set scan_chains 8
set scan_column_width 4.0
set scan_port_buffer BUFx2_ASAP7_75t_L
