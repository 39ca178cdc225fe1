# gas_top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows and reach M5 straps at the tile's
# pitch. The M8 and M9 mesh spans the die, beyond the core and over the
# tile rows, and carries the block's pins.
# M7 carries no supply, so that it stays free for the north and south ports
# that cross the tile rows.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand every 2.7 um, as over the SRAMs. At 5.4 um the clean
# run dropped 2.42% against the top's 1.5%, most of it in the rails, the
# straps and the single-cut stacks from M5 to M8, which this halves.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $grid_strap_pitch \
    -offset $grid_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $grid_strap_width -spacing $grid_strap_spacing -pitch $grid_strap_pitch \
    -offset $grid_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the cuts of the stacks and of V8 to the deck's rules, which
# pdngen's default arrays break above M6. A stack under a 1.6 um strap left
# M6 and M7 pads as wide as the strap, past their 0.64 um maximum width
# (M6.W.2 and M7.W.2 in the clean run), so each stack takes at most six rows
# of cuts, or three columns at V8's pitch down to the tiles.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins, stacked up to M8
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# Tiles: stacked vias from the M9 straps down to the tiles' M6 pins, which
# run parallel to M8. The stack takes V8's wider cut pitch at every level,
# since at 0.078 um its V8 cuts broke the deck's V8 spacing.
define_pdn_grid -name tile -macro -cells gas_tile -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 3
