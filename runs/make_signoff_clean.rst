make signoff from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of the repository at
commit ``e759339``, with an empty build folder and the default of 8
threads for every flow stage. It rebuilt the tile and the top from the
RTL to GDS, ran the sign-off command on each level and then the own
scripts. This is the first run of the whole target; the tile's part had
run from a clean clone before (run record "gas_tile rebuilt from a clean
checkout").

What changed since the top's first whole run
--------------------------------------------

- ``make signoff`` runs its steps side by side (``make -j 3`` over seven
  steps). The top's synthesis, placement and scan need only the tile's
  placed outline, so they run beside the tile's routing, and the tile's
  sign-off run runs beside the top's layout. Each step leaves its exit
  status in ``build/signoff/steps``, and the target fails if any step did.
- The top takes the tile built in the same run, and its clock tree is
  balanced to that tile's insertion delay.
- The global route closes each tile's area on M2 to M6, from 0.6 µm
  inside the tile's inner edge out to the die's edge (the third
  experiment of run record "gas_top routed in detail").
- The top's grid stacks its vias to the tiles' M6 pins at V8's cut pitch
  of 0.114 µm, which broke V8 spacing at 0.078 µm.
- Each bump feeds its M9 strap at nine points over its 16 µm pad, in
  place of one point at its centre (``signoff/bumps.py`` writes the
  sources).
- The clock figures read the sign-off runs' SS and FF parasitics.

The func constraints' false paths from ``scan_in`` to ``ring_clk`` and
from the lockup latch to ``clk`` (commit ``aa41a16``) and the clock
tree's net names (commit ``281248e``) were committed after the clone was
made, so this run has neither.

Time
----

.. code-block:: text

   signoff: tile-place started 20:01:29
   signoff: tile-place ended with status 0 after 181 s
   signoff: tile-layout started 20:04:30
   signoff: top-place started 20:04:30
   signoff: top-place ended with status 0 after 1002 s
   signoff: tile-layout ended with status 0 after 3560 s
   signoff: tile-run started 21:03:50
   signoff: top-layout started 21:03:50
   signoff: tile-run ended with status 0 after 504 s
   signoff: top-layout ended with status 0 after 6545 s
   signoff: scripts-layout started 22:52:55
   signoff: top-run started 22:52:55
   signoff: scripts-layout ended with status 0 after 25 s
   signoff: top-run ended with status 1 after 4147 s
   signoff: scripts-timing started 00:02:02
   signoff: scripts-timing ended with status 2 after 1306 s
   signoff: all steps ended after 15739 s
   signoff: failed: scripts-timing top-run

So ``make signoff`` takes 4 hours 22 minutes from a clean checkout
(15,739 s), and fails, as it must while the top's sign-off run and its
flat timing fail. The critical path runs through the tile's layout (59
minutes), the top's clock tree, routing and finish (109 minutes: clock
tree 9, global route 23, detailed route 70, ECO and finish 6), the top's
sign-off run (69 minutes) and the flat timing (22 minutes). The top's
synthesis to scan (17 minutes) and the tile's sign-off run (8 minutes)
ran beside it; the first of those no longer does (below).

The load of the machine was not held constant: an ECO experiment on
another build used 4 threads from 20:07 to 21:14, CI ran from 21:15 to
21:25 (``make -j 4 ci``), and a clock-tree test used 4 threads from 21:26
to 21:36.

Tile
----

The tile repeated the clean rebuild of run record "gas_tile rebuilt from
a clean checkout" exactly: the same slack at every stage, 0 violations
after detailed routing, and the same sign-off figures.

