gas_top routed in detail
========================

The top's first full pass (run record "gas_top first full pass") stopped in
the repair on its global routes. This run takes the same clock-tree
database on to detailed routing, the ECO, the GDS and the sign-off command,
with ``make gas_top-route THREADS=8`` and then ``make gas_top-finish
THREADS=8`` in a copy of the repository with the shared build folder. The
top's tiles are those of run record "gas_tile sign-off runs" (their views,
GDS and sign-off run), not the clean rebuild of run record "gas_tile
rebuilt from a clean checkout".

Changes to the flow
-------------------

- The route stage no longer repairs on the global routes at the top
  (``route_repair_global 0`` in the top's route settings): its incremental
  global route allows none of the overflow that the full one leaves, and
  ``repair_design`` ran 46 minutes there without finishing a round. The
  misses go to the ECO on extracted parasitics.
- The detailed router refused ``-top_routing_layer`` (``[ERROR DRT-0510]
  -top_routing_layer is deprecated``), which stopped the first start of this
  run after its 18-minute global route. The detailed router now takes the
  signal layers from ``set_routing_layers`` (M2 to M7, without the global
  router's closed M8), and routing is two stages, ``5_grt`` and
  ``5_route``, so that a change to detailed routing no longer reruns the
  global route.
- The flow's constraints pick the register whose clock arrival is nearest
  the mean as the reference of every port delay (``at_mean_arrival``), from
  the timing at the moment they are read. The route and ECO stages read
  them before any parasitics, and on the global routes the register picked
  so, ``u_residual_sum.selected[0]``, arrived at 774.4 ps against a mean of
  701.9 ps at SS: every port budget was 72.5 ps short. The ECO and finish
  stages now read the extracted parasitics first (``flow/lib/routed.tcl``).
  The global-route stage still reads the constraints before its routes, so
  its report below has the short budgets.
- The Vt ECO tries one cell at a time and retimes the whole design after
  each try. The top takes one round on the 50 worst endpoints of each side
  (``flow/gas_top/eco.tcl``); the tile keeps ten rounds of 200.

Global route
------------

The global route repeated that of the first full pass exactly, in 18
minutes (``Total 15649585 4105935 26.24% 15 / 0 / 978``; setup -513.7 ps,
TNS -135,768.1 ps, hold -60.4 ps at FF).

Reading its worst paths and wires:

- The north ports' nets mostly do not run down M7 over the tiles. The
  tiles' abstract leaves a strip 0.84 µm deep along each tile's outer edge
  free of obstruction, and with the 1.08 µm outside the core it makes a
  strip 1.9 µm deep along the top edge; 322 nets have global-route guides
  there on M2 to M6. ``vertex_in_tdata[23]`` runs 132 µm of M2 along the
  strip and 76 µm of M3 down a channel between tiles, and none of M7.
  ``vertex_in_tdata[44]`` carries 60.5 fF and takes 441 ps from the port to
  the hold cell that the tree's hold repair put ahead of its input buffer.
- The long nets from the bank units to the tiles' ``return_data`` pins and
  the core reset's fan-out run on M2 and M3 for hundreds of µm: their
  worst wire stages take 250 to 450 ps at SS, where the placement's
  estimate (the kit's average wire) counted far less.

Three global-route experiments on the same database, each run once in a
scratch folder with the flow's settings and 4 threads, test these causes
(the reports read the constraints before the routes, as the route stage
does, so their port budgets are short by the same reference error):

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Mean clock arrival at SS (ps)
   * - Route stage
     - 978 (M6 936)
     - -513.7
     - -135,768.1
     - -60.4
     - 701.9
   * - Strips along the tiles' outer edges closed on M2 to M6
     - 978 (M6 919)
     - -389.0
     - -173,122.5
     - -82.9
     - 725.6
   * - ``-resistance_aware -critical_nets_percentage 10``
     - 1,876 (M6 1,828)
     - -408.4
     - -113,625.3
     - -41.7
     - 668.0
   * - Each tile's area closed on M2 to M6, from 0.6 µm inside its inner
       edge to the die edge
     - 1,102 (M6 983, M7 56)
     - -318.8
     - -140,620.9
     - -69.1
     - 716.9

Closing the strips sent more of the north-edge nets down M7 (278 of 395
carry over 50 µm of M7, against 177, and their M2 and M3 fell from 21.5 to
9.2 mm), though some still ran down the channels between tiles
(``vertex_in_tdata[37]``, 143 µm of M3). The worst paths became bank-unit
to tile ``return_data`` and core-reset nets, and TNS grew. The resistance-aware route puts the most
critical nets on the upper layers: the ``vertex_in`` paths left the worst
twenty, TNS fell by 16%, hold by 19 ps at FF and the mean clock arrival by 34
ps, for twice the overflow on M6 over the SRAM rows. With each tile's whole
area closed on M2 to M6 (the third experiment, run after the detailed
route below had shown where it failed), no guide runs inside a tile, 272
of the 395 north-edge nets carry over 50 µm of M7 and their M2 and M3 fall
to 8.2 mm; the worst paths are then the long bank-unit to tile nets
(-318.8 ps), and 56 of the overflow moves onto M7 over the north tiles.
None of the three is in the flow yet: each changes the global route, which
the detailed route of this run had already started from.

Detailed route
--------------

The first start of the detailed route ran the default 64 iterations. Its
violations by iteration (0 to 19), with the minutes of each:

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7      8      9
   violations  29399  7951   6126   1876   1296   1162   1032   933    894    751
   minutes     22.4   31.8   8.9    6.5    3.2    2.9    2.5    2.6    2.4    2.6
   iteration   10     11     12     13     14     15     16     17     18     19
   violations  522    457    416    394    292    287    277    332    252    244
   minutes     2.4    3.8    3.6    3.0    1.6    2.6    2.3    1.3    3.5    3.9

At iteration 15 all 287 violations lay in the north tile row, over tiles 1
and 2 where the north ports come down: 231 shorts, most between a port
net (``edge_tdata``) and a tile's obstruction on M2 to M6, and 56 spacing
and end-of-line rules beside them. The global router takes a gcell that
straddles a tile's edge as partly free, so its guides run M2 to M6 along
the edge, where the tile leaves only 0.49 to 0.84 µm outside its
obstruction. From iteration 14 on the count moved between 240 and 340, so
the start was stopped at iteration 20, 1 hour 58 minutes in, since its
remaining 44 iterations would have taken about two more hours. The route
stage now stops the top's router after iteration 7
(``flow/gas_top/detail_route.tcl``), and the stage ran again from the saved
global routes; with the same thread count it repeats the first start's
iterations.

ECO and finish
--------------

The ECO stage read the routed top with the flow's own extraction, ran no
swap round (``eco_vt_rounds 0`` in ``flow/gas_top/eco.tcl``: the misses
are hundreds of ps, beyond Vt swaps, and a round would have cost the time
that the sign-off run needed) and saved it:

.. code-block:: text

   flow: gas_top:   55 s: 5_eco_before setup WNS -476.7 ps TNS -338677.4 ps (slow), hold WNS -191.4 ps (fast)
   flow: gas_top:   56 s: swapped 0 cells for setup and 0 for hold

Those figures are not the layout's: reading the SPEF, the timer warned
over a thousand times ``[WARNING STA-1652] build/gas_top/5_route.spef line
347927, pin clock_delay_48:318 not found``. The clock tree's delay buffers
on the early leaf nets (``delay_leaf`` in the top's clock settings) give
each new net the name of its buffer, so for 311 nets the SPEF's inner
nodes (``clock_delay_48:318``) read as pins of an instance, and the timer
dropped them. The finish stage now renames every net that has an
instance's name (``renamed 311 nets that had the name of an instance``)
before it writes the final database, netlist and SPEF; the clock settings
still make such names, which the next clock tree should avoid.

The finish stage filled the rows, wrote the final database, netlist and
DEF, extracted once more and streamed the GDS. The stream first stopped on
the macros (``[ERROR] LEF Cell 'gas_tile' has no matching GDS/OAS cell``):
it now takes the tile's abstract and GDS, and leaves the SRAM, whose kit
model has no layout, empty (``GDS_ALLOW_EMPTY``). On the flow's own
extraction, with the constraints read after the parasitics:

.. code-block:: text

   flow: gas_top:   10 s: renamed 311 nets that had the name of an instance
   flow: gas_top:  166 s: 6_final setup WNS -474.4 ps TNS -157781.7 ps (slow), hold WNS -78.7 ps (fast)
   flow: gas_top:  208 s: 6_final clock at slow: registers 295.7 to 793.5 ps, mean 675.9 ps, port registers within 49.2 ps of the mean
   [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

The worst setup paths are the ``vertex_in`` data bits (-474.4 ps: the port
drives 430 ps of wire to the hold cell ahead of its input buffer) and the
bank units' read data into the tiles' ``return_data`` pins (-334 to -309
ps, 300 to 370 ps of it in wires). The port registers lie up to 49.2 ps
from the mean, against the 47 ps (5% of the period) that sign-off allows.

Own scripts on the final top
----------------------------

- ``make gas_top-vt-mix``: 6.8% SLVT and 54.4% RVT of 54,244 cells, PASS
  (at most 35% and at least 30%).
- ``make gas_top-floorplan-figures FLOORPLAN_ODB=build/gas_top/6_final.odb``:
  0 checks failed (die 583.2 x 291.6 µm, aspect 2.000, channels between
  tiles 11.664 µm, crossbar channel 66.312 µm, bank columns 16 µm).
- ``make scan-netlist LEVEL=gas_top`` and ``make scan-shift LEVEL=gas_top``
  on the final netlist, with the netlist of the tile inside it: 8
  chains, seven of 5,890 flops (1,002 of the top's, then 611 in each tile)
  and one of 6,177 (1,321 of the top's behind the lockup latch
  ``scan_lockup_7``, then 607 in each tile), 47,407 of 47,407 scan flops on
  chains; each chain returned its pattern (543 bits, 256 on chain 7,
  inverted) and the protocol held: ``SCAN SHIFT PASS``, 463 s with
  Verilator.
- ``make flat-timing`` on both levels' final netlists and the sign-off
  runs' parasitics (SS and FF), with the chain links' multicycle set again
  through the 64 tile ``scan_in`` pins:

  .. code-block:: text

     mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,crossing_setup_wns_ps,crossing_hold_wns_ps,unannotated_drivers
     func,fast,-4949.2,-5236.9,-158.5,-88217.9,45.1,-158.5,3571
     func,slow,-5243.3,-230990.4,-257.0,-108932.9,-391.8,-244.9,3571
     shift,fast,4818.8,0.0,-69.9,-500.7,9193.2,-69.9,3571
     shift,slow,4498.2,0.0,-59.4,-181.2,8784.7,-59.4,3571

  It fails, as it must on this layout. Paths across a tile's boundary miss
  setup by 391.8 ps at SS in func (``u_bank[15].u_unit.half_select`` to
  ``tile_slot[4].u_tile/gen_return[15].data[8]``, through the long
  bank-to-tile wires) and hold by up to 244.9 ps at SS. Not read yet: which paths
  give the -5.2 ns and -4.9 ns setup WNS in func, which lie off the tiles'
  boundary and are not written by the script (sign-off's slack check below
  gives the same -5.242 ns at SS and -4.949 ns at FF for ``scan_in[7]``
  into ``u_ring_node.residual[37]``), and why 3,571 drivers have no
  parasitics. Until those are read, the flat figures are not a measure of
  the layout.

Sign-off run
------------

``signoff run signoff/gas_top.toml --record`` was started on the final
top, with the tile of run record "gas_tile sign-off runs" as its
hardened block (a first start, begun while the finish stage was being run
again, was stopped). It took 4,329 s and
wrote the top's figures to runs/signoff.csv. Its checks, in the order
that they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  design       14 of 14 items passed, 48 s
   OPEN  structure    5 of 6 items passed, 62 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  coverage     4 of 4 items passed, 109 s
   OPEN  crossings    8 of 9 items passed, 226 s
   FAIL  gatesim      24 of 25 items passed, 254 s
   OPEN  equiv        5 of 6 items passed, 295 s
   OPEN  rtl          4 of 6 items passed, 705 s
   PASS  mutants      2 of 2 items passed, 767 s
   FAIL  antenna      0 of 1 items passed, 1224 s
   OPEN  lvs          6 of 7 items passed, 1508 s
   FAIL  placement    4 of 5 items passed, 1521 s
   OPEN  drc          3 of 14 items passed, 1606 s
   FAIL  grid         7 of 8 items passed, 1798 s
   FAIL  power        4 of 5 items passed, 1910 s
   FAIL  macros       11 of 12 items passed, 2391 s
   FAIL  parasitics   3 of 4 items passed, 2600 s
   OPEN  electrical   7 of 13 items passed, 2600 s
   OPEN  slack        27 of 36 items passed, 2601 s
   FAIL  corners      11 of 12 items passed, 2601 s
   OPEN  ir           0 of 2 items passed, 2845 s
   PASS  exceptions   3 of 3 items passed, 3630 s
   OPEN  clocks       13 of 16 items passed, 3631 s
   PASS  constrained  19 of 19 items passed, 3631 s
   PASS  sdc          21 of 21 items passed, 3632 s
   OPEN  routing      4 of 35 items passed, 4321 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gas_top (not signed off): 10 passed; failed: gatesim, placement, macros, grid, antenna, power, corners, parasitics, record; open: equiv, rtl, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults
   figures: bench_edges_per_cycle=9.007 bench_cycles=7318 synth_cells=30932 die_area_um2=1.7006e+05 core_area_um2=1.6818e+05 cell_area_um2=7818.5 wire_length_um=2.3497e+06 power_mw=243.15 period_ns=0.941 setup_slack_ns=-5.2423 hold_slack_ns=-0.25695 timed_endpoints=52446 exceptions=18 excepted_endpoints=902 max_delays_ns=10.941 multicycles=19

Reading the misses:

- structure: the lockup latch ``scan_lockup_7`` was not listed under
  [[allow]] (listed since). crossings: a [[crossing]] for the reset pins in
  shift, a mode that the check does not search, matched nothing (removed
  since). Neither change has been run again.
- equiv and rtl: 8 of 9,328 macro inputs differ, the ``scan_in`` pins of
  tile 0, which the stitching feeds from the top's segment of each chain
  (the chain order that the first full pass asks for), where the RTL feeds
  them from the ``scan_in`` ports. [[inserted]] ports names only ports, so
  this stands as a ``tool:`` row, with the scan shift simulation in its
  place. rtl also left 4 registers of ``u_conflict_counter`` undecided.
- drc (354 of 1,770 windows): V8.S.1-2 (9,724 markers, the first at
  355.9, 288.6 µm, over a north tile under an M9 strap) lies where the
  tile grid stacks vias from M6 to M9 at a 0.078 µm cut pitch; M6.W.2 (635,
  the first at 514.6, 117.7 µm) and M7.W.2 (60) are maximum-width rules,
  not yet read, which may be the via stacks' landing pads under the 1.6 µm
  straps; the other rules' first markers lie where the router left
  violations (298.7, 283.0 µm over the north tiles; 523.3, 121.6 µm over
  the east SRAMs).
- lvs: 20 shorts, from the router's violations, one of them joining VDD,
  VSS and two ``edge_tdata`` bits over tile 1.
- ir: VDD drops 4.72% (33 mV) and VSS 6.39% (44.7 mV) at worst from the
  stated bumps, against 1.5% for the top; each bump feeds its M9 strap at
  one point.
- slack: setup in func misses by 5.24 ns at SS on ``scan_in[7]`` into the
  ring-clock flops at the head of chain 7 (the func constraints give the
  scan inputs their budget against ``clk`` only), and 2,150 of 25,862
  endpoints miss; hold misses by 257 ps at SS in func from the lockup
  latch, across the two clocks, and by 148 ps (corner not recorded) in shift on tile
  ``write_data`` into the bank units' SRAM write registers, on 501 to 830
  endpoints. Nothing repairs hold after the clock tree at the top in this
  pass.
- electrical: 1,129 pins over the 0.32 ns slew limit at SS, worst 1.123
  ns at a ``vertex_in`` port's hold cell, then the long M2 and M3 wires.
- clocks: one port register lies 49.8 ps from the mean (47.05 ps
  allowed), and 156 of 8,336 clock pins see over 60 ps of slew at TT
  (135.0 ps worst, at ``u_bank[14].u_unit.load_bank_copy``).

- routing: 31 of 35 items fail, on the router's violations (cut shorts
  among ``edge_tdata`` bits at 298.7, 283.0 µm, over the north tiles,
  and others).
- levels: the tile's own run (run record "gas_tile sign-off runs") says
  PASS, but the top's RTL, which the tile's bench includes, changed after
  it (``bank_unit.v``, ``gas_top.v``, ``load_unload.v``, ``sequencer.v``),
  so the tile must be signed off again with the top's final RTL.
- gatesim, placement, macros, grid, antenna, power, corners, parasitics
  and record passed their items and failed only on pending rows that said
  "not run yet", which are removed.

Verdict: ``SIGNOFF FAIL gas_top``. Power on the workload is 243.15 mW.

Unchecked: the paths and the unannotated drivers of flat timing named
above; whether an SRAM input is among the hold misses; the design
changes that the misses call for, which are the next pass's.
