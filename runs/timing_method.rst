Timing method: tile OCV, hold at both corners, one set of ECO margins
=====================================================================

Three parts of the timing method were weaker than the specification's
targets. The tile's Liberty views fold its clock insertion and input paths
into setup and hold arcs that the top's 5% derates never reach, so every
path into a tile was timed about 5% of that sum optimistic. The flow of
both levels judged, repaired and guarded hold at FF alone, while the clean
run's worst hold at sign-off was at SS (-142.4 ps against -134.3 ps at FF,
:doc:`make_signoff_clean`). And the top's ECO method and margins were set
three times, the last with 0 ps of setup and 2 ps of hold margin, less
than the tile keeps. This record covers the tile's run F and the top's run
5n, both at the changed method.

Changes
-------

* Hold is judged at SS and FF in every stage summary, in the leftover hold
  repair, in the Vt ECO's hold guard and in the Vt recovery, which take the
  worst over both corners (commit 376d2f3).
* Each level's ECO method and margins stand once, in its ECO settings. The
  top takes the tile's margins, 5 ps of setup and 8 ps of hold, and the Vt
  recovery of both levels keeps the ECO's margins (commit 376d2f3).
* The top's constraints give each tile's clock pin 22 ps of setup and
  21 ps of hold uncertainty on top of the clock's 28 ps and 8 ps, and
  ``make tile-ocv`` checks these margins against the tile's final database
  at each corner (commit 741ff8f).
* The top's clock stage had stopped on its first run at these
  constraints: they named the tiles' clock pins ``tile_clock_pins``, the
  name of the clock stage's own list, and the stage sources the
  constraints again after the tree (``Invalid method``). The constraints
  use names of their own since commit 19d8280.

Run F: the tile
---------------

Run F built the tile from synthesis at commit 376d2f3 with ``make
gas_tile-views THREADS=8`` on cores 0 to 7, on a machine of 15 cores
(AMD EPYC, 47 GB). Its stage summaries now give hold at both corners:

.. code-block:: text

   flow: gas_tile:  116 s: 5_cts setup WNS -14.3 ps TNS -49.5 ps (slow), hold WNS 12.0 ps (slow), 1.5 ps (fast)
   flow: gas_tile:  193 s: 5_grt setup WNS -3.4 ps TNS -3.4 ps (slow), hold WNS 15.9 ps (slow), 8.8 ps (fast)
   flow: gas_tile:   48 s: 5_eco_before setup WNS -1.4 ps TNS -1.4 ps (slow), hold WNS 17.1 ps (slow), 5.4 ps (fast)
   flow: gas_tile:  207 s: 5_eco setup WNS 7.0 ps TNS 0.0 ps (slow), hold WNS 17.1 ps (slow), 7.9 ps (fast)
   flow: gas_tile:  121 s: after: setup WNS 5.1 ps TNS 0.0 ps (slow), hold WNS 16.7 ps TNS 0.0 ps (slow), hold WNS 7.9 ps TNS 0.0 ps (fast)

The detailed route took 3,764 s and left 15,197, 3,248, 2,489, 56, 9, 9
and 0 violations after its iterations. The figures at FF equal run E's
(:doc:`tile_scan_enable`), so FF was already the tile's binding hold
corner. The Vt recovery took the mix from 18.3% SLVT and 55.4% RVT to 0.9%
and 78.2% of 32,519 cells.

``signoff run signoff/gas_tile.toml -j 7`` on cores 8 to 14, with the lock
beside the worktree:

.. code-block:: text

   figures: bench_edges_per_cycle=9.666 bench_cycles=6819 synth_cells=28533 die_area_um2=7579.3 core_area_um2=7185 cell_area_um2=4920.1 wire_length_um=2.019e+05 power_mw=4.6674 period_ns=0.941 setup_slack_ns=0.005068 hold_slack_ns=0.007935 timed_endpoints=20018 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gas_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off, func (ps)
     - SS
     - TT
     - FF
   * - Setup
     - +5.1
     - +82.7
     - +126.3
   * - Hold
     - +16.7
     - +13.0
     - +7.9

The worst hold at SS is ``lane0_busy[7]`` into a scan input and at FF
``row_destination[6]`` into a scan input; ``shift`` gives the same hold.
IR drop is 0.42% (VSS), port skew 25.2 ps at SS and the worst slew 297 ps
at SS against 320 ps. The picture ``runs/pictures/gas_tile_routed.png`` is
run F's routed tile, drawn by ``make gas_tile-picture-routed``.

The tile's OCV at its inputs
----------------------------