.. code-block:: text

   flow: gas_tile:   62 s: 5_grt setup WNS -0.1 ps TNS -0.1 ps (slow), hold WNS -7.6 ps (fast)
   flow: gas_tile:  186 s: 5_eco setup WNS 6.3 ps TNS 0.0 ps (slow), hold WNS 0.2 ps (fast)
   flow: gas_tile:   53 s: 6_final clock at slow: registers 235.9 to 298.9 ps, mean 273.2 ps, port registers within 34.1 ps of the mean
   SIGNOFF PASS gas_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=4.7034 period_ns=0.941 setup_slack_ns=0.007125 hold_slack_ns=0.000892 timed_endpoints=20018 exceptions=2 excepted_endpoints=0

Its sign-off run took 504 s and passed every check that applies, record
included (16 of 16 figures within 2% of runs/signoff.csv). This is the
tile's sign-off on the top's final RTL, which the levels check of the
top's first whole run had asked for. The tile's Vt mix is 18.9% SLVT and
54.5% RVT of 31,314 cells (``make vt-mix``, PASS).

Top layout
----------

The top's clock tree balanced its eight tile clock pins to the new
tile's insertion delay of 273.2 ps, and hold repair after the tree left
it within 1.2 ps at FF:

.. code-block:: text

   flow: gas_top:  381 s: hung 8 tile clock pins -13.3 to +14.6 ps from 273.2 ps ahead of the mean, the tile's insertion delay
   flow: gas_top:  547 s: 5_cts setup WNS -42.6 ps TNS -2376.0 ps (slow), hold WNS -1.2 ps (fast)
   flow: gas_top:  552 s: 5_cts clock at slow: registers 404.5 to 775.8 ps, mean 690.5 ps, port registers within 25.1 ps of the mean

With the tiles' areas closed on M2 to M6 the global route took 23
minutes and left 617 overflow against 978 (M6 499, M7 77, M4 23, M2 13,
M5 5). Its worst paths are the tiles' ``request_bank`` outputs to the
bank units, whose worst stage is 466 ps of wire into a repair buffer:

.. code-block:: text

   Total         15470556       4110717           26.57%             7 /  4 / 617
   flow: gas_top: 1377 s: 5_grt setup WNS -569.2 ps TNS -173538.6 ps (slow), hold WNS -169.9 ps (fast)

The route stage ran the detailed router's iterations 0 to 8 in 70
minutes (74 in the first whole run) and left 731 violations (894):

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7      8
   violations  26927  7286   6020   1644   1120   987    841    777    731
   minutes     18.9   21.5   8.5    6.7    3.4    2.0    1.9    1.7    2.2

Of the 731, about 600 lie in the north channel between tiles 1 and 2 and
along the two tiles' edges beside it (x 284 to 300 µm, y 264 to 284 µm):
shorts and end-of-line and cut spacing among ``edge_tdata`` nets, and
between them and the tiles' obstruction. The north ports' pins stand over
that channel, and their nets now come down through it on M2 to M6 rather
than along the tiles' edges; 90 more lie by the east SRAMs (x 516 to 524
µm, y 116 to 124 µm). By layer: M6 223, M5 155, M3 83, M4 73, M2 72, M7 56
and 69 on vias.

The ECO ran no round (``eco_vt_rounds 0``), and the finish stage renamed
387 nets that had an instance's name. On the flow's own extraction:

.. code-block:: text

   flow: gas_top:  177 s: 6_final setup WNS -585.3 ps TNS -166212.5 ps (slow), hold WNS -134.3 ps (fast)
   flow: gas_top:  219 s: 6_final clock at slow: registers 341.7 to 871.0 ps, mean 715.0 ps, port registers within 86.9 ps of the mean

The worst setup paths run from tile 4's ``request_bank[7]`` to the bank
units' slot registers and gates (-585.3 ps, 491 ps of it in one wire) and
from ``load_data`` into the SRAM write registers (-510 ps). The port
registers now lie up to 86.9 ps from the mean, against 47 ps allowed.

.. image:: pictures/gas_top_routed.png

The routed top (``flow/gas_top/picture.tcl``): the router's violations
are red, over the north channel between tiles 1 and 2 and at the east
SRAMs.

Sign-off run of the top
-----------------------

