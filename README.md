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

![gas_top after placement](runs/pictures/gas_top_placed.png)

The picture is the top after placement (run `top_place`): tiles in grey, SRAM
pairs in blue with their bank-unit columns in orange, the pass-through stages
in green at the die ends. Nothing is routed yet, and the design is **not
signed off**.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, tile | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | WNS +25.7 ps, TNS 0 at placement, ideal clocks | runs/tile_place_registered_reset.rst |
| Core clock, tile after clock tree and global route | as above, hold at FF | setup WNS -12.3 ps (TNS -20.3), hold -5.5 ps, 0 overflow; detailed routing not finished | runs/tile_route_first.rst |
| Core clock, top | as the tile | WNS -13.8 ps, TNS -51.1 ps at placement, ideal clocks; placed by flow/gas_top/place.tcl run by hand, since `make gas_top-place` still fails | runs/top_place.rst |
| Sustained throughput | at least 9 edges per cycle | 9.007 edges per cycle (65,915 sources in 7,318 cycles) | signoff bench check, `+test=workload` |
| Results against the model | bit-exact ranks, contributions and residual | 12 of 12 bench runs pass | signoff bench check |
| Gather latency | at most 6 cycles | 4 cycles without contention | Murphi pipeline model (`make model`) |
| Pass-through | exactly 2 cycles, through a core reset | passes | `+test=passthrough` |
| Tile size | about 24,000 cells | 28,559 cells at synthesis (19% over), return depth 8 | runs/tile_return_depth.rst |
| Top size | about 19,000 cells of its own | 28,761 cells at synthesis without buffers and ties (51% over) | runs/top_place.rst |
| Tile starting utilization | 58% | 57.2% (die 123.12 x 61.56 µm) | runs/tile_place_reset_path.rst |
| Top outline | twice as wide as high | 583.2 x 291.6 µm on the tile's placed outline | runs/top_floorplan.rst |
| Hold at FF, Vt mix, IR drop, DRC, LVS | see the specification | not measured: no routed layout yet | |
| Hand-off views (LEF, GDS, Liberty at SS and FF) | exit criterion 4 | none yet | |

The figures come from the runs named, and `runs/runs.rst` lists every run.
Open items stand in `signoff/pending`.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, synthesizes and places the tile, holds the placed tile and the flow's
settings to the floorplan and scan targets (`flow/check_floorplan.tcl`), and
runs the early sign-off on the placed tile and on the top's synthesized
netlist.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model in `model/`, after its self-test |
| `make model` | runs the Murphi models of the gather protocol in `formal/` (outside CI; needs the Debian package `rumur`) |
| `make gas_tile-place`, `make gas_top-place` | synthesis, floorplan, power grid and placement of one level, each stage saved in `build/LEVEL/` |
| `make gas_tile-cts` | the tile's clock tree (first attempt, see `runs/tile_cts_first.rst`) |

The repository needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD and
OpenSTA, Yosys, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `build/` holds every
product and is never committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking and budgets
- `doc/interface.rst`: ports, formats, registers and the rules where requests meet
- `doc/integration.rst`: what chip integration needs
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/gather_protocol.rst`: the model check of the gather protocol
