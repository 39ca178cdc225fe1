# gas_top routing

# The global router's iterations take one to two minutes each on the top
# after the clock tree, so they stop after 20, and detailed routing takes
# what overflow remains. The layer adjustment of the global route is the one
# that the router itself advised at 25% (GRT-0704), since the top uses about
# a quarter of its tracks.
set route_congestion_iterations 20
set route_allow_congestion 1
set_global_routing_layer_adjustment $signal_layers 0.22

# Route the clock nets at the default width and spacing. Where a clock net
# overflows, the global router drops its non-default rule and then runs all
# its iterations again (GRT-0273), which on the top cost another 20 minutes
# for a single net.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The first full pass fixes its last misses by Vt swaps alone, which need no
# new route, since a resize-and-buffer ECO costs another detailed route of
# the top.
set eco_method vt

# Route in detail straight from the global routes. On the top, repair with
# the global routes kept up to date stopped the first full pass: its
# incremental global route allows none of the overflow that the full one
# leaves over the SRAM rows (GRT-0232), and repair_design ran 46 minutes
# without finishing a round (the record of the top's first full pass). The
# ECO repairs on extracted parasitics instead.
set route_repair_global 0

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