``signoff run signoff/gas_top.toml`` took 4,147 s (4,329 s in the first
whole run) with the tile of this run as its hardened block. The lock
check, which had no locked limits to compare beside the clone, was N/A
and is left out below:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 40 s
   PASS  design       14 of 14 items passed, 44 s
   FAIL  structure    7 of 8 items passed, 61 s
   PASS  bench        16 of 16 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     4 of 4 items passed, 117 s
   PASS  placement    4 of 4 items passed, 235 s
   PASS  gatesim      24 of 24 items passed, 261 s
   OPEN  equiv        5 of 6 items passed, 262 s
   PASS  mutants      2 of 2 items passed, 592 s
   OPEN  rtl          4 of 6 items passed, 680 s
   PASS  power        4 of 4 items passed, 1168 s
   PASS  grid         7 of 7 items passed, 1522 s
   OPEN  drc          3 of 12 items passed, 1652 s
   OPEN  lvs          6 of 7 items passed, 1904 s
   OPEN  ir           0 of 2 items passed, 2142 s
   OPEN  crossings    7 of 8 items passed, 2175 s
   PASS  parasitics   3 of 3 items passed, 2338 s
   OPEN  electrical   7 of 13 items passed, 2339 s
   OPEN  slack        27 of 36 items passed, 2340 s
   PASS  corners      11 of 11 items passed, 2340 s
   PASS  constrained  19 of 19 items passed, 3194 s
   OPEN  clocks       11 of 16 items passed, 3194 s
   PASS  exceptions   3 of 3 items passed, 3194 s
   PASS  sdc          21 of 21 items passed, 3194 s
   FAIL  macros       10 of 11 items passed, 3266 s
   OPEN  routing      4 of 32 items passed, 4140 s
   FAIL  levels       1 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL gas_top (not signed off): 15 passed; failed: structure, macros, levels, record; open: equiv, rtl, crossings, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: bench_edges_per_cycle=9.007 bench_cycles=7318 synth_cells=30932 die_area_um2=1.7006e+05 core_area_um2=1.6818e+05 cell_area_um2=7981.3 wire_length_um=2.3523e+06 power_mw=243.65 period_ns=0.941 setup_slack_ns=-5.7062 hold_slack_ns=-0.2974 timed_endpoints=52446 exceptions=18 excepted_endpoints=902 max_delays_ns=10.941 multicycles=19

