gas_tile rebuilt from a clean checkout
======================================

The tile was rebuilt from a clean clone of the repository at commit
``5bb2b50`` (the routing stages split in two, the ECO reading its
parasitics before its constraints), with the build folder empty and 8
threads, and then signed off with the same make target that ``make
signoff`` runs first.

The build came in two invocations. The first, ``make signoff`` at commit
``1c0e796``, built the tile to its clock tree and then stopped in the
detailed router, which refused ``-top_routing_layer`` (DRT-0510); it was
stopped. After the fix, ``make signoff-tile SIGNOFF_THREADS=8`` in the same
clone reused the stages whose inputs had not changed and built the rest:

.. code-block:: text

   first invocation:  1_synth 63 s, 2_floorplan 11 s, 3_pdn 22 s, 4_place 97 s, 4_scan 39 s, 5_cts 69 s
   second invocation: 5_grt 59 s, 5_route 3714 s, 5_eco 237 s, 6_final 60 s, views 59 s, sign-off run 674 s
   make signoff-tile exit 0 after 4814 s

So the tile's part of ``make signoff`` takes about 5,100 s (85 minutes)
from a clean checkout, three quarters of it in detailed routing.

Up to the global route the stages repeat the tile of run record "gas_tile
sign-off runs" exactly (the same slack at every stage, for example
``5_grt setup WNS -0.1 ps TNS -0.1 ps (slow), hold WNS -7.6 ps (fast)``).
The ECO differs, since it now reads the extracted parasitics before the
constraints, so the port delays count from a register near the mean clock
arrival on the routed wires:

.. code-block:: text

   flow: gas_tile:   38 s: 5_eco_before setup WNS -5.0 ps TNS -13.5 ps (slow), hold WNS -2.2 ps (fast)
   flow: gas_tile:  203 s: swapped 17 cells for setup and 4 for hold
   flow: gas_tile:  204 s: 5_eco setup WNS 6.3 ps TNS 0.0 ps (slow), hold WNS 0.2 ps (fast)

(before: ``5_eco_before`` -1.4 ps and -3.9 ps at FF, ``5_eco`` +5.4 ps and
-1.4 ps at FF). The sign-off run passed:

.. code-block:: text

   figures: bench_edges_per_cycle=9.007 bench_cycles=7318 synth_cells=28533 die_area_um2=7579.3 core_area_um2=7185 cell_area_um2=4871.6 wire_length_um=1.9863e+05 power_mw=4.7034 period_ns=0.941 setup_slack_ns=0.007125 hold_slack_ns=0.000892 timed_endpoints=20018 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gas_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

The lock check is not applicable in the clone, which has no locked limits
beside it. The own scripts on this tile, in the same clone: ``make
scan-netlist LEVEL=gas_tile`` and ``make scan-shift LEVEL=gas_tile`` pass
(8 chains, 4,884 of 4,884 scan flops, seven of 611 and one of 607, each
returning its 256 bits inverted), and ``make gas_tile-vt-mix`` gives 18.9%
SLVT and 54.5% RVT of 31,314 cells.

.. list-table::
   :header-rows: 1

   * - Tile
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Verdict
   * - Run record "gas_tile sign-off runs", third run
     - +2.7
     - +0.9
     - PASS
   * - This rebuild
     - +7.1
     - +0.9
     - PASS

This tile is not the one inside the top's first full pass (run record
"gas_top routed in detail"), which was built in the shared build folder
on the tile of run record "gas_tile sign-off runs" (its views, GDS and
sign-off run). The two differ in the cells that their ECOs swapped (21
here, 20 then), so the top's next pass must take the new views, and its
clock tree must be tuned again to them.

``runs/pictures/gas_tile_routed.png`` held this tile, drawn by ``make
gas_tile-picture-routed`` in the same clone, until run F's tile replaced
it (:doc:`timing_method`).
