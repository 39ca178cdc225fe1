gas_tile Vt recovery
====================

The routed tile of run record "gas_tile rebuilt from a clean checkout"
met every timing target with 18.9% SLVT and 54.5% RVT cells, inside the
product's Vt mix (at most 35% SLVT, at least 30% RVT), but most of its SLVT
cells had 100 to 400 ps of setup slack. The new stage ``5_vt``
(``flow/lib/vt_recovery.tcl``, settings in ``flow/gas_tile/vt.tcl``) takes
the ECO's database, moves data cells with slack to the next slower Vt of
the same footprint and writes ``5_vt.odb``, which finish, the GDS, the
views and sign-off now read. Only masters change, so nothing is routed
again.

How the stage works
-------------------

Flops, clock gates, latches, ties and every cell with a pin in a clock
network keep their Vt, so the clock tree, the port budgets that count from
the mean clock arrival and the port-register skew stay as they were. Of
the tile's 31,314 cells, 8,699 could be swapped.

In the first mode (``func``) the stage swaps one Vt step a round, three
rounds, in bins of slack from 300 ps down to 10 ps. After each bin it
times the design at SS (setup) and FF (hold) and looks for any endpoint
below its margin (5 ps setup, 3 ps hold, the ECO's margins) or, where it
was already below, below where it was. The swapped cells on those paths,
and on the nets that they load, are given back, up to six times, and then
the whole bin. Every mode (``shift``, then ``func`` again) then applies the
swaps to the ECO's database in a session of its own, with that mode's
constraints, and gives back any swap on a path that it broke. The stage
repeats the checks until no mode gives one back.

Two things did not work and shaped this. OpenROAD's multi-mode scenes
(``define_scene -mode``, ``read_sdc -mode``) kept only the constraints of
the mode read last, so the func scenes timed no path at all. Each mode
therefore has a session of its own. The first version also crashed
(signal 11 in ``sta::Path::vertex``), because the hold search freed the
setup paths found a moment before, so the instance names are now taken
from each search at once. Without the loads of a path's nets among the
cells given back, the bin above 300 ps failed on three scan-in hold paths
(``gen_return[3].data[3]$_DFF_P_/SI`` at 2.61 ps at FF against its 2.70 ps) and
was given back whole, since the swapped cells only loaded those paths.

The run
-------

The stage was run by hand in the flow's environment with 4 threads (the
stamps of the copied build were made with 8), and then the finish stage,
the same way:

.. code-block:: text

   LEVEL=gas_tile FLOW_BUILD=build/gas_tile FLOW_THREADS=4 FLOW_EXTRACT_STAGE=5_eco openroad ... flow/lib/extract.tcl
   LEVEL=gas_tile FLOW_BUILD=build/gas_tile FLOW_THREADS=4 openroad ... flow/lib/vt_recovery.tcl

   flow: gas_tile:   80 s: before: setup WNS 6.3 ps TNS 0.0 ps (slow), hold WNS 0.2 ps TNS 0.0 ps (fast)
   flow: gas_tile:  131 s: round 1: 8363 swaps kept, 320 given back
   flow: gas_tile:  183 s: round 2: 4095 swaps kept, 1774 given back
   flow: gas_tile:  218 s: round 3: 251 swaps kept, 1501 given back
   flow: gas_tile:  381 s: pass write
   flow: gas_tile:  383 s: Vt recovery done, report in build/gas_tile/reports/5_vt.txt

The stage took 6 minutes 53 seconds: 30 s of extraction, 3 minutes 38
seconds choosing the swaps (about a minute of it reading the database,
parasitics and constraints), and about 80 s for each mode's check. Neither
check gave back a swap. Its report:

.. code-block:: text

   swapped 8492 cells
     SLVT-LVT    1480
     SLVT-RVT    4217
     LVT-RVT     2795
     logic       6190
     buffer      2302
   before SLVT 18.9% LVT 26.5% RVT 54.5% of 31314 cells
   after  SLVT 0.8% LVT 22.3% RVT 76.9% of 31314 cells
   mode func
     before setup WNS 6.3 ps TNS 0.0 ps (slow), hold WNS 0.2 ps TNS 0.0 ps (fast)
     after  setup WNS 5.0 ps TNS 0.0 ps (slow), hold WNS 0.2 ps TNS 0.0 ps (fast)
     leakage at slow 527.79 uW before, 207.90 uW after
     leakage at fast 45.43 uW before, 12.35 uW after
   mode shift
     before setup WNS 2713.4 ps TNS 0.0 ps (slow), hold WNS 2.7 ps TNS 0.0 ps (fast)
     after  setup WNS 2712.4 ps TNS 0.0 ps (slow), hold WNS 2.7 ps TNS 0.0 ps (fast)

The stage was run twice, before and after the repeated checks were added
to its driver, and wrote the same list of swaps both times. The finish
stage ran on the first run's ``5_vt.odb`` (``6_final setup WNS 5.0 ps
TNS 0.0 ps (slow), hold WNS 0.2 ps (fast)``), and ``make gas_tile-vt-mix``
read the result: ``PASS SLVT 0.8% of cells, at most 35%`` and ``PASS RVT
76.9% of cells, at least 30%``.

Sign-off
--------

``signoff run signoff/gas_tile.toml --only timing,power -j 4 --out
build/signoff/vt_tile`` on the recovered layout passed all nine checks
that it ran (parasitics, electrical, corners, slack, exceptions, clocks,
constrained, sdc, power):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 126 s
   PASS  power        3 of 3 items passed, 507 s
   figures: power_mw=4.57 period_ns=0.941 setup_slack_ns=0.005021 hold_slack_ns=0.000892 timed_endpoints=20018 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL gas_tile (not signed off): 9 passed; not run: lock, design, bench, ...

The figures before are those of the whole sign-off run of run record
"gas_tile rebuilt from a clean checkout", on the same ``6_final.odb`` (the
report's hash of it matches), read from its report and not run again.
TNS is 0 wherever every item passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, func at SS (sign-off)
     - +7.1 ps
     - +5.0 ps
   * - Setup TNS, func at SS
     - 0
     - 0
   * - Hold WNS, func at FF (sign-off)
     - +0.9 ps
     - +0.9 ps
   * - Hold TNS, func at FF
     - 0
     - 0
   * - Setup WNS, shift at SS (sign-off)
     - +2,724.8 ps
     - +2,723.8 ps
   * - Setup TNS, shift at SS
     - 0
     - 0
   * - Hold WNS, shift at FF (sign-off)
     - +0.9 ps
     - +0.9 ps
   * - Hold TNS, shift at FF
     - 0
     - 0
   * - SLVT, LVT, RVT share of cells
     - 18.9%, 26.5%, 54.5%
     - 0.8%, 22.3%, 76.9%
   * - Leakage, workload at TT (sign-off power)
     - 0.113 mW
     - 0.026 mW
   * - Total power, workload at TT (sign-off power)
     - 4.70 mW
     - 4.57 mW
   * - Cells swapped
     -
     - 8,492 of 31,314
   * - Clock skew, port registers from the mean
     - 62.9 ps, 25.7 ps
     - 62.9 ps, 25.7 ps

The worst setup path moved from the ``return_valid[19]`` input to
``u_apply.rank[26]`` to ``u_apply.share_sum[40]`` at 5.0 ps, which is the
stage's margin, and sign-off read it as the flow did. The stage spends
setup slack down to that margin by design, so a later difference between
the flow's extraction and sign-off's has less room. How many paths now
lie near the margin was not counted.

What was not run
----------------

Only the timing and power groups ran on the recovered layout. Equivalence,
the netlist checks, gate-level simulation, placement, routing, DRC, LVS,
IR drop and the record were not run, so the tile is not signed off on it.
The timing views and abstract were written again from the recovered
layout by hand (``flow/lib/views.tcl``, one session a corner), but the top
has not read them, and the top was not run through the stage (its settings in ``flow/gas_top/vt.tcl``
are untried). The stage has not run under make: its stamp and the finish
stage's were not written.