Against the first whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run
     - Clean run
   * - levels
     - open: the tile's run predates the top's RTL
     - passes; fails only on its stale pending row
   * - structure
     - the lockup latch not under [[allow]]
     - passes; fails only on its stale pending row
   * - routing (router's count)
     - 894 violations, 31 of 35 items fail
     - 731 violations, 28 of 32 items fail, 123 shorts
   * - drc
     - 11 of 14 rules fail, V8.S 9,724
     - 9 of 12 rules fail, no V8.S; M6.W.2 642, V7.M7.EN.1 143, M7.W.2 63
   * - lvs
     - 20 shorts
     - 16 shorts
   * - IR drop, VDD
     - 4.72% (one point a bump)
     - 2.42% (nine points a bump)
   * - IR drop, VSS
     - 6.39%
     - stopped on a source beyond the die; 2.41% with the bumps fixed (below)
   * - setup at SS, func
     - -5.242 ns (scan_in[7])
     - -5.706 ns (scan_in[7])
   * - clock slew at TT
     - 135.0 ps, 156 pins
     - 119.7 ps, 149 pins
   * - port skew at SS
     - 49.8 ps, 1 register over
     - 76.8 ps, 856 registers over
   * - power on the workload
     - 243.15 mW
     - 243.65 mW

Reading the misses:

- macros: the top's layout was made with the abstract that the top's
  setup writes from the tile's placed database, whose obstructions stop
  11 nm to 0.2 µm short of the released abstract's (12 differences). The
  side-by-side steps started the top's synthesis before the tile's views
  existed. ``make signoff`` now starts the top after the tile's views, and
  the top's stages count the released abstract among their inputs.
- crossings: the first stage of ``u_ring_node.u_completion_sync`` feeds
  the lockup latch, so chain 7's ring-clock segment ends on a
  synchronizer's first stage. The stitching was meant to keep first stages
  off that place, but its name test missed the database's escaped
  brackets. Fixed in the top's scan settings: stitching the same placed
  top again put ``command_unload`` ahead of the latch.
- ir: VSS stopped on ``power.sources: ['M9', 589.68, 21.16] lies on no
  wire of VSS``. The bump writer gave both rails 14 bumps a row, which puts
  VSS's 14th beyond the 583.2 µm die; it now counts each rail's bumps from
  the die's width (70 and 65, as before). With that fix, ``signoff run
  --only ir`` on the same build (1,036 s) gives VDD 2.42% (16.9 mV at
  ``clock_tile_3_1``) and VSS 2.41% (16.9 mV at ``bank_read_data[363]``),
  down from 4.72% and 6.39% with one point a bump, and still over the
  top's 1.5%. In the first whole run's VSS map the drop lay between 17
  and 45 mV across the whole core band, near the bumps too, so most of it
  is in the grid below M8 rather than in the feed.
- slack: setup and hold in func are still set by ``scan_in[7]`` and
  ``scan_lockup_7`` across the two clocks, since the clone predates the
  false paths. With the func constraints of commit ``aa41a16``, ``signoff
  run --only slack`` on the same build (1,049 s) gives setup -585.3 ps at
  SS on tile 4's ``request_bank[7]`` into the bank units' slot gates
  (2,343 of 25,860 endpoints miss), -381.1 ps at TT and -271.0 ps at FF,
  and hold -142.4 ps at SS (``u_bank[6].u_unit.load_bank_copy`` to
  ``u_bank[5].sram_write_data[5]/SI``), -119.7 ps at TT and -134.3 ps at
  FF, on 1,083 to 2,113 endpoints. Nothing repairs setup or hold after
  routing at the top. On the synthesized top of CI's early run the false
  path to ``ring_clk`` matched no path, so both false paths now apply only
  once the chains are stitched (commit ``57bc411``).
- clocks: the port registers spread to 76.8 ps from the mean at SS, and
  856 of 1,212 lie over the 47.05 ps window; the flow's own extraction
  gave 86.9 ps after routing, against 25.1 ps after the tree.
- electrical: 1,103 pins over 0.32 ns of slew at SS, worst at the repair
  buffers on the tiles' ``request_bank`` and ``load_data`` nets (1.50 ns).
- drc: V8 spacing is gone with the wider cut pitch. The maximum-width
  markers on M6 and M7 (first at 514.6, 117.7 µm) were not read. The
  other failing rules lie beside the router's violations.
- record: the figures moved from runs/signoff.csv, which holds the first
  whole run's; this run was not made with ``--record``.
- equiv and rtl give the same 8 of 9,328 macro inputs (tile 0's
  ``scan_in``) as in the first whole run, so the ``tool:`` rows stand;
  rtl leaves the same 4 registers of ``u_conflict_counter`` undecided.

Own scripts
-----------

- ``make vt-mix``: tile 18.9% SLVT and 54.5% RVT of 31,314 cells; top
  5.7% SLVT and 54.9% RVT of 54,820 cells. Both pass (at most 35%, at
  least 30%).
- ``make floorplan-figures``: 0 checks failed at either level.
- ``make four-state``: ``FOUR-STATE PASS`` at both levels.
- Scan shift: the step passed its four scan targets by as done
  (``make[2]: Nothing to be done for 'scan-shift-gas_top'``), since make
  seeks no implicit rule for a phony target, so ``make signoff`` ran no
  scan shift, here or in earlier runs of ``signoff-scripts``. The targets
  are static pattern rules since. The same commands were then run by hand
  on this build (``make scan-netlist LEVEL=...`` and ``make scan-shift
  LEVEL=...``, 4 threads, 22:54 to 23:09): the tile's 8 chains (611 and
  607 flops) and the top's 8 chains (5,890 and 6,177 flops, 47,407 of
  47,407 scan flops) each returned their pattern, and the protocol held
  (``SCAN SHIFT PASS`` at both levels, 42 s in Icarus and 414 s in
  Verilator). With the static pattern rules, ``make scan-netlist-gas_tile
  scan-shift-gas_tile`` on another build's tile wrote the netlist and ran
  the shift (``SCAN SHIFT PASS``, 68 s), where it had done nothing.
