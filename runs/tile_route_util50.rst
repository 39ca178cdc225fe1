gas_tile routing trial at 50% starting utilization
===================================================

The first routing of the tile, at 58% starting utilization, needed 52
minutes for its first two detailed-routing passes (run record "gas_tile
first routing"). This trial lowered the starting utilization to 50%
(131.76 x 65.88 µm) and the placement density to 0.62, at 8 threads, to see
how far the density slowed the router.

.. code-block:: text

   flow: gas_tile:  149 s: 4_place setup WNS 77.0 ps TNS 0.0 ps (slow), hold WNS -6.1 ps (fast)
   flow: gas_tile:   47 s: 4_scan setup WNS 69.0 ps TNS 0.0 ps (slow), hold WNS -0.1 ps (fast)
   flow: gas_tile:  101 s: 5_cts setup WNS -12.2 ps TNS -58.5 ps (slow), hold WNS 4.3 ps (fast)
   flow: gas_tile:  104 s: 5_cts clock at slow: registers 253.0 to 298.0 ps, mean 274.6 ps, port registers within 23.4 ps of the mean
   flow: gas_tile:   84 s: 5_grt setup WNS -2.1 ps TNS -5.0 ps (slow), hold WNS -2.1 ps (fast)
   Total          1098197        333881           30.40%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 13537.
   [INFO DRT-0267] cpu time = 01:16:51, elapsed time = 00:11:27, memory = 10855.36 (MB), peak = 12340.35 (MB)
   [INFO DRT-0199]   Number of violations = 2771.
   [INFO DRT-0267] cpu time = 01:48:16, elapsed time = 00:18:19, memory = 10855.36 (MB), peak = 13634.65 (MB)

The placed picture of this run showed the cells crowded towards the pin
edge at the target density, with the south-west corner of the tile empty.
The first two passes ended with 2,771 markers in 30 minutes, against 3,407
in 52 minutes at 58%, on a machine that also ran the top's placement.

The trial was stopped in the third pass, because the requirements fix the
tile's starting utilization at 58%, which the floorplan check in CI holds
(start_utilization). The tile went back to 58%. What the trial kept is the
lower placement density: at 0.64, close to the utilization that scan and
repair reach, the cells spread over the whole tile instead of crowding at
the pin edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (µm)
     - Placed WNS (ps)
     - WNS at global route (ps)
     - Hold at global route, FF (ps)
     - Markers after two passes
   * - First routing, 58%, density 0.68
     - 123.12 x 61.56
     - +88.8
     - -12.3
     - -5.5
     - 3,407
   * - This trial, 50%, density 0.62
     - 131.76 x 65.88
     - +77.0
     - -2.1
     - -2.1
     - 2,771

Not checked: the routed database, since the trial did not finish.
