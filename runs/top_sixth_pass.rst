gas_top sixth pass
==================

Run 5b (:doc:`top_fifth_pass`) is taken through its whole global route
stage and on to the first detailed route of a top whose global routes were
repaired. Run 5c adds a parent buffer for the added clock leaves (commit
69450d8), and run 5d routes only the changed nets after the repair. All ran
``make gas_top-grt`` or ``make gas_top-route`` with ``THREADS=8`` in
worktrees of main, on run E's tile views; the probe ran at 4 threads.

The route of every net after the repair
---------------------------------------

Run 5b's stage was started again from its tree database at commit bd441ca
(the flow of commit 68304b8). Its first route and its repair repeated run
5b's figures exactly. The route of every net after the repair then undid
most of what the repair had gained:

.. code-block:: text

   flow: gas_top: 3417 s: 5_grt_routed setup WNS -96.1 ps TNS -9158.0 ps (slow), hold WNS -21.5 ps (fast)
   final |  0 | 11 |  0 | 0 | 0 | +0.0% | -2.283 | -2.3 | -2.3 | 1 | tile_slot\[7\].u_tile/return_data[314]
   hold leftovers: 18 delay cells inserted, 0 endpoints without setup room, 0 on nets kept from repair
   flow: gas_top: 5586 s: routing every net again on the repaired netlist
   flow: gas_top: 9575 s: 5_grt setup WNS -250.8 ps TNS -21452.7 ps (slow), hold WNS -8.0 ps (fast)

   slack  depth cell_ps wire_ps largest stage              startpoint -> endpoint
   -250.8  9    326.9   334.3   wire to place25502/A 224  u_bank[9].u_unit.half_select$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[300]
   -214.8  7    376.0   308.8   wire to place24063/A 159  u_bank[1].u_unit.half_select$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[39]
   -183.7  6    375.0   243.9   wire to place24322/A 153  bank_read_data[185]$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[89]

The worst paths are now the return crossbar, from the bank units'
``half_select`` and the top's ``bank_read_data`` registers into the
tiles' ``return_data``, with a single wire stage of 150 to 224 ps. Run 5c
went the same way (below). The route after the repair had been added for
run 4a, whose repair removed buffers and whose incremental route took
short nets around the band; since then the repair keeps its buffers and
the first route takes the critical nets first on the least resistive
layers.

A probe repaired run 5b's stage database again on these routes with the
incremental router (repair_timing alone, since repair_design stopped on
one long-wire repeater that it could not legalize, DPL-0036 on
``wire42982``). It inserted 609 buffers and ended its own table at
-103.0 ps on the same crossbar, and -97.9 ps (TNS -5,889.9 ps, hold
-10.9 ps at FF) after the incremental route closed. A second repair does not
win back what the full route lost.

The top therefore routes only the changed nets after its repair (run 5d,
commit b946b24).

Run 5c: clock leaves with parents
---------------------------------

Run 5c is the leaf-parent probe of :doc:`top_fifth_pass` committed and
run through the whole stage. The tree gave the probe's figures exactly,
and the repair on the routes ended within its margins before the route of
every net again took setup back to -163.0 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5b
     - Run 5c
   * - Leaf parent buffers added
     - 0
     - 133
   * - Port registers from the mean after the tree (SS)
     - within 75.2 ps
     - within 32.8 ps
   * - Setup / hold after the tree (ps, hold at FF)
     - -52.1 / +4.3
     - -49.6 / +4.4
   * - Overflow after the first global route
     - 0 after 16 iterations
     - 0 after 20 iterations
   * - Setup WNS / TNS, hold on the first global route (ps, hold at FF)
     - -96.1 / -9,158.0 / -21.5
     - -62.5 / -12,369.5 / -19.3
   * - Repair's own tables, setup / hold (ps, hold at FF)
     - -2.3 / -2.5
     - -1.4 / +3.6
   * - Hold leftover cells
     - 18
     - 1
   * - Stage end after the route of every net (ps, hold at FF)
     - -250.8 / -21,452.7 / -8.0
     - -163.0 / -14,929.3 / -0.2

