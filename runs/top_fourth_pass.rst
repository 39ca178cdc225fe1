gas_top fourth pass
===================

Run 4a takes the third pass's design (:doc:`top_third_pass`) through a
global route with no overflow. It differs from run 3b in two flow changes:
the scan enable tree built apart at 24 loads and 40 um a net
(:doc:`tile_scan_enable`), and no routing reserve on M7 for the global
router. It starts from run 3b's synthesis, grid and placement (their stage
stamps matched), reads the same depth-8 tile views of the clean run, and
ran ``make gas_top-grt THREADS=8`` in a worktree of main with the two
changes, which are commits 2294e61 and 81191d9.

Why the overflow stayed
-----------------------

Three probes read run 3a's and run 3b's databases after their clock trees.

The router's capacity map (the database's GCell grid after a global route)
gave M7, the only layer on which the north ports cross the tiles, 3 free
tracks of 9 in every cell over the tiles, and 7 beside them. The 22%
reserve took 2 of them everywhere. Over the tiles the rest went before any
net was routed, and it was the same with or without the top's own region
adjustments on M2 to M6, so it comes from the router's model of the tiles.

.. code-block:: text

   M7 edge:     2/9 2/9 2/9 2/9 2/9 2/9      (used/capacity, beside tile 0)
   M7 tile0:    7/9 7/9 6/9 6/9 7/9 6/9      (over tile 0, one port net in some)

The guides of a probe route (3 congestion iterations on run 3a) showed the
cost. Of 32 port nets with overflow, 13 had their buffer exactly under the
pin and still left their pin's column. ``edge_tdata[64]`` stepped 6 um
along the top row, came down under the M9 strap at x = 204.06 um, whose
via stacks close M7 at 11 rows over the tile, and stepped back in the gap.
Each of the 323 cells of vertical overflow over the tiles lay under an M9
strap, mostly 11 to a column. The router also dropped the non-default rule of 20
clock nets (GRT-0273) and began its iterations again after each, which is
why run 3b was still routing after 50 iterations.

M7 is the top's least used layer: 13.7% in run 3a's last report against
27 to 34% on M2 to M6. Its reserve was dropped (``flow/gas_top/route.tcl``),
and the other layers keep 22%.

Global route
------------

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 22/50
   M6             2290020        688696           30.07%             0 /  0 /  0
   M7             3739240        548621           14.67%             0 /  0 /  0
   Total         16074257       4304119           26.78%             0 /  0 /  0
   flow: gas_top: 1722 s: 5_grt_routed setup WNS -260.9 ps TNS -101511.3 ps (slow), hold WNS -183.8 ps (fast)

The overflow cleared after 22 of 50 iterations, and no clock net lost its
non-default rule. On the routes, before repair, setup stood at -260.9 ps
and hold at -183.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Run 3b
     - Run 4a
   * - Setup / hold after the tree (ps, hold at FF)
     - -65.8 / -29.2
     - -45.7 / +0.9
     - -59.4 / +1.0
   * - Cells after the tree
     - 54,244
     - 62,841
     - 63,385
   * - Overflow after the global route
     - 0 after 21 iterations
     - not cleared after 50
     - 0 after 22
   * - Setup / hold on the global routes (ps, hold at FF)
     - -263.8 / -136.6
     - not reached
     - -260.9 / -183.8

Repair on the global routes
---------------------------

Setup repair took the routes from -247.8 ps (its own figure) to -76.1 ps,
with 289 endpoints left and -1,087.5 ps in all, after it had removed 186
buffers. Hold repair found 2,180 endpoints, the worst at -193.6 ps at FF on
``u_edge_slice.skid_data[99]``, a north port register, and left -72.1 ps at FF
(RSZ-0064). After the legalization and the incremental route of the
changed nets, the stage closed far worse than the repair had left it:

.. code-block:: text

   final |  186 | 4435 |  735 |  11 |  88 | +0.1% | -76.052 | -727.5 | -1087.5 | 289 | tile_slot\[0\].u_tile/feed_data[206]
   flow: gas_top: 8001 s: 5_grt setup WNS -767.3 ps TNS -79318.3 ps (slow), hold WNS -112.4 ps (fast)
   _49487_/A                             320.00 1954.94 -1634.94 (VIOLATED)
   -767.3  5  881.4  429.8  wire to _42762_/B 347   u_load_unload.load_copy[6].valid_copy$_DFF_P_/QN -> u_bank[12].sram_write_data[43]$_DFF_P_/D

422 pins stood over the slew limit. Their nets are short but were routed
long by the incremental route: the input net of ``_49487_``
(``load_copy[2].address_copy[1]``, an INVx1 to two loads within 53 um) on
about 580 um of guides on every layer, the load copy's valid (7 pins within
51 x 24 um) on about 530 um, and the port net ``edge_tdata[163]``, which
runs 115 um straight down, on about 450 um, most of it on M3 and M4. The
detailed route was started from this database and stopped at once, since
its timing was far from met.

Clock leaves of the stream registers
------------------------------------

A probe routed run 4a's clock tree database again and timed hold before
any repair. Of the 1,869 hold endpoints, 1,329 start at a register, 513 at
a stream port and 27 at another port. The worst are the edge slice's and
the feeder's registers (skid_data, feed_data), whose clock arrives late:
``feed_data[133]`` at 975.8 ps at SS against a mean of about 680 ps.

The leaf nets of these registers are long. The stream registers stand in
a strip 2 to 6 um high along the top of the band, under the port buffers,
and the tree builder took 30 of them at a time into one leaf, which
``-sink_clustering_max_diameter 40`` did not bound:

.. code-block:: text

   span_um  width  height  flops  net
   212.3    206.6  5.7     30     clknet_leaf_7_u_edge_slice.skid_clk
   207.8    205.4  2.4     30     clknet_leaf_7_u_feeder.slot_window[0].data_clk
   146.8    144.4  2.4     30     clock_delay_245_net    (feed_data[133])
   median leaf span 9.8 um over 1,092 leaf nets

The global router routes a leaf like a signal net, on M2 and M3 mostly
(``clock_delay_245_net``: guides of about 108 um on M2 and 137 um on M3),
while the tree was built with M5's resistance, about half of M2's and M3's.
The same spans stood in the clock tree database, so the tree builder made
them.

Runs 4b and 4c
--------------

Both take run 4a's placement and scan chains, keep repair_design's buffers
through the first setup repair, and route every net again after the repair
(``flow/gas_top/route.tcl``; the re-route was tried on the tile's global
route stage first: setup -3.8 ps and hold +8.3 ps at FF after it, against -3.4
and +8.8 ps at FF without). Run 4b deals the registers of sibling leaves out
again in order along their spread, each leaf keeping its count, and moves
each leaf buffer to its registers' centre (``compact_leaves`` in
``flow/gas_top/clock.tcl``, for leaves wider than 40 um). Run 4c instead
builds the tree with at most 10 sinks a cluster
(``-sink_clustering_size 10``, not committed).

.. code-block:: text

   4b: flow: gas_top:   30 s: dealt out again the registers of 33 leaf groups wider than 40 um, 1778 registers moved

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4a
     - Run 4b (leaves dealt out)
     - Run 4c (10 sinks a cluster)
   * - Widest leaf with registers after the tree
     - 212.3 um (30 registers)
     - 143.0 um (28); stream leaves 117.5 um
     - 144.1 um (10)
   * - Port registers from the mean after the tree (SS)
     - within 41.1 ps
     - within 28.5 ps
     - within 62.2 ps
   * - Setup / hold after the tree (ps, hold at FF)
     - -59.4 / +1.0
     - -61.0 / +4.9
     - -36.9 / -50.6
   * - Overflow after the global route
     - 0
     - 0
     - 0
   * - Setup WNS / TNS on the global routes before repair (ps)
     - -260.9 / -101,511.3
     - -335.7 / -67,566.9
     - -346.2 / -92,094.8
   * - Hold at FF on the global routes before repair (ps)
     - -183.8
     - -118.0
     - -216.4

Smaller clusters did not shorten the stream leaves and made hold worse.
Run 4b's worst setup path on its global routes is a crossbar wire, not a
clock leaf: ``tile_slot[3].u_tile/request_address[0]`` into
``u_bank[8].u_unit.slot[6].address[0]`` at -335.7 ps, with 311.3 ps on one
stage between two of repair_design's BUFx16f repeaters, although the bank's
register clocks 209.6 ps after the tile (a probe routed run 4b's tree
database again and timed it).
Dealing the leaves out again took 66 ps off the worst hold at FF and a third off
the setup TNS on the global routes, but its worst setup path is 75 ps
worse, not yet read, and its leaves are still up to 143 um wide, since
each group of siblings spans the strip. Splitting such groups into more
leaves is the next step. Both runs were repairing on their global routes
when this record was written.

Run 4d
------

Run 4d deals the registers out again in runs no wider than 40 um and no
larger than the largest sibling leaf, and adds a leaf, a copy of the first
sibling's buffer, wherever the siblings run out. It takes run 4b's
placement and route settings.

.. code-block:: text

   flow: gas_top:   40 s: dealt out again the registers of 39 leaf groups wider than 40 um: 2185 registers moved, 24 leaves added
   flow: gas_top: 1294 s: 5_cts setup WNS -63.3 ps TNS -5113.8 ps (slow), hold WNS 4.7 ps (fast)
   flow: gas_top: 1300 s: 5_cts clock at slow: registers 394.5 to 743.6 ps, mean 678.0 ps, port registers within 25.8 ps of the mean

The stream registers' leaves now span at most 48.2 um
(``clknet_leaf_3_u_edge_slice.skid_clk``, 18 registers). The widest leaves
left are leaves of the ungated register tree (``clknet_leaf_6_clk_regs``,
28 registers over 89.8 x 53.2 um), which are cut along one side only.
Its global route cleared the overflow after 26 iterations. Before repair,
hold on the routes is -96.1 ps at FF (run 4a -183.8, run 4b -118.0) and setup
-321.7 ps with -63,979.4 ps in all (run 4b -335.7 and -67,566.9 ps). Its
repair was running at landing.

.. code-block:: text

   Total         16074233       4301051           26.76%             0 /  0 /  0
   flow: gas_top: 2235 s: 5_grt_routed setup WNS -321.7 ps TNS -63979.4 ps (slow), hold WNS -96.1 ps (fast)

Not done
--------

- None of runs 4b, 4c and 4d finished its repair on the global routes in
  this session, so the re-route after the repair is judged on the tile
  alone.
- The tile's sign-off (:doc:`tile_scan_enable`) was run before commit
  75a4eec changed the shared global route script. The change adds steps
  that only the top's settings turn on, but the tile's global route stage
  will run again at the next ``make signoff``, since its stamp reads the
  script.

- The 177 nets with one pin that repair_design reports (RSZ-0104), among
  them 128 ``unload_address_copy`` bits of the bank units, were counted
  (169 in the second pass) but not read to their cause.