``make tile-ocv`` on run F's final database, with ``scan_en`` held low as
both of the top's modes hold it:

.. code-block:: text

   tile_ocv: PASS setup at slow   818 endpoints, largest sum 428.6 ps at damping[2]$_DFF_P_/D (insertion 252.9 ps), needs 21.4 ps, top gives 22.0 ps
   tile_ocv: PASS hold  at slow   818 endpoints, largest sum 417.3 ps at return_valid_reg[5]$_SDFF_PN0_/D (insertion 251.6 ps), needs 20.9 ps, top gives 21.0 ps
   tile_ocv: PASS hold  at fast   818 endpoints, largest sum 238.4 ps at return_valid_reg[12]$_SDFF_PN0_/D (insertion 153.3 ps), needs 11.9 ps, top gives 21.0 ps

Hold at SS binds, so the hold margin is sized to it and is 9.1 ps larger
than FF needs. With the setup margin set to 0 in a copy of the top's
clocks the script fails (``tile_ocv: FAIL setup at slow``, exit 2), and
with a margin of 16 ps it failed as well. Without ``scan_en`` held the
scan enable paths gave sums of up to 1,081.8 ps, which neither mode times.
The margin rests on the sums of one tile. A change of the tile's clock
tree or input paths needs the script again, and it runs in ``make
signoff``.

Run 5n: the top to its global routes
------------------------------------

Run 5n built the top from synthesis at commit 19d8280 with ``make
gas_top-grt THREADS=8`` on cores 0 to 7, on run F's views. The tiles'
margins act from placement on, and the stage summaries give hold at both
corners:

.. code-block:: text

   flow: gas_top:  548 s: 4_place setup WNS -39.7 ps TNS -719.0 ps (slow), hold WNS 1.0 ps (slow), -10.4 ps (fast)
   flow: gas_top:  106 s: 4_scan setup WNS -351.9 ps TNS -24943.8 ps (slow), hold WNS 12.3 ps (slow), -6.5 ps (fast)
   flow: gas_top:  516 s: hung 8 tile clock pins -7.2 to +14.6 ps from 274.3 ps ahead of the mean, the tile's insertion delay
   flow: gas_top:  518 s: SRAM clock pins lead their bank units by 8.6 to 33.2 ps at slow
   flow: gas_top:  520 s: SRAM clock pins lead their bank units by -8.0 to 18.8 ps at fast
   flow: gas_top:  567 s: 5_cts_tree setup WNS -133.1 ps TNS -46716.3 ps (slow), hold WNS -90.2 ps (slow), -69.2 ps (fast)
   flow: gas_top: 1212 s: 5_cts setup WNS 7.0 ps TNS 0.0 ps (slow), hold WNS 10.3 ps (slow), 4.8 ps (fast)
   flow: gas_top:  884 s: 5_grt_routed setup WNS -37.7 ps TNS -5087.8 ps (slow), hold WNS -18.0 ps (slow), -27.1 ps (fast)
   flow: gas_top: 2396 s: setup round 2 of 2 on the routed repair: WNS 10.1 ps
   flow: gas_top: 2441 s: 5_grt setup WNS 10.1 ps TNS 0.0 ps (slow), hold WNS 5.6 ps (slow), -1.1 ps (fast)

The global route has no overflow (M6 the fullest layer at 36.1%). After
the tree, before repair, hold at SS (-90.2 ps) was worse than at FF
(-69.2 ps), which the flow did not print before. After the stage the worst
hold at SS is the load word's copy in ``u_load_unload`` (+5.6 ps), and at
FF ``u_load_unload.load_copy[1].data_copy[10]`` into ``bank_read_data[188]``
(-1.1 ps), which the ECO on extracted parasitics is left to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5m (earlier flow)
     - Run 5n
   * - Tree stage end: setup WNS / TNS (ps)
     - +7.2 / 0.0
     - +7.0 / 0.0
   * - Tree stage end: hold at SS / FF (ps)
     - not printed / +4.7
     - +10.3 / +4.8
   * - First global route: setup WNS, hold at SS / FF (ps)
     - -38.6, not printed / -18.9
     - -37.7, -18.0 / -27.1
   * - Global route stage end: setup WNS / TNS (ps)
     - +3.3 / 0.0
     - +10.1 / 0.0
   * - Global route stage end: hold at SS / FF (ps)
     - not printed / +2.1
     - +5.6 / -1.1
   * - Overflow
     - 0
     - 0
   * - Cells after the stage
     - 65,406
     - 65,983
   * - Stage times: placement, scan, tree, global route (s)
     - 1,161, 236, 2,319, 5,028
     - 551, 109, 1,222, 2,447