Run 5c's worst paths after the full route are the return valids into the
tiles (a 154 ps inverter stage on ``bank_return_valid[88]``), the tiles'
``request_address`` into the bank units' slot registers and the return
crossbar, each with one slow wire stage.

The power grid's markers
------------------------

The clean run's grid markers were read to their cause on its GDS and
databases, and the same via stacks were measured on run 5b's grid
database (current ``pdn.tcl``). The deck ran there on 354 of 1,770
windows, so the counts are samples. No deck was run on the current grid.

.. list-table::
   :header-rows: 1

   * - Rule (count)
     - Where and why
     - Current grid
   * - M6.W.2 (642)
     - the M6 of every M5 to M8 stack, 20 cut rows under a 1.6 um M8
       strap joined into one 1.536 um shape across M6's direction (core and
       SRAM grids)
     - cured by ``-max_rows 6``: M6 0.054 x 0.444 um
   * - M7.W.2 (63)
     - the M7 pad of the tile stacks from M9 to the tiles' M6 pins, 12
       columns at 0.114 um giving one 1.542 um bar
     - cured by ``-max_columns 3``: M7 0.516 um
   * - V7.M7.EN.1 (143)
     - the outer V7 cuts of the M5 to M8 stacks, where 21 V7 rows stood
       over 20 V6 rows and the kit's M8 to M7 via gives M7 no enclosure of
       its own
     - cured by ``-max_rows 6`` (V5, V6 and V7 six rows on one centre),
       with 11 nm of enclosure, exactly the rule
   * - V4.S, V5.S, V6.S (20)
     - signal vias of the detailed router, 17 of them on tile 2's west
       edge (``edge_tdata``), not the grid
     - not a grid matter

Run 5d: only the changed nets routed after the repair
------------------------------------------------------

Run 5d starts from run 5c's tree database, with the route of every net
after the repair turned off. Its first route and its repair repeated run
5c's figures exactly, and the incremental route of the changed nets then
closed the stage with no overflow:

.. code-block:: text

   flow: gas_top: 3788 s: 5_grt_routed setup WNS -62.5 ps TNS -12369.5 ps (slow), hold WNS -19.3 ps (fast)
   final |  0 | 56 | 10 | 0 | 6 | +0.0% | -1.357 | -1.4 | -1.4 | 2 | u_edge_slice.u_skid_gate.u_icg/ENA
   hold leftovers: 1 delay cells inserted, 0 endpoints without setup room, 0 on nets kept from repair
   flow: gas_top: 5793 s: 5_grt setup WNS -77.5 ps TNS -2909.3 ps (slow), hold WNS -1.6 ps (fast)

.. list-table::
   :header-rows: 1

   * - Figure at the end of the global route stage
     - Run 5c (every net routed again)
     - Run 5d (changed nets only)
   * - Setup WNS / TNS at SS (ps)
     - -163.0 / -14,929.3
     - -77.5 / -2,909.3
   * - Hold WNS at FF (ps)
     - -0.2
     - -1.6
   * - Overflow
     - 0
     - 0
   * - Stage time (s)
     - 9,850
     - 5,798

The worst paths are no longer wires. They run inside bank unit 12, from
the arbiter's ``after_last`` register through 17 gates (650 ps of cells,
17 ps of wire) into the SRAMs' ``addr_in``:

.. code-block:: text

   slack depth cell_ps wire_ps largest stage          startpoint -> endpoint
   -77.5  17    661.4   17.2   OA211x2_ASAP7_75t_R 65 u_bank[12].u_unit.u_arbiter.after_last[2]$_SDFFE_PN0P_/QN -> u_bank[12].u_sram_a.u_macro/addr_in[4]
   -69.1  18    692.5   32.2   OA222x2_ASAP7_75t_R 66 u_bank[11].u_unit.occupied[2]$_SDFF_PN0_/QN -> u_bank[11].u_sram_a.u_macro/addr_in[1]

A probe read the clocks of that path on run 5d's global routes. The
launching register's clock arrives at 687.3 ps, through the registers'
tree and one of the new leaf parents (``clock_leaf_branch_49``), and the
SRAM's at 502.8 ps on the early side of the same path, through its own
chain (``clock_sram_6_0``). The SRAM clock pins' latest arrivals lie
between 558.0 ps (bank 7) and 622.3 ps (bank 3), so on these routes the
SRAMs lead their bank units by about 120 ps, where the tree stage had hung
them 60 ps ahead. The SRAM chains are balanced on placement parasitics,
and their lead is not measured again on the routes.

