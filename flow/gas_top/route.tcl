# gas_top routing

# Stop at global routing on any overflow left after its iterations, since
# the detailed router of the clean run spent 70 minutes on the 617 that it
# was given and left 731 violations. The layer adjustment is the one that
# the router itself advised at 25% (GRT-0704), since the top uses about a
# quarter of its tracks. With the north port buffers under their pins, 30
# iterations left 40 overflow on six port nets at the die's north edge,
# where the second pass had needed 21 to clear it.
set route_congestion_iterations 50
set route_allow_congestion 0
set_global_routing_layer_adjustment $signal_layers 0.22

# Keep every M7 track for the global router. M7 is the top's least used
# layer (13.7% in run 3a's last report, against 27 to 34% on M2 to M6), and
# over the tiles, where the north ports cross on M7 alone, the router's
# own capacity map of run 3a's design gave 3 of 9 tracks a cell, against 7
# beside them.
set_global_routing_layer_adjustment M7 0.0

# The clock nets keep the tree's non-default rule, which the clean run had
# dropped to spare the global router's reruns on overflow; the clock slew
# and port skew then missed after routing.

# Repair on the global routes with the incremental router, including hold,
# but buffer long wires only at placement. Each repeater inserted on the
# global routes reroutes its nets and counts the overflow of the whole grid
# again (FastRouteCore::getOverflow2Dmaze under updateDirtyRoutes), so
# buffering every 120 um of the routed lengths left repair_design in its
# first round after 30 minutes.
set route_repair_global 1

# Left without a limit, repair_design still buffers wires longer than the
# length it derives from the wire RC. In run 5a it put six such repeaters
# over the tiles at the die's north edge and over two SRAMs, which its
# legalization could not move to a row within 500 sites and 100 rows
# (DPL-0036), and the stage stopped. A limit longer than the die keeps
# long-wire buffering at placement, where the rows are known.
set repair_wire_length 1000

# Keep repair_design's buffers through the first setup repair. In run 4a
# repair_timing removed 186 buffers, and the incremental route of the
# changed nets took short nets around the congested band (a 53 um net of an
# INVx1 on about 580 um of guides), which left setup at -767.3 ps where the
# repair had reached -76.1 ps.
set repair_keep_buffers 1

# Route only the changed nets after the repair, since the first route now
# takes the critical nets first on the least resistive layers. Routing
# every net again undid the repair: in run 5b it took setup from -2.3 ps in
# the repair's own table to -250.8 ps on the return crossbar (bank units'
# half_select into the tiles' return_data), and a second repair on those
# routes stopped at -97.9 ps.
set route_again_after_repair 0

# Repair setup again on the routes of the legalized cells, twice. On run
# 5d's stage database a probe took setup from -60.8 ps and TNS -2,605.0 ps
# after a repair to -67.9 ps and -1,413.6 ps after two more rounds, with
# hold unchanged at -2.2 ps: the TNS halves, the WNS does not converge.
set route_repair_rounds 2

# Give each hold endpoint that repair_timing leaves under the margin a delay
# cell of its own, where its setup has room. In run 4b the hold repair on
# the global routes went from -128.8 ps to -40.2 ps at feed_data[254] and
# stopped there (RSZ-0064), with 10 buffers inserted.
set hold_leftover_repair 1

# Route the worst 10% of nets by slack first and on the layers of least
# resistance. Routed again so on run 4e's repaired netlist, the same
# database went from setup -466.6 ps and hold -180.4 ps to -85.0 ps and
# -9.5 ps, since the plain routes had taken nets of 100 to 140 um around the
# band on M2 and M3 for up to 514 um; the route took 70 minutes against 40.
set route_critical_nets_percentage 10
set route_resistance_aware 1

# Keep that repair off the port nets, which cross a tile row. There are no
# rows over the tiles, and repair on the global routes legalizes each
# repeater within 500 sites and 100 rows, which 9 repeaters on long port
# nets could not reach (DPL-0036).
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

# Close each tile's area on M2 to M6 to the global router, from 0.6 um inside
# its inner edge, where its pins stand, out to the die's edge. In the first
# full pass the router's guides ran along the tiles' edges inside their
# obstruction, which left 668 of the 894 violations after detailed routing,
# and the north ports took M2 and M3 instead of M7.
set tile_pin_depth 0.6
set die [[ord::get_db_block] getDieArea]
set die_low [ord::dbu_to_microns [$die yMin]]
set die_high [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {($die_low + $die_high) / 2.0}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gas_tile"} continue
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {($bottom + $top) / 2.0 > $die_middle} {
        set region [list $left [expr {$bottom + $tile_pin_depth}] $right $die_high]
    } else {
        set region [list $left $die_low $right [expr {$top - $tile_pin_depth}]]
    }
    foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
}
