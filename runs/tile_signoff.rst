gas_tile sign-off runs
======================

``signoff run signoff/gas_tile.toml`` ran in full on the routed tile of run
record "gas_tile routed to GDS", three times, and the third run passed. The first run took 10 minutes and
failed on every pending row whose check now passed, on two structure items
and on slack. The pending rows of the tile went, and two [[allow]] entries
came in: the 48 unread ``feed_data`` bits (61:50 of each feeder slot,
unused by every entry format) and ``request_rank[1]``, which lane 1 drives
low since only lane 0 asks for ranks. The second run, with ``--record``,
wrote runs/signoff.csv:

.. code-block:: text

   FAIL  slack        27 of 30 items passed, 102 s
           fail setup/func/SS: -0.004195 ns (at least 0), return_valid[27] to return_valid_reg[27]$_SDFF_PN0_/D; 5 of 9850 endpoints miss, by 0.009392 ns in all
           fail hold/func/FF: -0.001553 ns (at least 0), control_damping[3] to damping[3]$_DFF_P_/D; 2 of 9850 endpoints miss, by 0.001592 ns in all
           fail hold/shift/FF: -0.001553 ns (at least 0), control_damping[3] to damping[3]$_DFF_P_/D; 2 of 9850 endpoints miss, by 0.001592 ns in all
   SIGNOFF FAIL gas_tile (not signed off): 25 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every other check passed: equivalence with the synthesized netlist and
with the RTL, gate-level simulation of all twelve runs, coverage, mutants,
crossings, structure, placement, grid, routing (no marker, no open or
short), DRC with no judged marker, LVS, parasitics and corners, clocks,
electrical limits, constraints, exceptions, power and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func at SS
     - -4.2 ps (5 endpoints)
     - 0
   * - Hold slack, func and shift at FF
     - -1.6 ps (2 endpoints)
     - 0
   * - Clock latency
     - 273 ps
     -
   * - Clock skew, registers
     - 62.9 ps
     -
   * - Port registers from the mean
     - 25.7 ps
     - 5% of the period
   * - Clock slew
     - 34.4 ps
     - 60 ps at TT
   * - Power on the workload
     - 4.70 mW (leakage 0.11 mW at TT)
     -
   * - Static IR drop
     - 0.357% (2.50 mV)
     - 0.5%
   * - DRC
     - 0 judged markers (14,670 in 15 rules that stock blocks break too)
     - 0
   * - Cells
     - 31,314 placed, 28,533 synthesized
     - 36,000 at synthesis

The setup misses are ``return_valid`` inputs behind an ``HB4xp67`` hold
cell, and the hold misses ``control_damping`` inputs. The ECO stage of the
flow first repaired them by resizing and new buffers, but its detailed
route stopped twice on a scan enable pin without an access point
(DRT-1231), and catching the error did not find the pin in its message, so
the ECO now swaps Vt on the failing paths and reroutes nothing
(``flow/lib/eco.tcl``, ``eco_method vt`` in the tile's clock settings). On
the flow's own extraction it kept 9 swaps for setup and 11 for hold:

.. code-block:: text

   make eco LEVEL=gas_tile THREADS=8 -o route
   flow: gas_tile:   37 s: 5_eco_before setup WNS -1.4 ps TNS -1.4 ps (slow), hold WNS -3.9 ps (fast)
   flow: gas_tile:  222 s: swapped 9 cells for setup and 11 for hold
   flow: gas_tile:  225 s: 5_eco setup WNS 5.4 ps TNS 0.0 ps (slow), hold WNS -1.4 ps (fast)

The finish and view stages then ran again, and the third sign-off run,
with ``--record``, passed. runs/signoff.csv holds its figures, written by
that command.

.. code-block:: text

   figures: bench_edges_per_cycle=9.007 bench_cycles=7318 synth_cells=28533 die_area_um2=7579.3 core_area_um2=7185 cell_area_um2=4871.6 wire_length_um=1.9863e+05 power_mw=4.7033 period_ns=0.941 setup_slack_ns=0.002654 hold_slack_ns=0.000892 timed_endpoints=20018 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gas_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Verdict
   * - First (stale pending rows, no [[allow]])
     - -4.2
     - -1.6
     - FAIL
   * - Second, ``--record``
     - -4.2
     - -1.6
     - FAIL on slack
   * - Third, after the Vt ECO, ``--record``
     - +2.7
     - +0.9
     - PASS

A fourth run, after the top stopped registering the tile's lane-1 rank
bit (the top's RTL is part of the tile's bench), passed again with the
record check: ``SIGNOFF PASS gas_tile: 27 passed``.

The tile's own scripts on this layout: the Vt mix is 18.9% SLVT and 54.6%
RVT of 31,314 cells (``make gas_tile-vt-mix``), inside 35% and 30%.

The margins are thin: 2.7 ps of setup and 0.9 ps of hold at FF, where flat timing
in the top is expected to read hold inside a block a few ps worse. Flat
timing has not been run, since the top is not routed.