Run 5d's global route database, drawn by ``flow/gas_top/picture.tcl``
(``PICTURE_STAGE=5_grt``), with the bank units' fences in yellow and their
cells in orange:

.. image:: pictures/gas_top_global_routed_5d.png

The same database's track usage (``make route-usage``, horizontal layers
above and vertical below; blue is free, green half used, red 90% and white over):

.. image:: pictures/gas_top_route_usage_5d.png

.. code-block:: text

   route usage: horizontal bins by share of tracks used (%): {0: 4274, 10: 945, 20: 532, 30: 291, 40: 273, 50: 236, 60: 180, 70: 93, 80: 57, 90: 15, 100: 7}
   route usage: vertical bins by share of tracks used (%): {0: 3852, 10: 1630, 20: 692, 30: 339, 40: 212, 50: 74, 60: 55, 70: 29, 80: 17, 90: 3}

Against run 4e, more bins stand at 80% and over (79 horizontal and 20
vertical, against 19 and 12). The fullest bins stand at the ends of the bank units' fences, where each
unit's cells crowd against the band between its SRAM pairs, and in the
band's centre, on the horizontal layers.

Detailed route of run 5b
------------------------

Run 5b's stage database (setup -250.8 ps, hold -8.0 ps at FF, no overflow) was
routed in detail to see its routability, since no top had yet reached
detailed routing from a repaired global route. It is far harder to route
than the clean run's top, which began with 617 overflow:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62799.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1587      0   1497      0    247      0    322      0
   Metal Spacing       29   1292      0   5882      0   2219      0    748      0    998      0    253
   Short                0   5517    346   3128     99   3047    129   1225     20    855     23    195
   eolKeepOut           0   8505      0   4197      0   6501      0   1596      0    590      0    144
   [INFO DRT-0267] cpu time = 06:42:19, elapsed time = 00:52:26, memory = 22367.51 (MB), peak = 25241.34 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run
     - Run 5b
   * - Violations after iteration 0
     - 26,927 (19 min)
     - 62,799 (52 min)
   * - Violations after iteration 1
     - 7,286 (21 min)
     - 35,482 (92 min)
   * - M6 / M7 wire after iteration 0 (um)
     - 333,666 / 181,747
     - 446,026 / 219,857

Every kind of violation on every layer is two to three times the clean
run's, with more wire on M6 and M7, where the resistance-aware global
route puts the critical nets. A probe of the cell area in 10 um bins found
the band's densest bins at 75 to 83% cell area and up to 1,600 signal pins
(the clean run's at up to 92%), so the density alone does not explain it.
After iteration 1 the most are still M4's end-of-line keep-out (5,043),
M3's spacing (3,976) and shorts on M2 to M4 (2,546, 2,282 and 2,166). The
router's report of where the violations stand is written at iteration 5,
which had not been reached when this record was written. The run goes
on after this record, with the ECO, Vt, finish and a sign-off run without
drc chained after it; its results are not part of this record.

Not done
--------

* No top has been routed in detail to the end, so the north ports'
  detailed routes (C2), the crossbar and load wires on routed parasitics
  (C3, C4), the clock on the routes (C6) and the grid (C7) are not
  measured, and the repair ECO (commit 08b3eb5) has not run.
* The cause of the detailed router's violations is not found. The
  resistance-aware route is the suspect, from its extra wire on M6 and M7
  and the cut spacing on V3 and V4, but no run has routed in detail
  without it.
* The SRAMs' clock lead on the global routes (about 120 ps against 60 ps)
  is read on run 5d only and not yet repaired.
* Run 5d's port registers were read on its global routes by a probe
  (``report_clock_arrivals`` on the stage database, SS): 980 port
  registers from 583.6 to 667.4 ps about a mean of 622.0 ps, within
  45.4 ps, against 47.05 ps at sign-off, so little is left for detailed
  routing.
