gas_tile first routing
======================

This run routed the tile's clock-tree database (``make gas_tile-route``,
``flow/lib/route.tcl``) on M2 to M6, with M1 for pin access only and the
clock on M4 to M6. Global routing met every layer without overflow at the
first pass. Timing was then repaired on the global routes (electrical
limits, setup, hold with the delay cells, setup again) and the routes were
updated incrementally:

.. code-block:: text

   M2              178880         95958           53.64%             0 /  0 /  0
   M3              260562        132114           50.70%             0 /  0 /  0
   M4              200879         59825           29.78%             0 /  0 /  0
   M5              192295         37786           19.65%             0 /  0 /  0
   M6              124410         10110            8.13%             0 /  0 /  0
   Total           957026        335793           35.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 258911 um
   flow: gas_tile:   46 s: 5_grt_routed setup WNS -23.6 ps TNS -199.6 ps (slow), hold WNS -0.5 ps (fast)
   flow: gas_tile:   82 s: 5_grt setup WNS -12.3 ps TNS -20.3 ps (slow), hold WNS -5.5 ps (fast)

The worst setup paths are still port inputs behind an ``HB4xp67`` hold
cell (``feed_data[49]`` to ``u_row_queue.gen_slot[0].entry[49]``, -12.3 ps),
and the worst hold endpoints are the ``return_valid`` registers
(-5.5 ps at FF). The window between the two is narrower than a delay cell
can hit.

Detailed routing converges, but slowly. Its first two passes took 52
minutes at 4 threads and 11 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15704.
   [INFO DRT-0267] cpu time = 01:23:55, elapsed time = 00:21:33, memory = 10170.41 (MB), peak = 10888.50 (MB)
   [INFO DRT-0199]   Number of violations = 3407.
   [INFO DRT-0267] cpu time = 01:56:56, elapsed time = 00:30:45, memory = 10821.93 (MB), peak = 12145.91 (MB)

The run went on past the end of this record, so ``5_route.odb`` and the
stages after it are not part of it.

The database at global routing (``5_grt.odb``) holds its cells at 68.1% of
the core with the taps, against 62.5% after scan. Of the 3,099
cells added after scan, 2,063 are hold delay cells and about 1,000 belong
to the clock tree, dummy loads included.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Cells
     - Utilization
   * - ``5_cts.odb``
     - -19.7
     - -116.2
     - +2.3
     - not routed
     - 31,163
     - 68.0%
   * - ``5_grt.odb``
     - -12.3
     - -20.3
     - -5.5
     - 0
     - 31,235 (54.6% RVT, 26.4% LVT, 19.0% SLVT)
     - 68.1%
   * - detailed route, two passes
     - not timed
     - not timed
     - not timed
     - 3,407 markers
     - 31,235
     - 68.1%

The density is the likely cause: at 68% the kit's M1 and M2 pin access
crowds, and M2 and M3 already carry half their tracks after global routing.
The next run should cut the added cells before routing again. The hold
cells follow from the port inputs' minimum delay of 0 from the mean
arrival, with 5% derate on the whole insertion delay of about 290 ps and no
reconvergence credit. A tree built without the builder's dummy loads
(``-dont_use_dummy_load``) from the same scan database came to 67.5% after
the same repairs (setup -26.2 ps, hold +1.0 ps at FF), so the loads are not the
lever. A shorter tree, which lowers the derated part of the port budgets,
and a site of padding at placement are the next candidates, judged at
global routing by utilization and M2 use before a detailed route is
started.

Fill, the GDS, the views and sign-off were not reached on this database.
The finish stage (fill of each Vt, DEF, netlist, SDC) and the GDS stream
were tried on a copy of ``5_grt.odb`` and ran, apart from the extraction,
which needs routed wires.
