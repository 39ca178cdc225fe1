gas_top fifth pass
==================

Run 4e takes run 4d's clock tree database (:doc:`top_fourth_pass`) through
the whole global route stage, with the repair on the routes and every net
routed again after it. Run 5a is the first top built on the tile's signed
off views (run E of :doc:`tile_scan_enable`), with the clock leaves cut in
two dimensions and the hold leftovers lifted on the global routes. Run 5b
adds the bank-unit fence fix and the resistance-aware global route. All
ran ``make gas_top-grt THREADS=8`` in worktrees of main; the probes ran at
4 or 8 threads in sessions of their own.

Run 4e: the global route stage of run 4d
-----------------------------------------

Run 4e is run 4d's flow (commit c1946c0) started again from its clock tree
database. Its global route gave the same figures as run 4d, so the stage
repeats exactly at 8 threads. The repair then went as in run 4b: setup to
-19.2 ps by its own table, hold from -96.1 ps to -20.8 ps at FF with 9 buffers
(RSZ-0064). Routed again in full on the repaired netlist, the stage closed
worse than it began:

.. code-block:: text

   flow: gas_top: 2121 s: 5_grt_routed setup WNS -321.7 ps TNS -63979.4 ps (slow), hold WNS -96.1 ps (fast)
   final |  0 | 2831 | 596 | 9 | 121 | +0.1% | -19.220 | -98.6 | -35.3 | 27 | u_bank\[9\].u_sram_b.u_macro/addr_in[2]
   final | 115 |   9 |   0 | +0.2% | -20.771 | -80.605 | u_edge_slice.skid_data[63]$_DFF_P_/D
   flow: gas_top: 8413 s: 5_grt setup WNS -466.6 ps TNS -54511.5 ps (slow), hold WNS -180.4 ps (fast)

   slack  depth cell_ps wire_ps largest stage                startpoint -> endpoint
   -466.6  4    416.9   467.4   wire to place33194/A 408    bank_return_valid[209]$_SDFF_PN0_/QN -> tile_slot[0].u_tile/return_valid[29]
   -407.3 10    600.1   461.5   wire to _39772_/A2 416      u_bank[13].u_unit.unload_select_copy$_SDFF_PN0_/QN -> u_bank[13].u_sram_b.u_macro/addr_in[7]
   -300.9 11    497.2   401.5   wire to wire9768/A 259      tile_slot[4].u_tile/request_bank[4] -> u_bank[15].u_unit.slot[9].u_gate.u_icg/ENA

The worst stages are single wires that the router took around the band.
A probe read their guides:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Half-perimeter (um)
     - Guides (um)
     - Layers of most guides
   * - ``_01268_`` (into ``place33194``)
     - 3
     - 97.2
     - 513.6
     - M2, M3
   * - ``net41863`` (unload select of bank 13)
     - 11
     - 137.6
     - 406.4
     - M2, M3
   * - ``net42023`` (into ``wire9768``)
     - 2
     - 119.4
     - 363.7
     - M2, M5

The detailed route was started from this database to see its routability.
Its first iteration took 41 minutes and left 52,639 violations, and it was
stopped there.

Where the tracks run out
------------------------

``make route-usage`` (new, ``flow/report/route_usage.tcl`` and
``route_usage.py``) sums the guides of run 4e's global route database into
5 um bins. The picture shows the horizontal layers above and the vertical
below; blue is free, green half used, red 90% and white over.

.. image:: pictures/gas_top_route_usage.png

.. code-block:: text

   route usage: horizontal bins by share of tracks used (%): {0: 4468, 10: 777, 20: 361, 30: 250, 40: 381, 50: 361, 60: 204, 70: 82, 80: 11, 90: 6, 100: 2}
   route usage: vertical bins by share of tracks used (%): {0: 3751, 10: 1564, 20: 688, 30: 378, 40: 254, 50: 130, 60: 83, 70: 43, 80: 11, 90: 1}

The horizontal layers M2, M4 and M6 are the limit in the middle of the
band, where the crossbar and the bank units' address and data wires cross,
at 60 to 100% of their tracks against the 78% that the 22% reserve leaves.
The vertical layers stay below half almost everywhere.

Unfenced bank copies
--------------------

The unload select copy of bank 13 stood at (221.0, 162.3) um, 239 um from
its SRAM pair, and drove the pair's address multiplexers through three
repeaters. Of the 176 per-bank copies, 22 stood more than 60 um from their
SRAM pair, the select copies of the east banks 160 to 310 um away, beside
the unload counter that feeds them. In the floorplan database 15 of the 16
select copies, 120 of the 128 address copies and 12 unload indexes were in
no fence: the floorplan fenced a cell only where a single bank's cone
reached it, and these are reached from more than one. Commit d3a07f6 puts
every cell named in a bank unit into that bank's fence, whatever cones
reach it; run 5b carries it.

Routing again with critical nets first
--------------------------------------

Two probes routed run 4e's repaired netlist again with the top's layer
settings, 4 threads each, and timed it as the stage does:

.. list-table::
   :header-rows: 1

   * - Route of the repaired netlist
     - Setup WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - Route time
   * - In the stage (8 threads)
     - -466.6 / -54,511.5
     - -180.4
     - about 40 min
   * - ``-critical_nets_percentage 10``
     - -557.6 / -50,270.3
     - -155.4
     - 40 min
   * - ``-critical_nets_percentage 10 -resistance_aware``
     - -85.0 / -2,944.6
     - -9.5
     - 70 min

All three cleared their overflow. With the resistance-aware route M6 took
35.9% of its tracks and M2 28.6% (30.0% and 31.2% before), and the
detoured wires are gone from the worst paths:

.. code-block:: text

   flow: gas_top: 4288 s: reroute_crit_res setup WNS -85.0 ps TNS -2944.6 ps (slow), hold WNS -9.5 ps (fast)
   -85.0   3  428.5  71.9  HB4xp67_ASAP7_75t_R 238   edge_tdata[102] -> u_edge_slice.skid_data[102]$_DFF_P_/D
   -63.7   4  367.0  28.5  HB4xp67_ASAP7_75t_R 146   forward_in[2] -> u_pass_through.forward_west[2]$_DFF_P_/D
   -41.5   9  426.5 159.8  wire to place26384/A 76   u_bank[14].u_unit.half_select$_DFF_P_/QN -> tile_slot[4].u_tile/return_data[476]
   -39.0  22  665.0  26.0  OA21x2_ASAP7_75t_SL 48    u_bank[9].u_unit.occupied[2]$_SDFF_PN0_/QN -> u_bank[9].u_sram_a.u_macro/addr_in[5]

The worst paths left are port inputs behind one HB4 hold cell (pending row
top_forward_in_hold) and bank-unit logic. Commit 2f63f57 gives the top's
global routes both options, in the first route and in the route after the
repair. The probes did not save their databases, so this route was not
taken on to detailed routing.

Run 5a: the tile's signed-off views
-----------------------------------

Run 5a (commits f5c133f and 58155b9) was built from synthesis on run E's
tile views. ``compact_leaves`` now halves each group of sibling registers
across the wider side of its spread until every group spans at most 40 um,
width and height together. On run 4d's tree database that left no leaf
over 45 um (48 before, widest 143.0 um); in run 5a it added 190 leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4d
     - Run 5a
     - Run 5b
   * - Leaves added / leaves over 45 um after the tree
     - 24 / 48 (widest 143.0 um)
     - 190 / 11 (widest 77.0 um, 2 registers)
     - 212 / not read
   * - Setup / hold after the tree (ps, hold at FF)
     - -63.3 / +4.7
     - -40.9 / +4.5
     - -52.1 / +4.3
   * - Port registers from the mean after the tree (SS)
     - within 25.8 ps
     - within 39.5 ps
     - within 75.2 ps
   * - Overflow after the global route
     - 0 after 26 iterations
     - 0
     - 0 after 16 iterations (47:45 of routing)
   * - Global route wire length (um)
     - 2,616,487
     - 2,619,051
     - 2,498,123
   * - Setup WNS / TNS on the global routes before repair (ps)
     - -321.7 / -63,979.4
     - -323.2 / -122,167.6
     - -96.1 / -9,158.0
   * - Hold at FF on the global routes before repair (ps)
     - -96.1
     - -199.1
     - -21.5

Run 5a's global route cleared its overflow, but hold before repair was
twice as bad as run 4d's (read below), and repair_design then stopped the
stage:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 6 instances:
   [INFO DPL-0035]  wire41884
   [ERROR DPL-0036] Detailed placement failed.

The six are repeaters that repair_design put on long wires, which its
legalization could not place within 500 sites and 100 rows. A probe
repeated the stage at 8 threads to that point, with the same figures and
the same six names, and read where they stood:

.. code-block:: text

   wire41884 at 304.56 290.52    wire41875 at 316.33 290.52
   wire41842 at 384.48 290.52    wire41885 at 400.79 290.52
   wire41787 at 389.02 211.14    wire42034 at 389.29 75.60 (u_load_unload.load_copy[6].data_copy[8])

Four stand on the die's north edge over tile 2 (229.0 to 290.5 um), and
two over SRAM pairs. repair_design buffers any wire longer than the length
that it derives from the wire RC, although the top's settings meant to
buffer long wires at placement only. Commit 68304b8 gives it a limit of
1,000 um on the global routes, longer than the die.

The same probe read the hold paths on run 5a's global routes. The worst
end at the edge slice's skid registers, the north stream's first stage:

.. code-block:: text

   -199.1  bank_return_valid[94]$_SDFF_PN0_ -> u_edge_slice.skid_data[202]$_DFF_P_ (scan link)
   -191.2  edge_tdata[158] -> u_edge_slice.skid_data[158]$_DFF_P_
   -189.1  u_bank[5].u_unit.slot[1].address[2]$_DFF_P_ -> u_edge_slice.skid_data[192]$_DFF_P_ (scan link)

