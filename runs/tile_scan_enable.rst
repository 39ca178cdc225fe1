Tile scan enable tree
=====================

Run E of the tile, at main's flow with the scan enable tree built apart
(the commit that adds this record), signs off: SIGNOFF PASS with 27 checks passed,
setup +5.1 ps at SS and hold +7.9 ps at FF. Runs B to D had failed the
slew limit at FF on scan enable branches (:doc:`tile_hold_leftovers`).

Cause
-----

The scan stage connected every SE pin to the buffered ``scan_en`` and let
``repair_design`` build the tree by the slew limit alone. It made a chain of
BUFx24 cells, each driving 60 to 86 SE pins and the next buffer. In run C
the worst leaf, ``net3622``, took 80 SE pins over about 58 um of M2 and
M3 (10.7 fF of wire). Its driver switched in 37.3 ps, and the wire's
resistance took the far pins to 321.5 ps at FF.

The global routes' parasitics gave the same wire capacitance but much less
resistance. A probe on run C's database compared every input pin's slew on
the repeated global routes with the sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Pin
     - Global routes (ps)
     - Sign-off SPEF (ps)
   * - ``u_lane1_partials.gen_entry[3].entry[14]$_DFF_P_/SE``
     - 149.0
     - 321.2
   * - ``u_lane1_accumulator.token_data[19]$_DFF_P_/SE``
     - 133.0
     - 298.3
   * - largest ratio on any pin over 150 ps, not an SE pin
     -
     - 2.15 times the estimate

A slew margin on those estimates could not mend it: the branch stood at
149 ps, under half the limit, so ``repair_design -slew_margin 10``
(run C) repaired nothing, and a margin large enough would have buffered
every net over about 140 ps.

Fix
---

``flow/lib/scan.tcl`` now repairs every other net first with the scan enable
tree held, then repairs the tree alone, with every other net held, at a
fanout limit and a wire length limit that each level sets
(``scan_enable_fanout`` 24 and ``scan_enable_wire_length`` 40 um at both
levels). The fanout limit is set last in the session, because
``repair_design`` would apply it to every net.

.. code-block:: text

   flow: gas_tile:   30 s: buffering scan_en at 24 loads and 40 um a net
       final |     +0.5% |       0 |     267 |             3 |         0
   flow: gas_tile:   35 s: scan_en tree of 270 nets, at most 24 loads a net
   flow: gas_tile:   47 s: 4_scan setup WNS 61.7 ps TNS 0.0 ps (slow), hold WNS -0.2 ps (fast)

The 267 buffers left setup after the scan stage as it was in run C
(+61.7 ps). The worst scan enable pin after detailed routing is now
``u_lane0_buffer.gen_entry[7].data[9]$_DFF_P_/SE`` at 284.1 ps, the largest
of the corners, on a leaf of 24 loads and 10.4 fF of wire. Its BUFx2
driver switches in 278.7 ps, so the driver sets that slew, and the
global routes estimate a driver's slew far better than a long wire's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C (main before)
     - Run E
   * - scan enable nets after the scan stage
     - up to 86 loads a net
     - 270 nets, at most 24 loads
   * - global routes after repair: setup / hold (ps, hold at FF)
     - -0.7 / +9.9
     - -3.4 / +8.8
   * - detailed routing
     - 0 violations
     - 0 violations (15,197 after the first iteration), 2,986 s
   * - ECO on extracted parasitics: slew drivers
     - 4 swapped, 1 still over
     - none over, none swapped
   * - sign-off: setup at SS / hold at FF (ps)
     - +5.0 / +7.8
     - +5.1 / +7.9
   * - sign-off: worst slew (limit 320 ps)
     - 321.5 ps at FF, an SE pin
     - 297 ps at SS, 282.9 ps at FF (``_46159_/A1``, a data pin)
   * - IR drop VDD / VSS (limit 0.5%)
     - 0.36%
     - 0.36% / 0.42%
   * - port register skew at SS (limit 47.05 ps)
     - 25.9 ps
     - 25.2 ps
   * - power on the workload at TT
     - 4.653 mW
     - 4.667 mW
   * - Vt recovery: SLVT / RVT share of 32,519 cells
     - 0.8% / 78.0%
     - 0.9% / 78.2% (leakage at SS 531.7 to 208.4 uW)
   * - verdict
     - SIGNOFF FAIL (electrical, record)
     - SIGNOFF PASS

The run was made with ``signoff run signoff/gas_tile.toml --record``, which
renewed the tile's rows of ``runs/signoff.csv`` with this run's figures
(bench 9.666 edges per cycle and 6,819 cycles, from the feeder's window),
so the record check was not compared in this run. The gas_top rows still
hold the first whole run's figures.

Not checked
-----------

- Flat timing was not run with this tile, so the hold margin that it needs
  is met in the tile's own sign-off only (pending ``tile_hold_margin``).
- The same scan enable construction runs at the top (649 buffers, 687
  nets), whose electrical check has not run on a routed top since.
- The tile was built from run C's synthesis, floorplan, grid and
  placement, whose stage stamps matched main's files; it was not rebuilt
  from a clean checkout.
