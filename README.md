# Canvasback-GAS

Canvasback-GAS is the PageRank gather-apply block of a graph analytics
accelerator, hardened on ASAP7 at 1.0625 GHz (941 ps at the SS corner with
OCV). Each start runs one pull-based PageRank iteration over a partition of up
to 4,096 vertices held in 32 single-port 256x64 SRAMs, in two sets of 16
banks that swap roles after every iteration. A feeder splits the CSR in-edge
stream among eight copies of one hard-macro tile, `gas_tile`, which gather
source contributions through a 16x16 crossbar, sum them per destination and
apply damping and teleport. The top level, `gas_top`, holds the tiles, the
SRAMs, the bank units, the streams, the pass-through and the register ring.

![gas_top finished](runs/pictures/gas_top_final_5n.png)

The picture is run 5n's finished top (run `timing_method`, drawn by
`flow/gas_top/picture.tcl`): tiles in grey, SRAM pairs in blue with their
bank-unit columns in orange, the tiles' link buffers in two strips across
the channel and the pass-through stages in green at the die ends. The red
marks are the markers of the ECO route's last report, which the finished
layout does not hold (sign-off reads 0 routing violations).

`make signoff` has rebuilt both levels from a clean checkout to GDS once,
in 4 hours 22 minutes (run `make_signoff_clean`): the tile passed and the
top failed. The tile signs off at main's flow (SIGNOFF PASS, run F in run
`timing_method`) with +5.1 ps of setup at SS and +16.7 ps of hold at SS
and +7.9 ps at FF. The top is not signed off. Its flow judges hold at SS
and FF, and its constraints give every path into a tile the OCV that the
tile's Liberty views leave out (`make tile-ocv` checks the margin against
the tile). At that flow, run 5n went from synthesis to GDS (run
`timing_method`). It closed its global route stage with no overflow at
+10.1 ps of setup at SS, but its extracted detailed routes read -82.0 ps,
largely because the global route underestimates the long nets' capacitance by about
10%. After the ECO and the Vt recovery, sign-off reads setup at -95.7 ps
at SS (79 endpoints) and hold at -6.1 ps at SS and -1.9 ps at FF (one
endpoint), the same figures as the flow's. Routing, DRC and LVS pass, and
the top misses slack, slew on 10 pins, clock slew at TT and IR drop. The
feeder sends from a window of four beats, and every one of ten more
workload graphs gives at least 9.466 edges per cycle (run
`throughput_graphs`). RTL freeze is declared, with the outline of
583.2 x 291.6 µm.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile | 941 ps at SS with 5% OCV, 28 ps setup and 8 ps hold uncertainty, hold at SS and FF | sign-off at main's flow (run F): setup +5.1 ps at SS, hold +16.7 ps at SS, +13.0 ps at TT and +7.9 ps at FF | runs/timing_method.rst |
| Core clock, top | as the tile | not met. Sign-off of run 5n's finished top (current flow): setup -95.7 ps at SS (79 of 28,786 endpoints, TNS -853 ps), hold -6.1 ps at SS, -2.0 ps at TT and -1.9 ps at FF (one endpoint); the flow read the same. Run 5n after its global route stage: setup +10.1 ps at SS, hold +5.6 ps at SS and -1.1 ps at FF; on its extracted detailed routes before the ECO: setup -82.0 ps at SS, hold -33.8 ps at SS and -28.2 ps at FF | runs/timing_method.rst |
| Paths into the tiles | 5% OCV on the tile's clock insertion and input path, which its Liberty views leave out | the top's constraints add 22 ps of setup and 21 ps of hold uncertainty on each tile's clock pin; `make tile-ocv` on run F's tile needs 21.4 ps (setup, SS), 20.9 ps (hold, SS) and 11.9 ps (hold, FF); sign-off reads these constraints. Not met on run 5n's finished top: setup -7.4 ps at SS into the tiles (`feed_data[237]` into tile 0, 6 endpoints), hold +101.5 ps at SS and +29.7 ps at FF (probe); on its global routes setup +10.1 ps at SS, hold +69.1 ps at SS and +26.3 ps at FF (probe) | runs/timing_method.rst |
| ECO margins, top | cover the difference between the flow's and sign-off's timing measured on the top | 5 ps of setup and 8 ps of hold, the tile's, set once in the top's ECO settings; on run 5n's finished top the flow and sign-off read the same setup (-95.7 ps at SS) and hold (-6.1 ps at SS, -1.9 ps at FF), a difference of 0 ps | runs/timing_method.rst |
| Sustained throughput | at least 9 edges per cycle | with the feeder's window of four beats, 9.466 to 9.754 edges per cycle at return depth 8 over ten more graphs of the workload's distribution and 9.666 on the bench's graph (`make throughput` passes); before it, the in-order feeder gave 8.872 to 9.158 and two graphs fell below 9 | signoff bench check (`+test=workload`), runs/throughput_graphs.rst |
| Results against the model | bit-exact ranks, contributions and residual | bench check passes: 16 of 16 items at the top, 15 of 15 at the tile | signoff bench check |
| Coverage | 90% of lines and branches | top 100% of lines (721), 99.32% of branches (292 of 294); tile 100% of both | signoff coverage check |
| Gather latency | at most 6 cycles | 4 cycles without contention | Murphi pipeline model (`make model`) |
| Pass-through | exactly 2 cycles, through a core reset | passes | `+test=passthrough` |
| Tile size | about 24,000 cells | 28,559 cells at synthesis (19% over), return depth 8 (29,822 at depth 9) | runs/tile_return_depth.rst, runs/tile_return_depth_9.rst |
| Top size | about 19,000 cells of its own | 30,972 cells at synthesis (63% over), with 176 flops of per-bank register copies; 54,244 after the clock tree and at the end; 34,584 at synthesis and 62,841 after the clock tree with the feeder window and the load word's copies (third pass) | runs/top_first_pass.rst, runs/top_third_pass.rst |
| Tile starting utilization | 58% | 57.1% at return depth 8 in the outline fixed at RTL freeze (die 123.12 x 61.56 µm, now given to the floorplan); 59.6% at depth 9 | runs/tile_route.rst, runs/tile_return_depth_9.rst |
| Plain channels between tiles | at most 12 µm | 11.664 µm | runs/top_place_links.rst |
| Top outline | twice as wide as high | 583.2 x 291.6 µm (170,061 µm²), fixed at RTL freeze | runs/top_first_pass.rst |
| Vt mix, tile | at most 35% SLVT, at least 30% RVT | 0.9% SLVT, 78.2% RVT of 32,519 cells after the Vt recovery stage (run F, from 18.3% and 55.4%) | runs/timing_method.rst |
| Vt mix, top | at most 35% SLVT, at least 30% RVT | 6.2% SLVT, 57.4% RVT of 66,591 cells after the Vt recovery stage (run 5n, from 7.1% and 53.6%) | `make gas_top-vt-mix`, runs/timing_method.rst |
| Scan chains | 8 chains at each level, the top's running through tiles 0 to 7 and then its own segment | `make scan-shift` passes on the stitched top in this order (4_scan): 8 chains of 5,890 and 6,177 flops, 47,407 scan flops, protocol kept; on both levels' final netlists in the earlier order (top segment first), by hand on the build of make signoff: tile 8 chains of 611 and 607 flops, top the same lengths | runs/top_scan_order.rst, runs/make_signoff_clean.rst |
| Flat timing | both levels' final netlists and SPEF, both corners and modes | fails on the clean run's layout, now with the tiles' parts of every crossing net read (0 drivers without parasitics, and the script fails on any): func at SS setup -621.2 ps and hold -142.4 ps, across the tiles' boundary -621.2 ps (a tile's request_bank broadcast into the bank units' slot gates) and -113.0 ps (bank units' gated registers clocked about 300 ps after the tiles'); func at FF hold -135.8 ps | runs/flat_timing_annotation.rst |
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS at main's flow (run F): 28 checks pass, IR drop 0.42%, port skew 25.2 ps at SS, worst slew 297 ps at SS against 320 ps; not yet from `make signoff` on a clean checkout | runs/timing_method.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN on run 5n's finished top (6,120 s, with --record): open on slack (setup -95.7 ps at SS, hold -6.1 ps at SS and -1.9 ps at FF), slew (10 pins over 320 ps at SS, worst 436.4 ps), clock slew (77.1 ps at TT on 30 pins, against 60 ps) and IR drop (VDD 2.47%, VSS 2.56%, against 1.5%); routing, DRC (on 354 of 1,770 windows), LVS, macros, crossings, port skew, bench, coverage, mutants, gatesim, equivalence, placement, grid, power, corners, parasitics, sdc, constrained, exceptions and levels pass; not yet from `make signoff` on a clean checkout | runs/timing_method.rst |
| Hand-off views | LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF and SDC | `make views` collects them from what each level's sign-off run judged: on the clean run 17 of 18 views, the top's func SDC refused since its constraints changed after that run; the tile's Liberty and SDC were read back in sta at sign-off's slack (func at SS), its FF and TT views, LEF and GDS were not read back; the top's sign-off reads the tile's released abstract and Liberty | runs/handoff_views.rst |
| RTL freeze | declared with the outline | declared (Canvasback-GAS specification, Floorplan) | |
| `make signoff` from a clean checkout | rebuilds both levels and signs off, time recorded | 15,739 s (4 h 22 min) at commit e759339, exit 2 on the top's failing checks; its scan targets did nothing (fixed since; the scan shift was run by hand on the same build) | runs/make_signoff_clean.rst |