A probe on the stage's database (global-route parasitics, the flow's
constraints) read the paths into the tiles' 6,904 input pins other than
``clk``. Each captures with 50 ps of setup and 29 ps of hold uncertainty:

.. code-block:: text

   Startpoint: u_bank[14].u_unit.half_select$_DFF_P_
   Endpoint: tile_slot[4].u_tile (rising edge-triggered flip-flop clocked by clk)
   Corner: slow
     41.7 1236.4 v tile_link_4_return_data_474__buffer/Y (BUFx3_ASAP7_75t_L)
      5.3 1241.7 v tile_slot[4].u_tile/return_data[474] (gas_tile)
    941.0  941.0   clock clk (rise edge)
    303.4 1244.4   clock network delay (propagated)
    -50.0 1194.4   clock uncertainty
           10.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Paths into the tiles, run 5n's global routes (ps)
     - Slack
     - Worst path
   * - Setup at SS
     - +10.1
     - bank unit 14's half select into tile 4's ``return_data[474]``
   * - Hold at SS
     - +69.1
     - tile 4's ``scan_out[6]`` into tile 5's ``scan_in[6]``
   * - Hold at FF
     - +26.3
     - tile 4's ``scan_out[7]`` into tile 5's ``scan_in[7]``

The return crossbar, which held +2.4 ps in run 5l without the margin, is
again the top's worst setup path and meets the margin. These are global
route figures and rest on the tiles' Liberty views and the SRAM's
typical-only view, so they are estimates. The picture
``runs/pictures/gas_top_global_routed_5n.png`` is the stage's database.

Run 5n's detailed route
-----------------------

With no overflow and timing all but met, the detailed route was started
on the stage's database with ``make gas_top-finish THREADS=8
FLOW_ROUTE_THREADS=14``, to go on through the ECO, the Vt recovery and the
finish stage. Its iterations, at 14 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
     - Run 5l, 8 threads, earlier machine
   * - 0
     - 31,648
     - 25.2
     - 31,787 in 38
   * - 1
     - 8,485
     - 38.7
     - 8,505 in 53
   * - 2
     - 6,350
     - 29.0
     - lost in this iteration
   * - 3 to 8
     - 416, 39, 21, 7, 3 and 3
     - 34.1 in all
     -

The route took 7,825 s (2 h 8 min) in all, the first detailed route of
the top to end inside a session. After iteration 2, 1,496 of the
violations were metal spacing on M3 and 1,103 end-of-line keep-outs, most
on M2 and M4. It left three: two shorts on M3 and a cut spacing on V3, at
(467.7, 111.1) µm between ``_19158_`` and ``net32920``, and at (187.8,
115.1) µm between ``net36726`` and a slot clock net of bank unit 10.

The ECO stage read the extracted routes:

.. code-block:: text

   flow: gas_top:   87 s: 5_eco_before setup WNS -82.0 ps TNS -8734.3 ps (slow), hold WNS -33.8 ps (slow), -28.2 ps (fast)

Setup on the extracted routes is 92 ps worse than on the global routes
(+10.1 ps). The worst paths run from ``u_load_unload.fetched_bank[1]`` to
the unload FIFO's words (-82.0 to -56.1 ps), where the capturing registers
clock 82.8 ps before the launching one (575.9 against 658.7 ps) and a
BUFx2 drives 36.2 fF at a slew of 237 ps, and into the tiles from the
feeder (``feed_data[235]`` into tile 4, -62.9 ps) and from the return
crossbar (bank unit 3 into tile 7, -57.0 ps). The probe above, run on
the routed database with its extracted parasitics, reads the paths into
the tiles at -62.9 ps of setup at SS and +61.7 ps and +18.4 ps of hold at
SS and FF, the hold again on the scan links between tiles 4 and 5.

``runs/pictures/gas_top_routed_5n.png`` is the detailed route's database.

Run 5n's ECO, Vt recovery and finish
------------------------------------

The ECO stage ran again from the saved detailed route, with the same
command at commit 6f093ad (the flow files of commit 19d8280). It repaired
slew and capacitance first, which took 11 s (13 nets, 14 buffers, one
cell resized). The Vt swaps for setup took the next 70 minutes:

.. code-block:: text

   flow: gas_top:  103 s: repairing slew and capacitance on the extracted wires
   flow: gas_top: 4337 s: swapped 319 cells for setup
   flow: gas_top: 4383 s: swapped 6 cells for setup after hold
   flow: gas_top: 4383 s: added 220 placed cells to the fences that hold them
   flow: gas_top: 4391 s: rerouting 2251 nets

