gas_top seventh pass
====================

Run 5d (:doc:`top_sixth_pass`) lost setup between its repair's own table
(-1.4 ps) and the end of its global route stage (-77.5 ps). This record
reads where that went, reads the SRAM clocks on run 5d's routes, changes
both, and judges the change at global route (run 5f). It also routes run
5d's stage database in detail to read the router's violations. The stages
ran ``make gas_top-grt`` and ``make gas_top-route`` with ``THREADS=8`` in
worktrees of main, on run E's tile views; the probes ran at 4 threads on
run 5d's stage database and are not stages of the flow.

Where run 5d's setup went
-------------------------

A probe opened run 5d's stage database, repaired setup on its global
routes as the stage does (incremental route, ``repair_timing -setup``),
and reported timing after each step:

.. code-block:: text

   flow: gas_top:  101 s: probe_loaded setup WNS -77.5 ps TNS -2909.3 ps (slow), hold WNS -1.6 ps (fast)
   flow: gas_top:  273 s: probe_repaired_unlegal setup WNS 2.7 ps TNS 0.0 ps (slow), hold WNS -2.2 ps (fast)
   probe: 82 cells moved more than 5 um by legalization
   probe moved: rebuffer42793 24.3 249966 73170 225666 73170
   flow: gas_top:  281 s: probe_repaired_legal setup WNS 2.7 ps TNS 0.0 ps (slow), hold WNS -2.2 ps (fast)
   flow: gas_top:  318 s: probe_end_incremental setup WNS -60.8 ps TNS -2605.0 ps (slow), hold WNS -2.2 ps (fast)

The repair reaches +2.7 ps in its own view, and the loss comes when the
incremental route is closed. On the path from bank unit 13's arbiter into
its SRAM's ``addr_in[6]`` the clocks are the same before and after; the
data arrives 72.4 ps later because the loads of the repair's nets grew,
for example ``rebuffer42767`` from 1.2 to 3.9 fF and ``_42022_`` from 1.9
to 5.1 fF. ``rebuffer42767`` is one of the repair's buffers that the
legalizer moved 16.0 um. The legalizer moved 82 cells more than 5 um, the
farthest 24.3 um; the 31 farthest are the repair's buffers and clones, all
in or beside the bank units' fences. The repair's parasitics follow the moved
cells only when the incremental route is closed, and a repair after the
legalizer in the same incremental session began from +2.7 ps again. In
run 5d's stage, whose repair inserted and resized far more, the legalizer
moved a cell 92.9 um.

Repeating the repair in rounds that each close the incremental route
halves the TNS and does not bring the WNS back:

.. list-table::
   :header-rows: 1

   * - Probe on run 5d's stage database
     - Setup WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - loaded
     - -77.5
     - -2,909.3
     - -1.6
   * - round 1 (repair, legalize, close the route)
     - -60.8
     - -2,605.0
     - -2.2
   * - round 2
     - -83.5
     - -2,088.8
     - -2.2
   * - round 3
     - -67.9
     - -1,413.6
     - -2.2

Each round's repair ends at +2.7 ps or better in its own table, and each
legalization moves its new buffers again (at most 24.3, 23.2 and 22.7 um).
The worst paths after the third round are bank unit 13's into its SRAMs'
``addr_in``, 21 to 23 gates with 700 ps of cells. The stage now repairs
setup in two such rounds after its first repair (commit 8f86a45,
``route_repair_rounds 2``).

The SRAM clocks on run 5d's routes
----------------------------------

A probe read each SRAM's clock arrival at SS on run 5d's stage database
against its bank unit's mean register arrival, with the worst setup slack
into the SRAM's inputs and out of its clock pin, and the worst hold slack
into its inputs at FF:

