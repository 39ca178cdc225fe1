gas_top ninth pass
==================

Run 5l's detailed route (:doc:`top_eighth_pass`) was lost with the session
that started it, in its iteration 2. The next session rebuilt the tile at
commit 2586c79 from its placement (SIGNOFF PASS with run E's figures,
setup +5.1 ps at SS and hold +7.9 ps at FF) and routed run 5l's global
route database in detail again at eight threads; that route repeated the
lost one's figures exactly, 31,787 violations after iteration 0 (32
minutes) and 8,505 after iteration 1 (47 minutes), and was lost in its
iteration 2 when the machine was shut down. The machine that followed
started with an empty build folder. This record rebuilds the tile from
synthesis and the top up to the end of its global route stage on that
machine (run 5m), starts the top's detailed route at 14 threads, and
probes whether a detailed route can be continued from a saved database.
The tile ran at commit 7d4b3f8, the top at commit 8ea00c8 (the route and
ECO stages' own thread count), both with ``THREADS=8`` in a worktree of
main; the top's route with ``FLOW_ROUTE_THREADS=14``.

The machine
-----------

The session's machine is a virtual machine of 15 cores
(``Intel(R) Xeon(R) Processor @ 2.00GHz``, one thread a core, 47 GB), of which
one reading of ``top`` showed 4.3% of the time stolen by its host while
the flow ran. The
tile's stages, built again from synthesis with the same inputs and thread
count, took far longer than run E's:

.. list-table::
   :header-rows: 1

   * - Tile stage (``stamp:`` lines)
     - This machine (s)
     - Earlier machine (s)
   * - synthesis, floorplan, grid
     - 130, 22, 36
     - not in the records
   * - placement, scan, tree, global route
     - 216, 88, 162, 277
     - not in the records
   * - detailed route
     - 7,430
     - 2,986 (run E, :doc:`tile_scan_enable`)
   * - ECO, Vt recovery, finish, views
     - 287, 626, 139, 110
     - not in the records
   * - the tile's sign-off run
     - about 1,550 (22:07 to 22:33)
     - 635 (the previous session's rebuild)

The detailed route ran 2.5 times as long; its iteration 0 overlapped a
sign-off run of the top's function checks on the other seven cores (below),
its iteration 2 (25 minutes) ran alone. At that rate the top's detailed
route, which took 32 and 47 minutes for its first two iterations on eight
threads on the earlier machine, would take far longer than a session.

The tile on this machine
------------------------

The tile was built from synthesis at commit 7d4b3f8 with ``make
gas_tile-views THREADS=8`` on cores 0 to 7 (``taskset``); the stage logs
print run E's figures where its record has them: global route stage setup
-3.4 ps and hold +8.8 ps at FF, 15,197 violations after the router's iteration 0
and none at the end (3,248, 2,489, 56, 9 and 9 between), and the Vt
recovery ending at setup +5.1 ps and hold +7.9 ps at FF. ``signoff run signoff/gas_tile.toml`` on cores 8
to 14 (``-j 7``):

.. code-block:: text

   figures: bench_edges_per_cycle=9.666 bench_cycles=6819 synth_cells=28533 die_area_um2=7579.3 core_area_um2=7185 cell_area_um2=4920.1 wire_length_um=2.019e+05 power_mw=4.6674 period_ns=0.941 setup_slack_ns=0.005068 hold_slack_ns=0.007935 timed_endpoints=20018 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS gas_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The figures equal run E's and the previous session's rebuild. The lock
check found no lock beside the worktree and was not applicable in that
run; run alone afterwards with the lock beside it (``--only lock``) it
passed (2 of 2 items). Its mutants check caught 28 of 30 mutants and 19 of
20 in control logic; the survivors are lane_issue.v:53, row_queue.v:142 and
lane_dealer.v:46, the three that signoff/pending lists. The routed picture
was drawn after ``xvfb-run``, which the new machine lacked, was installed
from Debian's ``xvfb``; the README now names it.

The top's function checks
-------------------------

``signoff run signoff/gas_top.toml --only bench,coverage,mutants`` ran on
cores 8 to 14 beside the tile's detailed route: every bench test passed
(9.666 edges a cycle, 6,819 cycles), lines 100% and branches 99.3%
covered, and 29 of 30 mutants and 19 of 20 in control logic caught (693 s),
the survivors being bank_unit.v:105 and lane_accumulator.v:77, which
signoff/pending lists.

The top on this machine (run 5m)
--------------------------------

The top's stages ran from synthesis with ``make gas_top-grt THREADS=8`` on
cores 0 to 7, on this session's tile views, from 22:07. Up to the scan
stage the stage logs print run 5l's figures; from the tree on they differ
by a few cells, so that this is a run of its own, run 5m (run 5l's flow on
this machine):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5l (earlier machine)
     - Run 5m (this machine)
   * - Placement: setup WNS / TNS, hold at FF (ps); cells
     - -26.1 / -359.9 / -8.9; not in the record
     - -26.1 / -359.9 / -8.9; 55,716
   * - Scan: setup WNS / TNS, hold at FF (ps)
     - -363.4 / -25,116.4 / -4.9
     - -363.4 / -25,116.4 / -4.9
   * - After the tree, before repair: setup WNS / TNS, hold at FF (ps)
     - -171.6 / -39,681.9 / -83.9
     - -171.6 / -39,669.3 / -83.9
   * - Cells joined to their fences after the tree and after the hold repair
     - 1,744 and 3,307
     - 1,745 and 3,310
   * - Tree stage end: setup WNS / TNS, hold at FF (ps); cells
     - +7.2 / 0.0 / +4.7; 64,470
     - +7.2 / 0.0 / +4.7; 64,473
   * - Port registers from the mean at SS (47.05 ps allowed)
     - within 26.9 ps
     - within 26.9 ps
   * - First global route: setup WNS / TNS, hold at FF (ps)
     - -35.8 / -4,611.6 / -21.7
     - -38.6 / -4,903.2 / -18.9
   * - Stage times: placement, scan, tree, first global route (s)
     - not in the record, 120, 1,047, 1,005
     - 1,161, 236, 2,319, 2,023

What makes the tree differ by a cell on the same inputs and thread count
was not read. Run 5m's global route stage closed at setup +3.3 ps, TNS
0.0 ps and hold +2.1 ps at FF with no overflow, in 5,028 s (run 5l: +2.4 ps,
0.0 ps, +2.4 ps at FF in 2,548 s):

.. code-block:: text

   flow: gas_top: 2023 s: 5_grt_routed setup WNS -38.6 ps TNS -4903.2 ps (slow), hold WNS -18.9 ps (fast)
   [INFO RSZ-0046] Found 622 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 667 hold buffers.
   hold leftovers: 0 delay cells inserted, 0 endpoints without setup room, 0 on nets kept from repair
   flow: gas_top: 4912 s: setup round 1 of 2 on the routed repair: WNS 3.3 ps
   flow: gas_top: 5020 s: 5_grt setup WNS 3.3 ps TNS 0.0 ps (slow), hold WNS 2.1 ps (fast)

Its route usage is M6 35.35%, M7 8.16% and 22.90% on all layers (run 5l:
35.05%, 8.10%, 22.90%), its global routes 2,230,698 um long (2,230,994)
and it holds 65,406 cells (65,522). The least setup slacks are again the
return crossbar into tile 7 and the SRAM addresses of a bank unit:

.. code-block:: text

   slack depth  cell_ps  wire_ps  largest stage                 startpoint -> endpoint
     3.3     9    376.3    128.5  BUFx10_ASAP7_75t_L 49         u_bank[1].u_unit.half_select$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[52]
     7.1     7    381.6     98.1  OA21x2_ASAP7_75t_R 86         bank_read_data[682]$_DFF_P_/QN -> tile_slot[7].u_tile/return_data[330]
     8.3    18    683.7     17.2  OA222x2_ASAP7_75t_R 69        u_bank[15].u_unit.occupied[3]$_SDFF_PN0_/QN -> u_bank[15].u_sram_b.u_macro/addr_in[6]

Run 5m's global route database (``PICTURE_STAGE=5_grt``):

.. image:: pictures/gas_top_global_routed_5m.png

Its detailed route started at 00:40 with ``FLOW_ROUTE_THREADS=14`` (the
log reads ``Using 14 thread(s)``) and was stopped by its id six minutes
later, before its iteration 0 had begun, since it could not end in the session and its cores
were wanted for the probe below.

Continuing a detailed route
---------------------------

At this machine's speed a top's detailed route would take longer than a
session, so a probe (not a flow stage) tried whether a second
``detailed_route`` on a saved, partly routed database goes on from where
the first one stopped. On cores 8 to 14 at seven threads, beside the top's
stages, it routed the tile's global route database for iterations 0 and 1
(``-droute_end_iter 1``), saved it, and in a new session read it and ran
``detailed_route -droute_end_iter 3``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First call, from the global routes
     - Second call, on the saved database
   * - 0
     - 15,197 violations, 29.0 minutes
     - 3,570 violations, 22.5 minutes
   * - 1
     - 3,248 violations, 38.6 minutes
     - 3,570 violations, 22.1 minutes

The second call did not go on from the first one's iteration 1: it read
the saved wires, ran its own iteration 0 over every part of the tile (its
progress lines count 0 violations at 10% and 20%, as the first call's did,
and it took 22.5 minutes against the first call's 29.0), and left more violations than
it was given (3,570 against 3,248), then as many again after its iteration
1; the first call's own iteration 2 took the count to 2,489 and its
iteration 3 to 56. The second call's iterations shared cores 8 to 13 with the
top's detailed route for its last six minutes. The probe was stopped by
its id in the second call's iteration 2. So with this OpenROAD a detailed route cannot be split into
runs of a session each: a run that starts again spends its first
iterations repeating work. The top's detailed route has to run whole, in
one session; by the tile's ratio of 2.5 it would take longer than one on
this machine (an estimate, not measured).


Not done
--------

* The top's detailed route, the ECO, the Vt recovery, the finish and the
  top's sign-off run were not run in this session: run 5m's detailed route
  was stopped in pin access. No top has yet been routed in detail to the
  end, so findings C2 to C7 are still not measured on a routed top, and
  flat timing (C8) has not been run with this tile.
* The top's detailed route took 32 and 47 minutes for its first two
  iterations on eight threads on the earlier machine, and the tile's ran
  2.5 times as long on this one. How long the top's whole detailed route
  takes on this machine at 14 threads was not measured; by the tile's
  ratio it is longer than a session, and the probe shows that it cannot be
  run in parts. Whole ``make signoff`` runs, which need the tile's layout
  and sign-off run, the top's stages and the top's detailed route one after
  another, cannot end in a session on this machine.
* What makes run 5m's tree stage differ from run 5l's by a few cells, on
  the same inputs and thread count, was not read.
* The tile's picture was drawn again but not committed, since its database
  gives the same figures as run E's.