The hold repair found 603 endpoints and inserted 594 hold buffers (WNS
-22.7 ps to +8.0 ps), and the leftover repair found none. The detailed
route then stopped 10 minutes into its iteration 0 on ``[ERROR DRT-1231]
Pin u_bank[4].u_unit.slot[10].address[5]$_DFF_P_/SE does not have access
point``. The stage freed that cell's wires and started the router again.
Both attempts routed every net of the top from iteration 0, the first at
the route stage's pace. The second took as long as the route stage, and
its count of violations stopped falling at 6,844:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ECO route, violations after it
     - Time (min)
     - Route stage
   * - 0
     - 39,591
     - 26.2
     - 31,648
   * - 1
     - 15,343
     - 36.9
     - 8,485
   * - 2
     - 13,290
     - 23.3
     - 6,350
   * - 3
     - 7,488
     - 17.7
     - 416
   * - 4 to 8
     - 6,962, 6,896, 6,861, 6,844 and 6,844
     - 21.0 in alThe count of 6,844 is exactly the count at which the first attempt
stopped (``Completing 40% with 6844 violations``), and the finished layout
does not hold these violations. A probe read the 2,640 shorts between two
signal nets on M2 to M4 in the last report against the finished
database's DEF, and in none of them do both nets have a wire on that
layer at the marker (a control marker on a wire of one net was found).
Sign-off's routing check reads 0 violations and 0 shorts on the same
database, and its LVS 0 shorts and 0 opens. The router therefore appears
to have carried the stopped attempt's markers through the second attempt
in the same session, and its last report, which the stage writes to
``5_eco_drc.rpt``, describes that attempt and not the layout. Two thirds
of the markers (4,437) lie between y = 159 and 180 µm, along the north
edge of the channel, where the route stage also had half of its
violations after iteration 2 (3,154 of 6,350). The ECO stage ended after
12,882 s (3 h 35 min).

fter 12,882 s (3 h 35 min).

The Vt recovery (1,199 s) and the finish stage followed:

.. code-block:: text

   mode func
     before setup WNS -95.7 ps TNS -865.1 ps (slow), hold WNS -6.1 ps TNS -6.1 ps (slow), hold WNS -1.9 ps TNS -1.9 ps (fast)
     after  setup WNS -95.7 ps TNS -853.0 ps (slow), hold WNS -6.1 ps TNS -6.1 ps (slow), hold WNS -1.9 ps TNS -1.9 ps (fast)
   flow: gas_top:  206 s: 6_final setup WNS -95.7 ps TNS -853.0 ps (slow), hold WNS -6.1 ps (slow), -1.9 ps (fast)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
     - After the Vt recovery
   * - Setup WNS / TNS at SS (ps)
     - -82.0 / -8,734.3
     - -95.7 / -865.1
     - -95.7 / -853.0
   * - Hold WNS at SS / FF (ps)
     - -33.8 / -28.2
     - -6.1 / -1.9
     - -6.1 / -1.9
   * - SLVT / LVT / RVT of the cells
     -
     - 7.1% / 39.3% / 53.6%
     - 6.2% / 36.3% / 57.4% of 66,591

The ECO took the TNS from -8.7 ns to -0.9 ns and nearly all hold misses
away, but the route that followed, which laid every net again, lengthened
some of the nets that it had repaired on the old wires. The worst setup path now ends at
``u_bank[7].u_unit.slot[0].address[0]``, from tile 0's ``request_address[0]``
through eleven buffers, the last a BUFx2 (``wire43824``) that the ECO's
slew repair had added for the four slot address registers, which drives
46.7 fF on the new wires at a slew of 436 ps (limit 320 ps); before the
ECO that pin stood at 345.8 ps. The worst hold is ``u_load_unload.load_copy[3]``'s
valid copy into its data copy's scan input. The Vt recovery swapped 2,978
cells and kept the WNS of both sides.

The same probe of the paths into the tiles, run on the finished database
with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Paths into the tiles, run 5n finished (ps)
     - Slack
     - Worst path
   * - Setup at SS
     - -7.4 (6 endpoints below 0)
     - ``feed_data[237]`` into tile 0
   * - Hold at SS
     - +101.5
     - tile 4's ``scan_out[6]`` into tile 5's ``scan_in[6]``
   * - Hold at FF
     - +29.7
     - tile 4's ``scan_out[7]`` into tile 5's ``scan_in[7]``

``runs/pictures/gas_top_final_5n.png`` is the finished database. The red
marks are the markers of the ECO route's last report, which the layout
does not hold.