.. list-table::
   :header-rows: 1

   * - Figure (32 SRAMs)
     - Least
     - Most
   * - SRAM clock lead on its bank unit's registers, SS (ps)
     - 66.0
     - 96.5
   * - Setup slack into the SRAM's inputs (ps)
     - -77.5
     - 16.2
   * - Setup slack from the SRAM's clock pin (ps)
     - 515.6
     - 656.1
   * - Hold slack into the SRAM's inputs, FF (ps)
     - 25.2
     - 55.9

The tree had hung the SRAMs 60 ps ahead; on the routes they lead by 66 to
97 ps. The 120 ps of the sixth pass's record was read against the
launching register of the worst path, which clocks 69 ps after its bank
unit's mean through one of the added leaf parents (``clock_leaf_branch_49``),
not against the bank unit's mean. The SRAMs' own outputs have more than
500 ps to spare, and the lead at FF is about a quarter of that at SS
(-2.4 to 30.5 ps after run 5c's tree for 60 ps at SS), so the tree now
hangs the SRAMs 20 ps ahead (commit 2f55ccb). Run 5f's tree put them
-17.6 to +6.5 ps ahead at FF.

Run 5f: global route stage
--------------------------

Run 5f starts from run 5c's scan database (the stages before the tree are
unchanged) at commit 8f86a45, with both changes: the SRAMs hung 20 ps
ahead, and two setup rounds after the repair. It closed its global route
stage at setup -28.5 ps, TNS -91.2 ps and hold -5.3 ps at FF, with no overflow:

.. code-block:: text

   flow: gas_top:  597 s: hung 32 SRAM clock pins -16.1 to +23.0 ps from 20 ps ahead of their bank units, with 49 delay buffers in the chains
   flow: gas_top:  600 s: SRAM clock pins lead their bank units by -17.6 to 6.5 ps at fast
   flow: gas_top: 1656 s: 5_cts setup WNS -48.8 ps TNS -3293.5 ps (slow), hold WNS -0.5 ps (fast)
   flow: gas_top: 4584 s: 5_grt_routed setup WNS -66.9 ps TNS -11288.1 ps (slow), hold WNS -18.1 ps (fast)
   final |       0 |    1104 |      247 |      2 |    35 |    +0.0% |    4.024 |        0.0 |        0.0 |      5 | tile_slot\[7\].u_tile/return_data[312]
   flow: gas_top: 6690 s: setup round 1 of 2 on the routed repair: WNS -45.3 ps
   flow: gas_top: 6811 s: setup round 2 of 2 on the routed repair: WNS -25.1 ps
   flow: gas_top: 6924 s: 5_grt setup WNS -28.5 ps TNS -91.2 ps (slow), hold WNS -5.3 ps (fast)

The WNS read before the first round (-45.3 ps) is the point where run 5d
ended its stage (-77.5 ps), so the lower lead gained about 32 ps there and
the two rounds about 20 ps more; the stage's last figure is read after the
constraints are read again on the routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5d
     - Run 5f
   * - SRAM lead set at the tree (SS)
     - 60 ps
     - 20 ps
   * - Setup / hold after the tree (ps, hold at FF)
     - -49.6 / +4.4
     - -48.8 / -0.5
   * - First global route: setup WNS / TNS, hold at FF (ps)
     - -62.5 / -12,369.5 / -19.3
     - -66.9 / -11,288.1 / -18.1
   * - Repair's own setup table at its end (ps)
     - -1.4
     - +4.0
   * - After the repair's route is closed (ps)
     - -77.5 (stage end)
     - -45.3, then -25.1 after round 1
   * - Stage end: setup WNS / TNS, hold at FF (ps)
     - -77.5 / -2,909.3 / -1.6
     - -28.5 / -91.2 / -5.3
   * - Overflow
     - 0
     - 0
   * - Cells after the stage
     - 64,889
     - 66,038
   * - Stage time (s)
     - 5,798
     - 6,928
   * - SRAM lead on the routes, SS (probe)
     - 66.0 to 96.5 ps
     - 18.5 to 70.8 ps
   * - Hold into the SRAMs at FF on the routes (probe)
     - 25.2 to 55.9 ps
     - 16.6 to 54.8 ps
   * - Port registers from the mean on the routes, SS (probe; 47.05 ps allowed)
     - within 45.4 ps
     - within 36.4 ps (FF: -13.6 to +38.8 ps)

