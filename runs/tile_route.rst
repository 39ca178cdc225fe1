gas_tile routed to GDS
======================

This run took the tile from synthesis to GDS and its views at the required
58% starting utilization, with the placement density lowered from 0.68 to
0.64 (run record "gas_tile routing trial at 50% starting utilization"), at
8 threads:

.. code-block:: text

   make gas_tile-route THREADS=8
   make finish views picture-routed LEVEL=gas_tile THREADS=8 -o route

.. code-block:: text

   flow: gas_tile:  118 s: 4_place setup WNS 70.7 ps TNS 0.0 ps (slow), hold WNS -5.6 ps (fast)
   flow: gas_tile:   41 s: 4_scan setup WNS 61.7 ps TNS 0.0 ps (slow), hold WNS -0.2 ps (fast)
   flow: gas_tile:   73 s: 5_cts setup WNS -14.0 ps TNS -46.2 ps (slow), hold WNS -1.4 ps (fast)
   flow: gas_tile:   71 s: 5_grt setup WNS -0.1 ps TNS -0.1 ps (slow), hold WNS -7.6 ps (fast)
   flow: gas_tile: 3570 s: writing 5_route.odb
   flow: gas_tile:   51 s: 6_final setup WNS -1.4 ps TNS -1.4 ps (slow), hold WNS -3.9 ps (fast)
   flow: gas_tile:   55 s: 6_final clock at slow: registers 235.9 to 298.9 ps, mean 273.2 ps, port registers within 34.1 ps of the mean

Global routing had no overflow. Detailed routing took 58 minutes and nine
passes, with 15,182, 2,998, 2,504, 63, 27, 17, 3, 1 and 0 markers, and
check_antennas found nothing. The cells now spread over the whole tile
(runs/pictures/gas_tile_placed.png), where at 0.68 the south-west corner
stayed empty.

The figures at the final stage come from the flow's own extraction, before
the sign-off run. The worst setup path is still a ``return_valid`` input
behind an ``HB4xp67`` hold cell (-1.4 ps), and the worst hold endpoint
misses by 3.9 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Markers
   * - Placement
     - +70.7
     - 0
     - -5.6
     - not routed
     - not routed
   * - Clock tree
     - -14.0
     - -46.2
     - -1.4
     - not routed
     - not routed
   * - Global route, repaired
     - -0.1
     - -0.1
     - -7.6
     - 0
     - not routed
   * - Final, own extraction
     - -1.4
     - -1.4
     - -3.9
     - 0
     - 0

The final database holds 31,314 cells before fill (56.3% RVT, 23.8% LVT,
19.9% SLVT by count with fill). The views (LEF abstract, Liberty at SS, TT
and FF, each written in a session of its own from constraints without a
driving cell) are in build/gas_tile/views.

The library stages changed after this run in ways that leave the tile's
steps as they were: hooks that only the top defines, a setting for the
legalizer's reach that the tile leaves empty, and the top's permission to
route with overflow. A clean rebuild reruns the tile on them.
