# gas_tile settings

set design gas_tile

# Libraries. LVT comes first, so flops, clock buffers, ties and taps are LVT.
set vt_list {LVT RVT SLVT}
set corners {slow fast}
set timing_corner slow

# synthesis
set synth_blackboxes {}
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
# Leave adders to the generic map with Kogge-Stone carry logic, because the
# kit's FAx1 and HAxp5 chains are slow at this period.
set synth_adder_map {}
set synth_carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_booth 1
set synth_period_ps 941
set synth_cell_estimate 24000

# Floorplan. A tile twice as wide as high keeps the top at 2:1 near the
# present area, with four tiles and their channels across and two tiles and
# the 150 um band up. The margin of four rows leaves room at the pin edge.
set floorplan_utilization 0.58
set floorplan_aspect 2.0
set floorplan_margin 1.08

# The outline was fixed at RTL freeze from the 58% starting utilization of
# the synthesized tile, and the top is built around it, so the die is given
# rather than sized again from a later netlist. Sized again, a return
# buffer of 9 entries made it 125.28 x 62.64 um.
set floorplan_die {123.12 61.56}

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# Placement. The target density stays near the utilization that scan and
# repair reach, so that the cells spread over the whole tile. At 0.68 they
# crowded towards the pin edge, and detailed routing was slow there.
set place_density 0.64
set place_routability 1
set place_padding 0
set place_repair_setup 1

# picture, register groups by unit
set picture_groups {
    {gen_return* return_valid_reg* feed_*}
    {u_row_queue.*}
    {u_dealer.* u_descriptors.*}
    {u_lane0_* lane0_*}
    {u_lane1_* lane1_*}
    {u_adder.* u_apply.* write_* status_* row_*}
}