Nine endpoints miss. The worst is the return crossbar again, bank unit
15's ``half_select`` into tile 4's ``return_data[487]`` with 116.6 ps of
wire; the next eight are bank unit 13's arbiter into its SRAMs'
``addr_in`` (-19.2 to -0.8 ps), where SRAM ``u_bank[13].u_sram_b`` leads
by 70.8 ps on the routes against 49.1 ps for its pair:

.. code-block:: text

   slack depth  cell_ps  wire_ps  largest stage                 startpoint -> endpoint
   -28.5    10    439.9    116.6  BUFx5_ASAP7_75t_L 73          u_bank[15].u_unit.half_select$_DFF_P_/QN -> tile_slot[4].u_tile/return_data[487]
   -19.2    20    657.6     21.0  AOI22x1_ASAP7_75t_SL 54       u_bank[13].u_unit.occupied[2]$_SDFF_PN0_/QN -> u_bank[13].u_sram_b.u_macro/addr_in[5]
   -16.0    19    650.1     25.3  AOI22x1_ASAP7_75t_SL 54       u_bank[13].u_unit.occupied[2]$_SDFF_PN0_/QN -> u_bank[13].u_sram_b.u_macro/addr_in[6]

Run 5f's global route database, drawn by ``flow/gas_top/picture.tcl``
(``PICTURE_STAGE=5_grt``), with the bank units' fences in yellow and their
cells in orange:

.. image:: pictures/gas_top_global_routed_5f.png

The hold misses are nine pass-through registers of the forward path at
FF, ``u_pass_through.forward_west[94]`` the worst at -5.3 ps, from the
``forward_in`` port (probe, ``report_checks -path_delay min`` at FF).

This is the first top stage within about 30 ps of setup with no overflow;
the issue's start for detailed routing asks about 20 ps and hold met, and
hold stands at -5.3 ps at FF.

Detailed route of run 5d
------------------------

Run 5d's stage database (setup -77.5 ps, hold -1.6 ps at FF, no overflow) was
routed in detail:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 60441.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1461      0   1473      0    313      0    698      0
   EOL                  0   1648      0   1040      0   1209      0    385      0    237      0     72
   Metal Spacing       45   1063      0   5001      0   2135      0    869      0   1530      0    404
   Recheck             12   2222      0   1883      0   1545      0    718      0    253      0     76
   Short                0   4300    264   2495     79   2923    130   1151     39   1345     91    562
   eolKeepOut           0   7347      0   3318      0   6603      0   2028      0   1183      0    290
   [INFO DRT-0267] cpu time = 07:55:58, elapsed time = 01:02:15, memory = 22640.48 (MB), peak = 25518.47 (MB)

.. list-table::
   :header-rows: 1

   * - Figure after iteration 0
     - Clean run
     - Run 5b
     - Run 5d
   * - Violations
     - 26,927 (19 min)
     - 62,799 (52 min)
     - 60,441 (62 min)
   * - M6 / M7 wire (um)
     - 333,666 / 181,747
     - 446,026 / 219,857
     - 535,169 / 303,209

Iteration 1 left 35,057 violations in 93 minutes (run 5b: 35,482):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 35057.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1229      0   1122      0    153      0    249      0
   EOL                  0    949      0    876      0    899      0    302      0    103      0     36
   Metal Spacing       30    692      0   3776      0   1308      0    531      0    405      0     88
   Short                0   2283    169   2069     49   2097     48    543     10    365     21     68
   eolKeepOut           0   3789      0   2760      0   4993      0   1601      0    570      0    119
   [INFO DRT-0267] cpu time = 11:26:23, elapsed time = 01:33:10, memory = 24408.38 (MB), peak = 28295.38 (MB)

