gas_tile hold margin from the global routes
===========================================

The tile's hold margin at FF must survive flat timing, which reads hold
inside a tile some picoseconds worse than the tile alone, so the tile keeps
at least 5 ps in its own sign-off. The clean run kept +0.9 ps at FF, and the ECOs
with hold buffers on the routed tile failed (:doc:`tile_hold_margin`). The
margin now comes from the global routes, before detailed routing. Both runs
below are the depth-8 tile of main's RTL, built with ``make gas_tile-views
THREADS=8`` and signed off with ``signoff run signoff/gas_tile.toml -j 4``.

Cause
-----

On the first run's global routes ``repair_timing -hold -hold_margin 5``
reported RSZ-0064 and left hold at -7.1 ps at FF without a change. The
failing endpoints were the ``control_damping`` and ``control_teleport``
registers, whose leaf (``clkbuf_leaf_81_clk_regs``) clocks them 53 ps after
the reference register at FF, while their setup at SS had 81.7 ps to spare:

.. code-block:: text

   0.0  149.5 v input external delay
   1.2  150.7 v control_damping[3] (in)
  42.2  192.9 v hold3707/Y (HB4xp67_ASAP7_75t_R)
  15.4  208.3 v input19/Y (BUFx2_ASAP7_75t_L)
  41.6  200.8 ^ clkbuf_leaf_81_clk_regs/Y (BUFx8_ASAP7_75t_L)
   2.2  202.9 ^ damping[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -7.1   slack (VIOLATED)

The ``return_valid`` inputs are the opposite case. Their registers clock 28
ps before the reference at SS, and an HB4 cell that adds 42 ps at FF adds
112 ps at SS, so those paths have almost no setup left (-3.9 ps on the
same routes). A single hold margin for the whole tile cannot serve both.

Fix
---

A step after ``repair_timing -hold`` on the global routes
(flow/lib/hold_leftovers.tcl) takes every endpoint still under a margin,
checks that its setup at SS has at least the setup margin plus three times
the hold that is missing, and puts one HB cell next to its register, sized
up from HB1 while setup keeps its margin. The resizer's own repair still
works to 5 ps, and the step lifts each endpoint whose setup allows it to
``hold_leftover_margin``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run A: leftovers to 5 ps (commit 4fb3622)
     - Run B: leftovers to 10 ps (commit 08d8d58)
   * - Global routes before repair
     - setup -19.0 ps, hold -7.1 ps at FF
     - setup -26.1 ps, hold -3.5 ps at FF
   * - After repair and leftovers
     - setup -3.9 ps, hold +4.4 ps at FF, 58 cells
     - setup -0.7 ps, hold +9.9 ps at FF, 1,034 cells
   * - Detailed route
     - 15,135 violations in the first pass, 0 after the last
     - 15,302 violations in the first pass, 0 after the last (49.5 minutes)
   * - Before the ECO (extracted)
     - setup -4.4 ps, hold +2.7 ps at FF
     - setup +1.5 ps, hold +6.4 ps at FF
   * - After the Vt ECO
     - setup +7.3 ps, hold +3.6 ps at FF (9 and 6 swaps)
     - setup +5.4 ps, hold +7.8 ps at FF (6 and 5 swaps)
   * - After Vt recovery
     - setup +3.9 ps, hold +3.6 ps at FF; SLVT 1.1%, RVT 73.9% of 31,384 cells
     - setup +5.0 ps, hold +7.8 ps at FF; SLVT 0.8%, RVT 78.0% of 32,355 cells
   * - Sign-off (func)
     - setup +3.8 ps at SS, hold +3.6 ps at FF
       (``u_lane0_accumulator.sum[39]``)
     - setup +5.0 ps at SS, hold +7.8 ps at FF
       (``u_lane1_partials.gen_entry[1].entry[17]``)

Run A's sign-off passed 26 checks and failed one, the record: its power
of 4.575 mW at TT on the workload lies outside the tolerance of the 4.703
mW in runs/signoff.csv, which the next whole ``make signoff --record``
renews. Port skew was 30.3 ps at SS (at most 47.05 ps), clock slew 33.4 ps
at TT, static drop 0.357% (at most 0.5%). Its hold at FF, +3.6 ps, was on
register-to-register paths inside the tile, where routing and extraction
had taken 2 to 3 ps of the 5 ps held on the global routes. That is why run
B lifts the leftovers to 10 ps.

Run B kept +7.8 ps of hold at FF in sign-off, over the 5 ps that flat
timing needs, with setup at +5.0 ps. The Vt recovery took SLVT from 18.4% to
0.8% and RVT from 56.0% to 78.0%, leakage at SS from 528.7 to 208.4 uW,
without a change of slack. Static drop was 0.359% (at most 0.5%), port skew
25.9 ps at SS (at most 47.05 ps) and power 4.653 mW at TT on the workload.
Sign-off passed 25 checks and failed two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/FF: 12 pins over; worst u_lane1_partials.gen_entry[3].entry[14]$_DFF_P_/SE 0.3245 ns (at most 0.32)
   FAIL  record       14 of 16 items passed
           fail bench_cycles: 6819, recorded as 7318 (within 146)
           fail bench_edges_per_cycle: 9.666, recorded as 9.007 (within 0.18)

The record moved because the feeder's window (:doc:`throughput_graphs`)
changed the bench figures that the tile's sign-off reads through the top,
and ``make signoff --record`` renews it. The slew is one scan enable
branch: an RVT BUFx24 (``load_slew3623``) drives 80 SE pins and two more
buffers, and detailed routing took it past the limit at FF. Neither the
ECO nor the Vt recovery read slew, since scan enable nets carry no timed
path in either mode.

Slew
----

Three fixes were tried on run B's routed database, in this order:

.. list-table::
   :header-rows: 1

   * - Try
     - Outcome
   * - The Vt ECO swaps each driver of a pin over its slew limit to a faster
       Vt, and the Vt recovery gives back any swap of such a driver
       (commit d97202e)
     - BUFx24 to LVT, then SLVT: 11 pins over at up to 321.5 ps at FF in
       sign-off
   * - ``repair_design -slew_margin 10`` on the global routes (commit
       0ed8301, reverted)
     - repaired no net, and the run reached the same database, so the
       branch was under 288 ps on the global routes' estimate
   * - The driver upstream of an SLVT slew driver gets a faster Vt too
       (commit 5806239)
     - 4 swaps, and sign-off of this run C still found 11 pins over at up
       to 321.5 ps at FF: the branch's wire, not its driver, sets the slew

Run D split every net of more than 40 loads on the global routes
(``set_max_fanout 40`` before ``repair_design``, commit 74995bc), which
found 105 fanout violations and inserted 178 buffers. Its global routes
kept setup at -1.5 ps and hold at +9.9 ps at FF, detailed routing went from
15,581 violations to 0 in 59 minutes, and the Vt ECO reached setup +8.9 ps
and hold +7.2 ps at FF. But another scan enable branch then stood over the limit
after 21 slew swaps, worse than before:

.. code-block:: text

   flow: gas_tile:  203 s: swapped 21 drivers for slew, 1 still over
   u_lane0_buffer.gen_entry[7].u_data_gate.u_icg/SE  320.00  334.36  -14.36 (VIOLATED)

The fanout limit was reverted (commit 9f409a3), so main's flow is that of
run C. The slew of the scan enable branches after detailed routing is the
tile's open item: their wires, not their drivers, set it, and the global
routes' estimate lies more than 10% under it. A tighter slew limit or a
wire length limit for these nets at placement is the next step; neither
was run.

Not done
--------

- Flat timing was not run with the new tile, so the 5 ps that it needs is
  met in the tile's own sign-off only.
- The tile's views of run B were not read into a top run; the third pass of
  the top read the views of the clean run's tile.
- Neither run came from a whole ``make signoff``, so the record item stays
  failed until that run renews runs/signoff.csv.