These registers' clock arrives late on the routes, as in run 4a. The
halving cut their leaves short, but the 190 added leaf buffers hang on
the leaves' parent nets, which span the strip. On the probe's database
after its repair_design (global route parasitics, FF), the capture clock
of ``skid_data[202]`` runs through the skid gate's parent net of 12 loads
and 68.0 fF and then takes 100.6 ps to the output of the added leaf
buffer ``clock_leaf_split_175``, whose own load is 8.4 fF, so most of it
is the parent's wire:

.. code-block:: text

     12   68.0   16.8   36.7  462.2 ^ clkbuf_1_0__f_u_edge_slice.skid_clk/Y (BUFx16f_ASAP7_75t_L)
      5    8.4   14.6  100.6  562.8 ^ clock_leaf_split_175/Y (BUFx16f_ASAP7_75t_L)
                 15.9    2.5  565.3 ^ u_edge_slice.skid_data[202]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The added leaves need their own parent within the same span, not a wire
back along the strip. A probe tried that on run 5b's scan database: a
parent buffer for each group of at most four added or moved leaves within
80 um (133 of them), then the tree stage and a first global route as in
run 5b, at 6 threads. The patch is not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5b
     - Probe with leaf parents
   * - Port registers from the mean after the tree (SS)
     - within 75.2 ps
     - within 32.8 ps
   * - Setup / hold after the tree (ps, hold at FF)
     - -52.1 / +4.3
     - -49.6 / +4.4
   * - Setup WNS / TNS on the first global route (ps)
     - -96.1 / -9,158.0
     - -62.5 / -12,369.5
   * - Hold at FF on the first global route (ps)
     - -21.5
     - -19.3 (``vertex_in_tdata[40]`` into ``u_load_unload.beat_data[40]``)
   * - Port registers from the mean on the first global route (SS)
     - not reported
     - within 37.8 ps

The parents bring the port registers back within the sign-off window after
the tree, but on the global routes hold moved by only 2 ps at FF and the setup
TNS grew, and the two routes ran at different thread counts, so the patch
waits for a run of the whole stage. Run 5a's worst setup paths on the same routes are the
feeder's outputs into the tiles (-323.2 ps), the sequencer's state into
the bank copies of ``current_set`` (one 422 ps wire) and load copies into
the SRAM write registers (one 533 ps wire), routed without the
resistance-aware setting.

Run 5b's port registers stand up to 75.2 ps from the mean after the tree,
against 47.05 ps at sign-off. A probe read the arrivals, with the kit's
default clock wire resistance rather than the tree's M5 setting, so its
times run later than the stage's: the two earliest port registers are
``u_load_unload.beat_data[61]`` and ``[63]`` on
``clknet_leaf_14_clk_regs``, about 87 ps before that probe's mean and
about 45 ps before the next port register. Run 5b's global route stage, with the
resistance-aware route, started at 21:38 UTC and was started again at
21:58 UTC with the repair_design limit (commit 68304b8). Its first route,
with the bank copies fenced and critical nets first on the least resistive
layers, gave the best global routes of any top so far:

.. code-block:: text

   M6             2290020        865748           37.81%             0 /  0 /  0
   M7             3739240        447444           11.97%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:47:45
   flow: gas_top: 2928 s: 5_grt_routed setup WNS -96.1 ps TNS -9158.0 ps (slow), hold WNS -21.5 ps (fast)

Before its repair, 24 or more pins stood over the 320 ps slew limit, the
worst 548.2 ps, among them the clock gates' enables of the load and
configuration gates. The repair on these routes then ran without a legalization failure, with
the 1,000 um limit on repair_design, and its own tables ended within a few
ps:

.. code-block:: text

   [INFO RSZ-0038] Inserted 181 buffers in 116 nets.
   [INFO RSZ-0094] Found 789 endpoints with setup violations.
   final |  0 | 998 | 355 | 8 | 67 | +0.0% | -2.283 | -2.3 | -2.3 | 2 | tile_slot\[7\].u_tile/return_data[314]
   [INFO RSZ-0046] Found 527 endpoints with hold violations.
   final | 75 |   1 |   0 | +0.1% | -2.528 | -4.719 | u_bank[8].u_unit.slot[8].rank$_DFF_P_/D
   flow: gas_top: 4464 s: repairing the hold endpoints that repair_timing left

The leftover hold step and the route of every net after the repair were
running when this record was written. The stage was run again to its end
in :doc:`top_sixth_pass`, which gives its figures after the repair.

Not done
--------

* No top was routed in detail from a repaired global route, so the north
  ports' detailed routes (C2), the crossbar and load wires on routed
  parasitics (C3, C4), the clock on the routes (C6) and the grid (C7)
  are not measured.
* The ECO stage of the top still swaps no Vt and buffers nothing. A repair
  ECO with slew, setup by Vt and hold by delay cells was written but not
  run, and is not committed.
* The added leaves' parents were tried in a probe only, and run 5b's
  early load beat registers are not yet read.
* The repair_design limit of commit 68304b8 and the leftover hold step
  have not yet completed a stage.
* The probes' re-routes ran at 4 threads, the flow at 8, so their figures
  are not the stage's own.