- ``make clock-figures`` on the sign-off parasitics: 0 checks failed in
  each of the 8 sessions. The top's registers arrive from 341.7 to 871.0
  ps at SS in func (mean 715.0 ps), and its port registers lie from -373.3
  to +73.9 ps around the mean, the tiles' clock pins among them.
- ``make flat-timing`` fails (exit 2 of the step):

  .. code-block:: text

     mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,crossing_setup_wns_ps,crossing_hold_wns_ps,unannotated_drivers
     func,fast,-5284.4,-7717.7,-180.0,-150997.5,-185.0,-177.6,3569
     func,slow,-5706.7,-267092.5,-297.4,-144282.5,-481.3,-242.9,3569
     shift,fast,4721.3,0.0,-93.9,-2753.3,8874.0,-74.5,3569
     shift,slow,4391.2,0.0,-72.0,-260.5,8577.7,-72.0,3569

  The func figures are again those of ``scan_in[7]`` and the lockup latch,
  which the clone's func constraints still time. Across the tiles'
  boundary setup misses by 481.3 ps and hold by 242.9 ps at SS; 3,569
  drivers have no parasitics, which has not been read.

Repair on the routed top: an experiment
---------------------------------------

While the run went on, the routed top of run record "gas_top routed in
detail" was given a repair ECO in a scratch folder with 4 threads: the
flow's ECO stage with ``repair_design``, setup and hold repair on the
extracted parasitics, and the incremental global and detailed route of
what changed. The repair itself took five minutes:

.. code-block:: text

   flow: gas_top:   66 s: 5_eco_before setup WNS -476.7 ps TNS -338677.4 ps (slow), hold WNS -191.4 ps (fast)
   flow: gas_top:  204 s: eco_exp_setup setup WNS -358.8 ps TNS -178030.6 ps (slow), hold WNS -191.4 ps (fast)
   flow: gas_top:  222 s: eco_exp_hold setup WNS -358.8 ps TNS -179881.6 ps (slow), hold WNS 3.0 ps (fast)
   flow: gas_top:  291 s: eco_exp_repaired setup WNS -358.9 ps TNS -117200.3 ps (slow), hold WNS -6.0 ps (fast)
   flow: gas_top:  353 s: rerouting 14942 nets

The incremental global route of the 14,942 nets that the repair touched
then ran on one core for an hour without ending, and the experiment
was stopped. Hold repair is cheap on the routed top, and setup repair
wins about 120 ps, but the top needs another way to route what a repair
changes before an ECO of this kind can be a flow stage.

Not done or not checked
-----------------------

- The top fails sign-off. Every miss stands in ``signoff/pending`` with
  this run's figure; the pending rows for structure and levels, which
  nothing fails any more, are removed.
- The fixes made from this run (the top starting after the tile's
  views, the scan targets, the ring segment's order, the VSS bumps) and
  the func false paths and clock net names committed after the clone have
  not run through a whole pass. Only the func slack (``--only slack``) and
  the IR drop (``--only ir``) were measured with the later constraints and
  bumps, on this run's build. The grid has not been sized to the top's
  current.
- runs/signoff.csv still holds the first whole run's figures, so the
  record check fails until the next whole run is made with ``--record``.
- The maximum-width markers on M6 and M7, the flat timing's unannotated
  drivers and the top's clock-figure spread at its port registers were not
  read.
