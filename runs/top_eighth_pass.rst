gas_top eighth pass
===================

Run 5i's global route stage (the clock gates held in place while the tree
is built, :doc:`top_seventh_pass`) was lost with the session that started
it, and ran again. This record reads the band's pin density to its cause
and lowers the placement density (run 5j), reads the forward_in paths that
led run 5i's and run 5j's setup after the tree, trims their hold cells
(run 5k), finds why the hold cells cost setup (the legalizer pushed them
out of the fences), lets new cells join their fences, and judges the three
changes together at global route (run 5l), the first top global route that
meets setup and hold. The stages ran
``make gas_top-grt`` and ``make gas_top-route`` with ``THREADS=8`` in
worktrees of main, on run E's tile views; the probes ran at one or four
threads on the stage databases and are not stages of the flow.

The hold cells of runs 5f and 5i
--------------------------------

The previous record compared 4,666 hold buffers in run 5i's tree stage with
381 in run 5f's, from the resizer's RSZ-0032 line. A probe counted the
cells named ``hold*`` in each stage database: run 5f's holds 4,326 (4,275
``HB4xp67``, 51 ``BUFx2``) and run 5i's 4,666 (4,640 and 26); run 5f's scan
database, the start of both, holds none. Both repairs found about 5,000
hold endpoints (4,728 and 5,394) and grew the area by 0.5%. So the two
trees need about as many hold cells, and the line of 381 does not count
all that run 5f's repair inserted (why was not read). The cells' sinks are
much the same in both: about 1,400 in the top's own logic, 740 in the
feeder, 280 in the pass-through, 320 input buffers of ports.

Where the band's signal pins stand
----------------------------------

The previous record placed the detailed router's band violations beside
bank units 2 to 5, where signal pins stood at 10 to 14 per um2 within
10 um of the mouths. A probe counted the signal pins of every cell in
10 um bins over the band and the SRAM rows' inner edges (x 34 to 554 um, y
103 to 193 um). On run 5i's scan database, which is run 5f's (the bins
from x 34 um, rows from y 113 to 173 um):

.. code-block:: text

   y  173   1  3  8  6  1  6  2  5  9  6  3  4  1  3  3  5  9  4  2  2  4  6  9  4  2  0  2  2  6  8  6  4  3  5  5  9 ...
   y  163   1  1  8  5  1  2  1  3  8  5  4  9  4  6  7 11 11  5  8  6  8 10 13 13 15 10 10  9 14 12 19 14 16 13 10 12 ...
   y  153   1  1  1  1  1  1  1  1  1  0  1  1  1  1  1  3  2  2  2  2  2  3  3 16 17 15  7  3  2  4  2  2  2  2  2  3 ...
   y  143   0  0  0  0  0  1  1  0  0  0  0  0  0  0  1  1  1  0  0  1  1  1  1 13 17 14  1  1  1  1  1  0  0  0  1  1 ...
   y  133   0  0  0  0  0  0  1  1  0  0  0  1  1  1  1  1  1  1  0  0  1  1  1  2  8 14 14  4  1  1  1  1  0  0  1  1 ...
   y  123   2  2  8  3  3  4  2  3  7  2  2  2  2  3  4  8  7  3  4  3  3  7  6  6  9 15 16 11  6 10  5  4  3  3  5  9 ...
   y  113   0  2  4  8  0  0  0  5  7  8  0  1  1  0  2  5 10  2  1  1  2  7  9  4  2 12  8  1  7  7  8  0  1  0  7  7 ...