The figures come from the runs named, and `runs/runs.rst` lists every run.
Open items stand in `signoff/pending`.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels, the four-state reset check, the feeder's and the
tile's unit tests and the equivalence proofs, synthesizes and places
the tile, holds the placed tile and the flow's settings to the floorplan and
scan targets (`flow/check_floorplan.tcl`), and runs the early sign-off on the
placed tile and on the top's synthesized netlist.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model in `model/`, after its self-test |
| `make model` | runs the Murphi models of the gather protocol in `formal/` (outside CI; needs the Debian package `rumur`) |
| `make gas_tile-place`, `make gas_top-place` | synthesis, floorplan, power grid and placement of one level, each stage saved in `build/LEVEL/` |
| `make gas_tile-route`, `make gas_tile-views` | the tile's scan chains, clock tree, routing, ECO, Vt recovery, GDS and views; `gas_top-` targets do the same for the top |
| `make throughput` | the workload test on ten more graphs of its distribution, with the lost issue slots by cause; fails below 9 edges per cycle |
| `make views` | collects the hand-off views of both levels from the databases and parasitics that their sign-off runs judged, into `build/views/` |
| `make signoff` | both levels from the RTL to GDS at 8 threads, the sign-off command on each, and the own scripts below; the tile's sign-off run goes beside the top's layout, and each step's status lands in `build/signoff/steps` |
| `make feeder-test` | the feeder alone in Icarus over five seeds of random edge streams and credit returns, checked against the specification's rules for each tile's entries, credits, the window of four beats, the end markers and `ended`; 11 s at `THREADS=2` (runs/feeder_unit_test.rst) |
| `make tile-test` | the tile alone in Icarus over five seeds, fed and answered as its ports allow, checked for every read, the issue order within each lane, every write and the residual; 19 to 28 s at `THREADS=3` (runs/tile_unit_test.rst) |
| `make equivalence` | SymbiYosys proofs on copies of `row_queue.v` that the tile's mutant survivors row_queue.v:142 and lane_dealer.v:46 are equivalent at its ports, and a bad case for each that must fail; 4 s (runs/tile_unit_test.rst) |
| `make four-state`, `make scan-shift LEVEL=...` | the four-state reset check in Icarus, and the scan shift simulation of a stitched netlist |
| `make reports` | Vt mix, floorplan, clock, flat timing and tile OCV figures (`flow/report/`); the clock and flat timing figures read the sign-off runs' SS and FF parasitics, and `make tile-ocv` checks the margins on the tiles' clock pins against the tile's final database at each corner |
| `make route-usage` | the share of tracks that the top's global routes use, by layer direction in 5 um bins, drawn into runs/pictures/gas_top_route_usage.png from `build/gas_top/5_grt.odb`; stops on a database without global routes |
| `make selftest` | each own script on its bad inputs, where it must fail |

Every flow stage reruns when the content of its inputs or the thread count
changes. Give the same `THREADS` to every make of one build, or the stages
rebuild from synthesis. The detailed route and ECO stages take `FLOW_ROUTE_THREADS`
(`THREADS` unless given), which counts in their stamps alone; `make
signoff` routes the top at 14 threads and the tile at 8.

The repository needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenSTA, Yosys, SymbiYosys with Yices 2, Verilator, Icarus Verilog, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`; the layout pictures, which `make signoff`
draws, need `xvfb-run` from Debian's `xvfb` package (`apt-get install
xvfb`). `build/` holds every
product and is never committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the rules where requests meet
- `doc/integration.rst`: what chip integration needs
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/gather_protocol.rst`: the model check of the gather protocol
