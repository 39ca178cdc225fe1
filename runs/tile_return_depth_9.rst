gas_tile at return depth 9
==========================

The return buffer went from 8 to 9 entries a lane (commit 58e4618), since
at depth 8 two of ten more graphs of the workload's distribution fell below
9 edges per cycle (:doc:`throughput_graphs`). ``make throughput`` on the new
RTL passes: 9.199 to 9.526 edges per cycle over the ten graphs and the
bench's (9.315), which the sign-off bench check measures too.

The first floorplan of the new RTL sized the die from the 58% starting
utilization and made it 125.28 x 62.64 um, past the locked outline goal of
7,580 um2. That tile was routed but not used. The die is now held at the
outline fixed at RTL freeze (commit bd2d03d), and ``make gas_tile-views
THREADS=8`` at commit 1df6bbb built the tile below, with the Vt ECO aiming
at 8 ps of hold (:doc:`tile_hold_margin`) and the Vt recovery stage of
:doc:`tile_vt_recovery`. ``signoff run signoff/gas_tile.toml`` then ran
whole on it.

.. code-block:: text

   synth: gas_tile has 29822 cells, estimate 24000
   flow: gas_tile:   10 s: die 123.120 x 61.560 um, core 7185.0 um2, starting utilization 59.6%
   flow: gas_tile:  119 s: 4_place setup WNS 44.5 ps TNS 0.0 ps (slow), hold WNS -5.2 ps (fast)
   flow: gas_tile:   72 s: 5_cts setup WNS -17.4 ps TNS -180.1 ps (slow), hold WNS 1.1 ps (fast)
   flow: gas_tile:   74 s: 5_cts clock at slow: registers 236.9 to 309.0 ps, mean 285.2 ps, port registers within 45.3 ps of the mean
   flow: gas_tile:   75 s: 5_grt setup WNS -27.5 ps TNS -144.6 ps (slow), hold WNS -0.2 ps (fast)
   flow: gas_tile:   37 s: 5_eco_before setup WNS -23.1 ps TNS -125.4 ps (slow), hold WNS -0.8 ps (fast)
   flow: gas_tile: 1153 s: 5_eco setup WNS 0.4 ps TNS 0.0 ps (slow), hold WNS 1.4 ps (fast)
   swapped 4428 cells
   after  SLVT 7.1% LVT 25.6% RVT 67.2% of 32343 cells
   FAIL  clocks       9 of 10 items passed, 423 s
           fail port_skew/func/SS/clk: 0.047687 ns (at most 0.04705), status_residual[15]$_SDFF_PP0_/CLK at 0.2236, mean 0.2713; 11 of 969 port registers over
   SIGNOFF FAIL gas_tile (not signed off): 26 passed; failed: clocks, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The detailed router finished with no violations in 46 minutes. The Vt ECO
took 19 minutes to bring setup from -23.1 ps to +0.4 ps in the flow, with
18 swaps for setup and 9 for hold, and stopped short of its 5 ps setup and
8 ps hold margins. The Vt recovery then moved 4,428 cells to a slower Vt
without giving up slack.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Depth 8 (clean run)
     - Depth 9
   * - Setup WNS, func at SS
     - +7.1 ps
     - +0.9 ps
   * - Hold WNS, func at FF
     - +0.9 ps
     - +2.2 ps
   * - Port-register skew at SS
     - 25.7 ps
     - 47.7 ps (47.05 allowed)
   * - Static IR drop
     - 0.36%
     - 0.38%
   * - Power on the workload (TT)
     - 4.70 mW (leakage 0.113 mW)
     - 4.76 mW (leakage 0.065 mW)
   * - Cells, cell area
     - 31,314, 4,871.6 um2
     - 32,343, 5,041.8 um2
   * - Starting and final utilization
     - 57.1%, 68.2%
     - 59.6%, 70.5%
   * - SLVT and RVT shares (``make gas_tile-vt-mix``)
     - 18.9%, 54.5%
     - 7.1%, 67.2%

Sign-off fails on two checks:

- ``clocks``: eleven port registers arrive more than 47.05 ps from the mean,
  the worst the ``status_residual`` registers 47.7 ps early. The tree at
  the new utilization put the port registers within 45.3 ps of the mean
  already, against 26 ps at depth 8, and routing added the rest. The tile's
  clock settings have no step that delays an early leaf of port registers,
  as the top's have; that is the fix, and it needs the tile's tree built
  again.
- ``record``: the cells, area, wire length, endpoints and the bench's cycle
  count moved from ``runs/signoff.csv``, which holds the depth-8 tile's
  figures. The file is renewed with ``--record`` on the next whole run of
  make signoff.

Setup passes by 0.9 ps at sign-off, where the flow read -0.0 ps after the
Vt recovery, so the tile has almost no setup margin left. Hold is +2.2 ps at FF,
still short of the 5 ps that flat timing needs.

Not run: the top has not been built on this tile yet (its latest run read
the depth-8 tile's views), and flat timing was not run with it.

Withdrawn
---------

CI's floorplan check then failed the depth-9 tile on the requirement's
starting utilization, which it holds within one point of 58%:

.. code-block:: text

   FAIL start_utilization: synthesized cells fill 59.6% of the core, target 58%

The outline is a locked goal, fixed at RTL freeze from that same 58%, so a
deeper return buffer cannot meet both. The return depth is back at 8
(the RTL as it was signed off in :doc:`make_signoff_clean`), and
``make throughput`` fails on the two graphs below 9. The cause that
:doc:`throughput_graphs` found, the shared in-order feeder that stops for
every tile while one tile waits for credits, lies in the top, whose area
has no utilization target; it is the fix to make next. The die stays given
at the frozen outline, and the tile's early-leaf step for port-register
skew (commit 1e7d131), made for this tile, stays in the flow.