The middle of the band (y 133 to 163 um) is nearly empty, at 0 to 4 pins
per um2, except one column at x 264 to 294 um under the gap between tiles 1
and 2, where the feeder, the ring node and the north port buffers stand.
The logic lies along the two strips of tile-link buffers (y 159 to 169 um
for the north tiles, 123 to 132 um for the south ones) and the fence
mouths, at 10 to 19 pins per um2 from x 234 to 374 um (20 after the tree).
Those bins are held
at the placer's target density of 0.60, and the bank units' fences are
filled to 23 to 25% of their area, so the band and the fences have room
for a lower target. The stage now places at density 0.40 (commit
b56f33e). Run 5j, run 5i's flow with that change from synthesis on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5i (density 0.60)
     - Run 5j (density 0.40)
   * - Placement: setup WNS / TNS, hold at FF (ps)
     - -39.0 / -844.8 / -8.6 (run 5c's placement)
     - -26.1 / -359.9 / -8.9
   * - After scan: fullest 10 um bin, bins at 10 or more / at 14 or more pins per um2
     - 19, 34, 14
     - 13, 29, 0
   * - After the tree: the same
     - 20, 40, 17
     - 15, 38, 2
   * - Tree stage: setup WNS / TNS, hold at FF (ps)
     - -63.3 / -5,348.7 / +2.8
     - -58.6 / -5,511.1 / -0.7
   * - Port registers from the mean, SS (47.05 ps allowed)
     - within 33.9 ps
     - within 29.3 ps
   * - Cells after the tree stage
     - 65,356
     - 64,746

Run 5j was stopped in its global route once the next change was found.

The forward_in paths after the tree
-----------------------------------

Runs 5i and 5j lead their setup after the tree with the pass-through's
west stage, from ``forward_in`` through two HB4 hold cells (run 5j,
``forward_in[260]``, probe with the stage's clock wire model):

.. code-block:: text

                      470.0 1193.4 v input external delay
     1    6.7   43.3   23.5 1216.9 v forward_in[260] (in)
     1    6.5  124.4  172.1 1389.0 v hold38313/Y (HB4xp67_ASAP7_75t_R)
     1    7.0   40.4   63.4 1452.4 v input441/Y (BUFx2_ASAP7_75t_L)
     1    1.8   52.0  132.6 1585.0 v hold38314/Y (HB4xp67_ASAP7_75t_R)
                             -58.6   slack (VIOLATED)
   ...
                 0.0  383.7 ^ input external delay
   6.6   23.9   11.9  395.6 ^ forward_in[260] (in)
   6.5   68.0   65.2  460.8 ^ hold38313/Y (HB4xp67_ASAP7_75t_R)
   6.8   23.1   26.4  487.2 ^ input441/Y (BUFx2_ASAP7_75t_L)
   1.8   25.2   50.3  537.5 ^ hold38314/Y (HB4xp67_ASAP7_75t_R)
                       70.3   slack (MET)

Before the hold repair (the stage's report after the tree) the same paths
missed hold by 104 ps at FF: the port's minimum delay of 0 counts from the
reference register's early arrival (383.7 ps), and the west registers
capture at their late arrival (493.9 ps). On the stage's database the
reference register stands at the mean at FF (409.3 ps midway between its
early and late arrivals, 25.6 ps above the early one), and
``forward_west[260]`` 26.4 ps after it: the early and late spread of about
400 ps of tree, which the reference pin shares with the west registers only
at the root, and the west stage's lateness make the hold need. One HB4 gives about
65 ps at FF and 130 to 172 ps at SS, and the resizer inserts only that
cell, the one with the most delay for its area; two of them leave 70 ps of
hold at FF and take the setup 58.6 ps under (run 5k below finds why these
cells cost so much: the legalizer had moved them out of the fence). A first probe of this path without
the stage's clock wire model (``set_wire_rc -clock``) read the west
registers 97 ps late at FF; that reading was wrong and is not used.

Each hold cell on a path under the setup margin is now made smaller, one
size at a time (HB4 to HB1), while every path through it keeps the hold
margin (``trim_hold_cells``, commit 5b30917), in the tree stage, the
global route stage's repair and the ECO, at the top only. A probe ran it
on run 5j's tree database:

.. code-block:: text

   flow: gas_top:  100 s: probe_loaded setup WNS -58.6 ps TNS -5511.1 ps (slow), hold WNS -0.7 ps (fast)
   flow: gas_top:  116 s: trimmed 181 of 209 hold cells on paths under the setup margin, by 401 sizes in all
   flow: gas_top:  116 s: probe_trimmed setup WNS -4.8 ps TNS -15.2 ps (slow), hold WNS -0.7 ps (fast)
   flow: gas_top:  151 s: probe_trimmed_legal setup WNS -14.9 ps TNS -227.6 ps (slow), hold WNS -0.7 ps (fast)

After legalization the worst paths are still ``forward_in`` bits (-14.9 to
-7.8 ps) whose one HB4 cannot be made smaller without breaking the hold
margin; the loss in legalization (-4.8 to -14.9 ps) was not read.

Run 5k: why the trim found nothing in the stage
-----------------------------------------------

Run 5k is run 5j's flow with the trim (commit 5b30917), from synthesis on
(the comment added to the level's settings reruns every stage). In its tree
stage the trim, which then ran right after the hold repair, found no hold
cell on a failing path, and the stage still ended with the forward_in paths
leading:

.. code-block:: text

   flow: gas_top:  681 s: 5_cts_tree setup WNS -145.6 ps TNS -48376.4 ps (slow), hold WNS -103.1 ps (fast)
   flow: gas_top: 1691 s: trimmed 0 of 0 hold cells on paths under the setup margin, by 0 sizes in all
   flow: gas_top: 1771 s: 5_cts setup WNS -58.8 ps TNS -5526.9 ps (slow), hold WNS -0.9 ps (fast)

The resizer's own view after its hold repair holds no setup miss (its
setup repair after hold, too, reported none in runs 5i, 5j and 5k), and the
miss appears with the legalization that follows. That legalization moved
38,680.6 um in all and at most 31.9 um (the one before the hold repair:
0.0 um). A probe read where the cells of ``forward_in[260]`` stand on run
5k's tree database:

.. code-block:: text

   hold38313 HB4xp67_ASAP7_75t_R 16524 68580 group none
   hold38314 HB4xp67_ASAP7_75t_R 5886 69120 group none
   input441 BUFx2_ASAP7_75t_L 11502 98820 group pass_through_west
   hold cells outside groups within 3 um of a fence: 914

The pass-through's west fence spans y 70.64 to 220.96 um. The input buffer
is a member of the fence's group and stands inside it; the two hold cells,
which the repair put beside their register, belong to no group, and the
legalizer, which places no cell outside a fence's group inside the fence,
pushed them just south of the fence, about 30 um from their register. 914
hold cells outside any group stand within 3 um of a fence. The placement
stage already let the cells that placement left in a fence join its group;
the tree, scan, global route and ECO stages did not. Every legalization of
the flow now first lets each placed cell without a group that stands in a
fence join that fence's group (``legalize_in_fences``, commit 0dccc61), the
tree stage trims the hold cells again after its last legalization, on the
legalized cells' parasitics, and each setup round of the global route stage
trims them before its repair. The same mechanism fits the repair buffers
that legalization moved 15 to 24 um in and beside the bank units' fences
in run 5d (:doc:`top_seventh_pass`), which the setup rounds were added for;
that was not measured again. Run 5k was stopped in its global route.

Run 5i: global route stage
--------------------------

Run 5i ran its global route stage again from its tree database, unchanged
(commit 4dc5a7a). It closed at setup -6.8 ps, TNS -11.9 ps and hold
-15.4 ps at FF, with no overflow:

.. code-block:: text

   flow: gas_top: 3534 s: 5_grt_routed setup WNS -64.1 ps TNS -10210.6 ps (slow), hold WNS -32.8 ps (fast)
   [INFO RSZ-0046] Found 389 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   flow: gas_top: 5344 s: setup round 1 of 2 on the routed repair: WNS -50.2 ps
   flow: gas_top: 5483 s: setup round 2 of 2 on the routed repair: WNS -13.3 ps
   flow: gas_top: 5620 s: 5_grt setup WNS -6.8 ps TNS -11.9 ps (slow), hold WNS -15.4 ps (fast)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5f (gates moved by the builder)
     - Run 5i (gates held in place)
   * - First global route: setup WNS / TNS, hold at FF (ps)
     - -66.9 / -11,288.1 / -18.1
     - -64.1 / -10,210.6 / -32.8
   * - Before the first round / after it (ps)
     - -45.3 / -25.1
     - -50.2 / -13.3
   * - Stage end: setup WNS / TNS, hold at FF (ps)
     - -28.5 / -91.2 / -5.3
     - -6.8 / -11.9 / -15.4
   * - Overflow
     - 0
     - 0
   * - Route usage (the router's table), M6 / all layers
     - not read / 25.67%
     - 37.84% / 25.45%
   * - Wire length of the global routes (um)
     - 2,517,550
     - 2,490,299
   * - Cells after the stage
     - 66,038
     - 66,190
   * - Stage time (s)
     - 6,928
     - 5,625

Its setup misses are bank unit 12's arbiter into its SRAMs' ``addr_in``
(17 to 19 gates, about 640 ps of cells):

.. code-block:: text

   slack depth  cell_ps  wire_ps  largest stage                 startpoint -> endpoint
    -6.8    17    640.8     16.6  OA211x2_ASAP7_75t_R 65        u_bank[12].u_unit.u_arbiter.after_last[2]$_SDFFE_PN0P_/QN -> u_bank[12].u_sram_b.u_macro/addr_in[4]
    -4.7    17    642.6     16.4  OA211x2_ASAP7_75t_R 65        u_bank[12].u_unit.u_arbiter.after_last[2]$_SDFFE_PN0P_/QN -> u_bank[12].u_sram_a.u_macro/addr_in[4]
    -0.4    19    631.0     20.0  OA222x2_ASAP7_75t_SL 58       u_bank[12].u_unit.u_arbiter.after_last[2]$_SDFFE_PN0P_/QN -> u_bank[12].u_sram_b.u_macro/addr_in[6]

Its hold misses at FF are the pass-through's west stage from ``forward_in``
(``forward_west[114]`` at -15.4 ps, then bits 94, 129, 115 and 117 at
-14.9 to -11.1 ps; the stage's report of ten hold paths lists these five
under zero). The repair at global route found
389 hold endpoints and inserted 9 cells; why it left these was not read.
This is the first top stage within the issue's 20 ps of setup with no
overflow; hold is 15.4 ps short at FF.

Run 5i's global route database (``PICTURE_STAGE=5_grt``):

.. image:: pictures/gas_top_global_routed_5i.png

Run 5l: new cells in their fences
---------------------------------

Run 5l is run 5k's flow with the new cells joining their fences (commit
0dccc61), from the power grid on. Placement is run 5j's (-26.1 ps, TNS
-359.9 ps); each later legalization now first lets the cells that it
finds in a fence join it:

.. code-block:: text

   flow: gas_top:  104 s: added 360 placed cells to the fences that hold them
   flow: gas_top:  120 s: 4_scan setup WNS -363.4 ps TNS -25116.4 ps (slow), hold WNS -4.9 ps (fast)
   flow: gas_top:   43 s: added 1744 placed cells to the fences that hold them
   flow: gas_top:  535 s: 5_cts_tree setup WNS -171.6 ps TNS -39681.9 ps (slow), hold WNS -83.9 ps (fast)
   flow: gas_top:  539 s: 5_cts_tree clock at slow: registers 388.3 to 759.3 ps, mean 674.3 ps, port registers within 26.9 ps of the mean
   flow: gas_top:  982 s: trimmed 0 of 0 hold cells on paths under the setup margin, by 0 sizes in all
   flow: gas_top:  988 s: added 3307 placed cells to the fences that hold them
   flow: gas_top: 1021 s: trimmed 3 of 3 hold cells on paths under the setup margin, by 9 sizes in all
   flow: gas_top: 1047 s: 5_cts setup WNS 7.2 ps TNS 0.0 ps (slow), hold WNS 4.7 ps (fast)

The legalization after the hold repair now moves 5,882.9 um in all (run
5k: 38,680.6 um), still at most 31.7 um, and the tree stage ends with
setup and hold met for the first time at the top: +7.2 ps and +4.7 ps at FF (the
hold margin is 5 ps), against run 5k's -58.8 ps and -0.9 ps at FF. The trim
changed three cells. The stage database holds 4,686 hold cells (4,683 HB4)
where the resizer's line reads 27, the same miscount as in the first
section.

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - Run 5i
     - Run 5k
     - Run 5l
   * - Setup WNS / TNS, hold at FF (ps)
     - -63.3 / -5,348.7 / +2.8
     - -58.8 / -5,526.9 / -0.9
     - +7.2 / 0.0 / +4.7
   * - Legalization after the hold repair: total, largest move (um)
     - 41,739.9 / 42.8
     - 38,680.6 / 31.9
     - 5,882.9 / 31.7
   * - Hold cells in the database
     - 4,666
     - not read
     - 4,686
   * - Port registers from the mean, SS (47.05 ps allowed)
     - within 33.9 ps
     - within 29.3 ps
     - within 26.9 ps
   * - Cells
     - 65,356
     - 64,810
     - 64,470
   * - Stage time (s)
     - 1,772
     - 1,771
     - 1,047

Run 5l: global route stage
--------------------------

Run 5l's global route stage closed at setup +2.4 ps, TNS 0.0 ps and hold
+2.4 ps at FF with no overflow, in 2,548 s:

.. code-block:: text

   flow: gas_top: 1029 s: 5_grt_routed setup WNS -35.8 ps TNS -4611.6 ps (slow), hold WNS -21.7 ps (fast)
   [INFO RSZ-0046] Found 699 endpoints with hold violations.
   flow: gas_top: 2468 s: trimmed 0 of 0 hold cells on paths under the setup margin, by 0 sizes in all
   hold leftovers: 0 delay cells inserted, 0 endpoints without setup room, 0 on nets kept from repair
   flow: gas_top: 2506 s: setup round 1 of 2 on the routed repair: WNS 2.4 ps
   flow: gas_top: 2545 s: 5_grt setup WNS 2.4 ps TNS 0.0 ps (slow), hold WNS 2.4 ps (fast)

The first round found the WNS positive on the routes of the legalized
cells, so the stage ran no round of repair: the repair's result held
through legalization, where in run 5d's probe and run 5f the repair's own
table ended at +2.7 ps and +4.0 ps and the routes of the legalized cells
read -60.8 ps and -45.3 ps (:doc:`top_seventh_pass`). Hold stands at +2.4 ps at FF, positive but under the 5 ps margin that the
repair aims at.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5i
     - Run 5l
   * - First global route: setup WNS / TNS, hold at FF (ps)
     - -64.1 / -10,210.6 / -32.8
     - -35.8 / -4,611.6 / -21.7
   * - First global route's time (s)
     - 3,506
     - 1,005
   * - Before the first round (ps)
     - -50.2
     - +2.4
   * - Stage end: setup WNS / TNS, hold at FF (ps)
     - -6.8 / -11.9 / -15.4
     - +2.4 / 0.0 / +2.4
   * - Overflow
     - 0
     - 0
   * - Route usage, M6 / M7 / all layers
     - 37.84% / 11.44% / 25.45%
     - 35.05% / 8.10% / 22.90%
   * - Wire length of the global routes (um)
     - 2,490,299
     - 2,230,994
   * - Cells after the stage
     - 66,190
     - 65,522
   * - Stage time (s)
     - 5,625
     - 2,548

Its least setup slacks are the return crossbar into tile 7 (+2.4 to
+10.0 ps, 82 to 130 ps of wire) and bank unit 11's SRAM addresses (+9.9 ps):

.. code-block:: text

   slack depth  cell_ps  wire_ps  largest stage                 startpoint -> endpoint
     2.4     8    356.1     82.0  BUFx5_ASAP7_75t_L 60          bank_read_data[595]$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[307]
     5.0    10    375.6    117.3  BUFx5_ASAP7_75t_L 57          u_bank[1].u_unit.half_select$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[45]
     7.8     7    344.2    130.4  BUFx5_ASAP7_75t_L 67          bank_read_data[173]$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[77]
     9.9    16    652.7     21.2  OA222x2_ASAP7_75t_R 69        u_bank[11].u_unit.u_arbiter.after_last[1]$_SDFFE_PN0P_/QN -> u_bank[11].u_sram_b.u_macro/addr_in[4]

This is the first top stage that meets the issue's start for detailed
routing: no overflow, setup met and hold met. Run 5l's global route
database, with the new cells in the bank units' fences (orange) and the
pass-through's (green):

.. image:: pictures/gas_top_global_routed_5l.png

Detailed route of run 5i
------------------------

Run 5i's stage database (setup -6.8 ps, hold -15.4 ps at FF, no overflow) was
routed in detail from 13:05; it was stopped after iteration 1, once run
5l's global route stage, which meets setup and hold, had ended:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49238.
   [INFO DRT-0267] cpu time = 07:44:38, elapsed time = 01:00:18, memory = 22872.30 (MB), peak = 25654.93 (MB)
   [INFO DRT-0199]   Number of violations = 21946.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    753      0    790      0    139      0    203      0
   EOL                  0    447      0    415      0    616      0    172      0     82      0     35
   Metal Spacing       27    328      0   2867      0   1038      0    357      0    392      0     82
   Recheck              6    322      0    224      0     32      0      3      0      1      0      0
   Short                0   1175     84   1161     25   1442     28    301      5    259      5     44
   eolKeepOut           0   1959      0   1376      0   3306      0    951      0    379      0    115
   [INFO DRT-0267] cpu time = 09:15:41, elapsed time = 01:12:00, memory = 24979.27 (MB), peak = 27515.35 (MB)

The probe scripts of the previous record binned the router's report of
iteration 1 against the floorplan:

.. list-table::
   :header-rows: 1

   * - Figure after iteration 1
     - Run 5d
     - Run 5i
   * - Violations (router's count / report's)
     - 35,057 / 31,225
     - 21,946 / 21,946
   * - In the band between the SRAM rows, outside the fences
     - 18,482
     - 19,462
   * - In the bank units' fences
     - 12,261
     - 2,007
   * - In the fences of bank units 5, 7, 8, 9, 11, 15
     - 1,363 to 2,595 each
     - 44 to 210 each
   * - Involving VDD or VSS
     - 5,049
     - 4,272
   * - Fullest 20 um bins (x, y)
     - (320, 160) 3,611; (380, 160) 3,125; (240, 160) 1,653
     - (320, 160) 3,948; (240, 160) 2,022; (320, 120) 1,465
   * - Iteration times (min)
     - 62, 93
     - 60, 72

Holding the clock gates in place cleared the six mouths (12,261 to 2,007
violations in the fences), and the band beside bank units 2 to 5, which
the placement density of 0.40 addresses in run 5l, still holds 19,462. On
run 5l's global route database the fullest 10 um bin holds 14 signal pins
per um2 and one bin holds 14 or more (run 5i: 20 and 17); the bins at 10
or more rose from 40 to 52, most of them in the fence columns, where the
hold and clock cells now stay.

Detailed route of run 5l
------------------------

Run 5l's stage database (setup +2.4 ps, hold +2.4 ps at FF, no overflow) was
routed in detail from 15:28:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31787.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    484      0    855      0    181      0    240      0
   EOL                  0      0   1115      0    405      0    457      0     86      0     93      0     31
   Metal Spacing       32      0    566      0   3494      0    972      0    361      0    662      0    115
   Recheck              9      0   2182      0   1670      0    997      0    370      0     91      0     16
   Short                0      1   2687     91    996     36   1148     65    773      9    663     19     84
   eolKeepOut           0      0   5334      0   1303      0   2270      0    352      0    364      0    107
   [INFO DRT-0267] cpu time = 04:42:11, elapsed time = 00:38:24, memory = 22357.04 (MB), peak = 24696.64 (MB)

.. list-table::
   :header-rows: 1

   * - Figure after iteration 0
     - Clean run
     - Run 5d
     - Run 5i
     - Run 5l
   * - Violations
     - 26,927 (19 min)
     - 60,441 (62 min)
     - 49,238 (60 min)
     - 31,787 (38 min)
   * - Wire, all layers (um)
     - not in the record
     - not in the record
     - 2,352,368
     - 2,121,221
   * - M6 / M7 wire (um)
     - 333,666 / 181,747
     - 535,169 / 303,209
     - 517,127 / 275,323
     - 465,820 / 183,320

Iteration 1 left 8,505 violations in 53 minutes (run 5i: 21,946 in 72;
the clean run: 7,286 after iteration 2):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8505.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    244      0    320      0     43      0     60      0
   EOL                  0    306      0    155      0    195      0     17      0      6      0      0
   Metal Spacing       19    142      0   1903      0    318      0     55      0     89      0      7
   Recheck              3    266      0    231      0     31      0      0      0      0      0      0
   Short                0    466     20    390      4    332      3     29      2     50      0      2
   eolKeepOut           0   1278      0    505      0    891      0     90      0     33      0      0
   [INFO DRT-0267] cpu time = 06:35:37, elapsed time = 00:53:04, memory = 22379.40 (MB), peak = 25403.86 (MB)

Binned as before, its report of iteration 1 puts 4,691 in the band between
the SRAM rows (run 5i: 19,462), 3,543 in the bank units' fences (2,007),
191 in the channels between the SRAMs and the tiles, 49 at or over an
SRAM and 31 at or over a tile; 2,504 involve VDD or VSS, 1,825 of them on
M3, and 1,733 are metal spacing. The fullest 20 um bins hold 528
((320, 160)), 504 ((340, 160)) and 444 ((240, 160)), against 3,948 and
2,022 in run 5i. The fences, which now keep the hold and clock cells,
hold more than in run 5i. Its later iterations were running when this
record was written.

Not done
--------

* No top has been routed in detail to the end; run 5l's detailed route was
  in iteration 2 when this record was written, and its later iterations, the
  ECO, the Vt recovery and the sign-off run on it are not part of it. So
  the north ports' detailed routes (C2), the crossbar and load wires (C3,
  C4), hold and the clocks on detailed routes (C5, C6) and the grid (C7)
  are still not measured on a routed top.
* Run 5l's hold of +2.4 ps at FF at global route is under the repair's 5 ps
  margin; the stage's report of ten hold paths puts the edge stream's
  ports into ``beat_data`` at +2.4 to +4.1 ps at FF (read from the report, the
  paths' delays not read further).
* The band's pin density was judged in 10 um bins of signal pins; the
  3,543 violations in the fences of run 5l were not read to their places
  within the fences.
* The resizer's RSZ-0032 line reads far fewer hold cells than the
  databases hold (381 and 27 against 4,326 and 4,686); why was not read.
* The loss of 10 ps in the legalization after the trim in the probe on run
  5j's database (-4.8 to -14.9 ps) was not read; with the cells in their
  fences, run 5l's tree stage trimmed three cells.
* The repair buffers that legalization moved in and beside the bank units'
  fences in run 5d fit the same mechanism as the hold cells, but their
  moves were not measured again on run 5l.
* Runs 5j and 5k were stopped in their global routes; the density and the
  trim were not judged apart at global route.