The router now writes its report after every iteration from iteration 1
(commit ec15449; it writes none for iteration 0). Its report of iteration
1 lists 31,225 violations with their places (the difference to the
router's count was not read). A probe script binned them against the
floorplan of run 5d's database:

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
   * - the band between the SRAM rows, outside the fences
     - 18,482 (59%)
   * - the bank units' fences
     - 12,261 (39%)
   * - the channels between the SRAMs and the tiles
     - 370
   * - at or over an SRAM, at or over a tile
     - 76, 36

By layer they stand mostly on M2 to M4 (7,253, 9,056 and 7,846), with
2,466 on M5, 1,253 on M6 and 263 on M7, and 1,278 and 1,170 on V3 and V4;
5,049 of them involve VDD or VSS, 4,657 of those on M3 and M4 beside the
grid's M2 to M5 stacks. They are not spread over the band. Six of the
sixteen fences hold 10,923 of the fences' 12,261, nearly all in their
mouths, the 10 um of each fence that reaches into the band, and the
fullest 20 um bins lie in the band beside the mouths of bank units 3 to
5 (x 320 to 340 um, y 160 to 180 um: 3,611; x 380 to 400 um: 3,125;
x 240 to 260 um: 1,653). A second probe measured the cells and their
signal pins in each mouth and in the band within 10 um of it:

.. list-table::
   :header-rows: 1

   * - Bank units
     - Violations in the fence (iteration 1)
     - Mouth: cell area, signal pins per um2
     - Band beside the mouth: cell area, pins per um2
   * - 5, 7, 8, 9, 11, 15
     - 1,363 to 2,595 each
     - 35 to 37%, 12.6 to 13.2
     - 32 to 64%, 4.8 to 10.4
   * - 0, 1, 2, 3, 4, 6, 10, 12, 13, 14
     - 52 to 264 each
     - 18 to 25%, 5.7 to 8.1
     - 34 to 70%, 4.9 to 14.0 (banks 2 to 4: 65 to 70%, 10.5 to 14.0)

The violations stand where the signal pins are densest, at 10 to 14 pins
per um2: the mouths of six fences and the band beside bank units 2 to 5,
where the global router saw no overflow. Upper-layer violations (M5 to
M7, V5 and V6) are 4,415 of the 31,225, so the resistance-aware route's
extra wire on M6 and M7 is not where most of them stand, though it was not
run without it.

Why six mouths are crowded
--------------------------

The same probe on run 5f's stage databases (whose placement is run 5d's)
shows when the six mouths fill:

.. list-table::
   :header-rows: 1

   * - Signal pins per um2 in the mouths
     - Bank units 5, 7, 8, 9, 11, 15
     - The other ten
   * - after scan insertion (``4_scan``)
     - 4.8 to 7.5
     - 5.6 to 8.0
   * - after the clock tree (``5_cts``)
     - 12.6 to 13.2
     - 5.7 to 8.1

Comparing each cell's place before and after the tree stage, 353 cells
of bank unit 8 left its fence column (the part beside the SRAMs) for the
mouth, moving 6.2 to 20.5 um (median 15.5 um), and no new cell stood in the column. A probe
repeated the stage's first steps on the scan database: a plain
legalization of that database moves nothing; the tree builder
(``clock_tree_synthesis``) moves all 321 clock gates, some of them onto
the SRAMs (bank unit 8's ``u_read_gate`` from 62.4, 101.0 um to 76.9,
107.5 um, inside ``u_bank[8].u_sram_b``); and the legalization in
``compact_leaves`` then moves 57,292 um in all and pushes the columns'
cells into the mouths. With the gates put back where placement left them
before that legalization, the same probe moved 11,561 um in all and no
cell out of the six columns:

.. code-block:: text

   probe: clock gates moved by the tree builder and put back: 321 of 321
   total displacement      11560.8 u
   max displacement           32.4 u

The tree stage now puts the clock gates back before its legalization
(commit 4a87cd0). Run 5g, run 5f's flow with one site of placement padding
(uncommitted), was stopped in its placement once the cause was found.

Run 5h: the clock gates put back
--------------------------------

Run 5h is run 5f's flow with that change (commit 4a87cd0), from run 5f's
scan database. Its tree stage left the six mouths as scan insertion had
them, and its timing after the tree is worse than run 5f's:

.. code-block:: text

   flow: gas_top:   47 s: put 321 of 321 clock gates back where placement left them
   flow: gas_top:  549 s: 5_cts_tree clock at slow: registers 384.9 to 768.5 ps, mean 668.2 ps, port registers within 44.8 ps of the mean
   flow: gas_top: 1497 s: 5_cts setup WNS -87.9 ps TNS -3851.6 ps (slow), hold WNS -1.1 ps (fast)
   flow: gas_top: 1505 s: 5_cts clock at slow: registers 384.9 to 768.5 ps, mean 668.3 ps, port registers within 44.7 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - Run 5f
     - Run 5h
   * - Displacement of the first legalization (um)
     - 57,292.5
     - 11,560.8
   * - Signal pins per um2 in the mouths of bank units 5, 7, 8, 9, 11, 15
     - 12.6 to 13.2
     - 4.8 to 7.5
   * - Signal pins per um2 in the other ten mouths
     - 5.7 to 8.1
     - 5.6 to 8.0
   * - Setup WNS / TNS, hold at FF (ps)
     - -48.8 / -3,293.5 / -0.5
     - -87.9 / -3,851.6 / -1.1
   * - Hold buffers inserted by the stage's repair
     - 381
     - 4,481
   * - Port registers from the mean, SS (47.05 ps allowed)
     - within 33.6 ps
     - within 44.7 ps
   * - Cells
     - 64,958
     - 65,082

Its worst paths are bank unit 15's ``write_valid`` register into its
SRAM's ``addr_in`` through three HB4 hold cells of 166.6 to 174.5 ps, from
-87.9 ps. A probe read that path: at FF the SRAM's clock arrives 82 ps
after the gated slot registers' (``slot[15].address[0]`` at 439.4 ps, the
SRAM at 521.6 ps), so the hold repair put the delay cells on the address
that the slower ``write_valid`` path shares. The builder had balanced each
gated branch from the place it had moved its gate to, and putting the gate
back left that branch off balance. Run 5h was stopped in its global route.

Run 5i: the clock gates held in place
-------------------------------------

A probe showed that the tree builder moves none of the gates when their
placement status is FIRM, so the tree stage now holds them so while the
tree is built and frees them after it (commit 4dc5a7a). Run 5i is run 5f's
flow with that change, from run 5f's scan database:

.. code-block:: text

   flow: gas_top:   84 s: put 0 of 321 clock gates back where placement left them
   flow: gas_top:  896 s: 5_cts_tree clock at slow: registers 393.6 to 764.6 ps, mean 678.8 ps, port registers within 31.0 ps of the mean
   flow: gas_top: 1772 s: 5_cts setup WNS -63.3 ps TNS -5348.7 ps (slow), hold WNS 2.8 ps (fast)
   flow: gas_top: 1781 s: 5_cts clock at slow: registers 393.6 to 764.6 ps, mean 678.9 ps, port registers within 33.9 ps of the mean

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - Run 5f
     - Run 5h
     - Run 5i
   * - Displacement of the first legalization (um)
     - 57,292.5
     - 11,560.8
     - 12,222.6
   * - Signal pins per um2 in the six mouths / the other ten
     - 12.6 to 13.2 / 5.7 to 8.1
     - 4.8 to 7.5 / 5.6 to 8.0
     - 4.8 to 7.5 / 5.6 to 8.0
   * - Setup WNS / TNS, hold at FF (ps)
     - -48.8 / -3,293.5 / -0.5
     - -87.9 / -3,851.6 / -1.1
     - -63.3 / -5,348.7 / +2.8
   * - Hold buffers inserted by the stage's repair
     - 381
     - 4,481
     - 4,666
   * - Port registers from the mean, SS (47.05 ps allowed)
     - within 33.6 ps
     - within 44.7 ps
     - within 33.9 ps
   * - Cells
     - 64,958
     - 65,082
     - 65,356