Run 5n's sign-off
-----------------

``signoff run signoff/gas_top.toml`` on the finished database took
6,662 s. Beside it, ``signoff run signoff/gas_top.toml --only timing
--out build/signoff/gas_top_timing`` gave the timing checks in 1,566 s:

.. code-block:: text

   fail setup/func/SS: -0.095715 ns (at least 0), tile_slot[0].u_tile/request_address[0] to u_bank[7].u_unit.slot[0].address[0]$_DFF_P_/D; 79 of 28786 endpoints miss, by 0.853 ns in all
   fail hold/func/SS: -0.006092 ns (at least 0), u_load_unload.load_copy[3].valid_copy$_DFF_P_/QN to u_load_unload.load_copy[3].data_copy[26]$_DFF_P_/SI; 1 of 28781 endpoints miss, by 0.006092 ns in all
   fail hold/func/FF: -0.001906 ns (at least 0), u_load_unload.load_copy[3].valid_copy$_DFF_P_/QN to u_load_unload.load_copy[3].data_copy[26]$_DFF_P_/SI; 1 of 28781 endpoints miss, by 0.001906 ns in all
   SIGNOFF FAIL gas_top (not signed off): 21 passed; failed: macros, routing, drc, lvs; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Macros, routing, DRC and LVS failed only on their pending rows, from the
clean run, under which nothing failed any more: every other item of them
passed (0 routing violations, 0 shorts and 0 opens in routing and LVS, 0
DRC violations outside the rules that stock blocks break, on 354 of
1,770 windows). Those rows are gone. A second whole run, with the pending
rows renewed and ``--record``, took 6,120 s and read the same figures:

.. code-block:: text

   SIGNOFF OPEN gas_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It wrote the top's figures to runs/signoff.csv, which until then held the
first whole run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, 6_final
     - Sign-off
   * - Setup WNS at SS (ps)
     - -95.7
     - -95.7 (79 endpoints)
   * - Setup TNS at SS (ps)
     - -853.0
     - -853
   * - Hold WNS at SS / TT / FF (ps)
     - -6.1 / not judged / -1.9
     - -6.1 / -2.0 / -1.9 (1 endpoint)
   * - Slew over 320 ps at SS (pins)
     - 10, worst 436.4 ps
     - 10, worst 436.4 ps
   * - IR drop, VDD / VSS
     -
     - 2.47% / 2.56% (at most 1.5%)
   * - Clock slew at TT
     -
     - 77.1 ps on 30 of 9,793 pins (at most 60 ps)
   * - Vt mix (``make gas_top-vt-mix``)
     - 6.2% SLVT, 57.4% RVT of 66,591 cells
     -

The flow and sign-off read the same setup and hold on this top, to the
0.1 ps, so the top's ECO margins of 5 ps and 8 ps cover the difference
that this run measured. Port skew, crossings, mutants, the bench, coverage,
equivalence, the gate-level simulation, placement, the grid and power
pass.

Global routes against extracted wires
-------------------------------------

Setup lost 92 ps between the global route stage (+10.1 ps) and the
extracted detailed routes (-82.0 ps). Two probes on the two databases of
run 5n read where it went. On the worst path, from
``u_load_unload.fetched_bank[1]`` into the unload FIFO, the capture clock
was already about 80 ps early on the global routes (601.5 against
682.1 ps), through the gated branch of ``u_load_unload.queue[1]``, so that
path had little room from the start. Its data path grew from 802.5 ps to
907.5 ps: a BUFx2 saw 36.2 fF extracted against 28.4 fF estimated, and a
NAND2x2 22.6 fF against 17.8 fF. Over all 69,371 nets, signal wire
capacitance came out 1.9% above the global route's estimate, but on the
2,396 nets estimated at 20 to 50 fF it came out 9.4% above (median 10.6%),
while clock nets came out 5.0% below. The global route stage closes at
+10 ps on an estimate that is about 10% low on the long nets that set the
top's setup, so a top that meets timing there still misses it on its
extracted routes. The next pass needs a calibrated signal wire model or a
larger setup margin at the global route stage, and a look at the early
capture clock of the unload FIFO.

Not checked
-----------

* The ECO route's last report is not a count of the layout's
  violations. The router's own check was not run again on the finished
  database in a session of its own, and sign-off's DRC deck ran on 354 of
  the die's 1,770 windows.
* Flat timing has not been run with run F's tile or on run 5n's top.
* The tiles' margin comes from run F's tile alone; ``make tile-ocv`` must
  run again after any change of the tile.
