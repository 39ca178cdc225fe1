gas_top second pass: repair on the global routes
================================================

``make gas_top-grt THREADS=8`` took the top from synthesis to the repaired
global routes with every change of :doc:`top_north_pins` and these since:
the scan chains through tiles 0 to 7 and then the top's own segment
(:doc:`top_scan_order`), the nine valid, ready and last pins of the streams
at the middle of the north row, repair on the global routes without a wire
limit, and the port nets kept out of that repair. The flow files were those
of commit 3740cec. The tile's timing views were still those of the depth-8
tile of the clean run, with the outline that the depth-9 tile keeps
(:doc:`tile_return_depth_9`), so this pass judges the top's changes and is
no sign-off candidate.

.. code-block:: text

   flow: gas_top:   16 s: north pins every 14 M7 tracks over the tile row
   flow: gas_top:  739 s: 4_place setup WNS -39.9 ps TNS -453.8 ps (slow), hold WNS -9.0 ps (fast)
   flow: gas_top:   14 s: chain 7: the tiles, then 998 top flops and 323 ring-clock flops
   flow: gas_top:  574 s: 5_cts setup WNS -65.8 ps TNS -6377.6 ps (slow), hold WNS -29.2 ps (fast)
   flow: gas_top:  579 s: 5_cts clock at slow: registers 396.2 to 763.1 ps, mean 679.0 ps, port registers within 37.9 ps of the mean
   Total         15168812       4202031           27.70%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:27:38
   flow: gas_top: 1695 s: 5_grt_routed setup WNS -263.8 ps TNS -72622.4 ps (slow), hold WNS -136.6 ps (fast)

Clock tree
----------

With the control pins at the middle of the row, the edge stream's valid no
longer limits the tree's timing (-143.5 ps in :doc:`top_north_pins`). The
worst paths after the tree are the known ``forward_in`` hold cells of the
west pass-through stage (-65.8 ps, pending row ``top_forward_in_hold``).

Global route and its repair
---------------------------

The global router again removed every overflow, after 21 of 30 iterations.
On the routes, setup is at -263.8 ps, the worst paths now the bank units'
read data into the tiles (``bank_read_data[1011] -> tile_slot[0].u_tile``).

The first repair on these routes stopped in ``repair_design``: its own
legalization, which takes the legalizer's default reach of 500 sites and
100 rows rather than the top's, could not place 9 of its repeaters
(``wire39553`` and others, DPL-0036). Their nets were not recorded. The
port nets are the nets that cross the tile rows, where there are no rows
to place a repeater in, so the top's route settings now keep them out of
that repair (commit 3740cec). The second start went through:

.. code-block:: text

   [INFO RSZ-0034] Found 131 slew violations.
   [INFO RSZ-0038] Inserted 192 buffers in 131 nets.
   [INFO RSZ-0094] Found 1770 endpoints with setup violations.
       final |     167 |    3230 |      558 |      9 |    21 |    +0.1% | -135.245 |     -916.0 |     -767.5 |     58 | u_load_unload.beat_data\[48\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1706 endpoints with hold violations.

Setup repair took the routes from -225.0 ps (its own starting figure) to
-135.2 ps, with 58 endpoints left and a total of -767.5 ps. The worst were
the ``vertex_in`` words into ``u_load_unload.beat_data``, whose data pins
now stand at the west end of the north row, while the load unit was placed
in the middle of the band.

Hold repair then took 40 minutes, each of its 281 buffers rerouting its
nets in the same way, and left hold at -40.9 ps at FF against its 5 ps margin
(RSZ-0064). A last setup repair, the legalization and the incremental
route of the changed nets closed the stage after 5,317 s in all:

.. code-block:: text

       final |     218 |     281 |            0 |    +0.2% | -40.860 | -1931.724 | beat_data[181]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 281 hold buffers.
   flow: gas_top: 5312 s: 5_grt setup WNS -393.3 ps TNS -20710.5 ps (slow), hold WNS -67.6 ps (fast)
     slack depth  cell_ps  wire_ps  largest stage                 startpoint -> endpoint
    -393.3    10   1044.5    173.5  HB4xp67_ASAP7_75t_R 260       load_valid$_SDFF_PN0_/QN -> u_bank[0].sram_write_data[52]$_DFF_P_/D
    -208.1     4    249.3    325.4  wire to input224/A 320        edge_tdata[67] -> beat_data[67]$_DFF_P_/D
    -177.8     1    129.5    403.9  wire to input604/A 355        vertex_in_tdata[54] -> u_load_unload.beat_data[54]$_DFF_P_/D
    -177.2     9    489.3    284.6  wire to place23196/A 181      u_bank[2].u_unit.half_select$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[73]

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run
     - First run (:doc:`top_north_pins`)
     - This pass
   * - Setup WNS after the tree
     - -42.6 ps
     - -143.5 ps
     - -65.8 ps
   * - Overflow after the global route
     - 617
     - 0
     - 0
   * - Setup WNS / TNS on the global routes
     - -569.2 / -173,538.6 ps
     - -283.0 / -81,374.4 ps
     - -263.8 / -72,622.4 ps
   * - Hold WNS on the global routes (FF)
     - -169.9 ps
     - -150.6 ps
     - -136.6 ps
   * - After repair on the global routes
     - no repair
     - stopped
     - setup -393.3 / -20,710.5 ps, hold -67.6 ps at FF

The repair cut the total setup miss to a quarter but worsened the worst
path: hold cells (HB4xp67, 260 ps at SS) went onto the load word's path
into the write registers of bank unit 0, which misses setup by 393.3 ps
(finding C4). The stream inputs now miss on their port nets, 320 to 400 ps
of wire from a north pin to an input buffer placed by its register far
along the row; those nets were kept out of the repair. Both are causes for
the next pass: an input buffer under each north pin, and the load word's
distribution (C4).

Detailed routing started from this database after the stage and had not
finished when these records were written. It was started again later
(``make gas_top-finish THREADS=8``, beside the tile's runs) and stopped by
hand in its first iteration, which it had not finished after 52 minutes:

.. code-block:: text

   Completing 80% with 30775 violations.
   elapsed time = 00:37:58, memory = 22770.74 (MB).
   Completing 90% with 32052 violations.
   elapsed time = 00:52:16, memory = 22776.05 (MB).

The clean run's first iteration had 17,678 violations at 80% after 13.6
minutes and ended at 26,927. This pass's detailed route is therefore no
easier than the clean run's, although its global route had no overflow;
where its violations lie was not read, since no iteration ended.

Not run
-------

No detailed route, extraction or sign-off run on this pass yet. The static
drop with the denser M5 straps was not measured. The tile's views were the
depth-8 tile's of the clean run.