Run 5i's worst paths after the tree are the port paths that run 5f's tree
also led with, through HB4 hold cells (``forward_in[10]`` into the
pass-through's west stage, -63.3 ps; ``edge_tdata`` into ``beat_data``,
-60.2 ps); see the pending row ``top_forward_in_hold``. Its global route
stage was still running when this record was written, and its figures and
detailed route are not part of it. Run 5d's detailed route goes on after
this record.

The global routes of run 5d
---------------------------

A probe summed run 5d's route guides by layer and counted the signal nets
whose guides reach M6 or M7, by the half-perimeter of their pins:

.. list-table::
   :header-rows: 1

   * - Half-perimeter
     - Nets
     - On M6 or M7
   * - under 10 um
     - 29,263
     - 1,989
   * - 10 to 30 um
     - 12,737
     - 4,427
   * - 30 to 100 um
     - 22,022
     - 10,405
   * - 100 um and over
     - 4,067
     - 2,981

The guides run 581,500 um on M6, more than on any other layer (M2 to M5:
506,563, 533,009, 411,838 and 422,277 um; M7: 320,577 um), while the
global router's own table puts M6 at 37.9% of its resources and the whole
top at 25.6%. Of the 6,416 nets under 30 um that reach M6 or M7, 992
stand in the bank units' fences and the rest along the band. Each such
net takes a stack of vias from M1 to M6 at both ends.

Not done
--------

* No top has been routed in detail to the end: run 5d's detailed route
  stood at 35,057 violations after iteration 1, with seven iterations to
  go at the level's limit, and run 5f, the first stage near the start
  that the issue sets for detailed routing (setup -28.5 ps, hold -5.3 ps at FF),
  was not routed in detail, since one detailed route at a time fits this
  machine's memory and run 5d's was running. So the north ports' detailed
  routes (C2), the crossbar and load wires (C3, C4), the clocks (C6) and
  the grid (C7) are still not measured on a routed top, and the repair ECO
  (commit 08b3eb5) has not run.
* The detailed router's violations are located (pin density at six fence
  mouths and beside banks 2 to 5), and the six mouths' crowding is traced
  to the clock gates' moves in the tree stage; the gates are now held in
  place while the tree is built (commit 4dc5a7a), which ran through run
  5i's tree stage only (mouths as placed, setup -63.3 ps against run 5f's
  -48.8 ps, TNS -5,348.7 ps against -3,293.5 ps, 4,666 hold buffers
  against 381), and has not reached a global or detailed route; the band
  beside banks 2 to 5, dense
  already after scan insertion (9.0 to 12.7 pins per um2), has no fix.
* The repair rounds do not converge on the WNS (probe: -60.8, -83.5,
  -67.9 ps), since each legalization moves the new buffers again (up to
  24.3 um); whether the clock gates' fix changes that is not measured.
* The SRAM chains are still tuned on placement parasitics, and on run
  5f's routes one SRAM (``u_bank[13].u_sram_b``) leads its pair by 21.7 ps;
  its address paths are among the nine setup misses.
* The nine hold misses at the pass-through's forward_west registers
  (-5.3 ps at FF) come from the ``forward_in`` port, whose nets the top keeps
  from repair on the global routes.
