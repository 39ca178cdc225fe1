gas_top placement on the tile's abstract
========================================

This run placed the top around the abstract of the tile's placed database
(123.12 x 61.56 µm), written by ``flow/gas_top/tile_abstract.tcl``. The
tile's timing still comes from the budget views (the tile keeps 282 ps
between pin and register), since the tile has no released views yet.

.. code-block:: text

   make gas_top-pdn
   LEVEL=gas_top FLOW_BUILD=build/gas_top FLOW_THREADS=4 \
       openroad -exit -no_init -threads 4 -log build/gas_top/logs/4_place.log flow/gas_top/place.tcl

   synth: gas_top has 30594 cells, estimate 19000
   flow: gas_top: die 583.200 x 291.600 um, tiles 123.120 x 61.560 um, channel 66.32 um, band ends 26.28 um
   flow: gas_top:  273 s: 4_global_place setup WNS -198.5 ps TNS -11506.1 ps (slow), hold WNS -9.0 ps (fast)
   flow: gas_top:  319 s: 4_place setup WNS -13.8 ps TNS -51.1 ps (slow), hold WNS -7.2 ps (fast)

The larger tile made the die 583.2 x 291.6 µm, with the same 66.32 µm
channel, 8 µm pin gaps and 26.28 µm band ends. Its first placement missed
by 124.4 ps, all on the eight scan links from tile 3 (north-east) to tile 4
(south-west), about 500 µm long and timed at 941 ps. Those links carry only
shift data: with ``scan_en`` low the first register of a tile's chain
ignores its scan input, and in shift the cycle is 10 ns. The flow and
functional constraints now give them ten core cycles, as the scan ports
already had.

.. list-table::
   :header-rows: 1

   * - Run (slow corner, ideal clocks)
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Hold at FF (ps)
     - Cells
   * - Tile abstract, chain links at 941 ps
     - -124.4
     - -904.2
     - -7.7
     - 43,544
   * - Tile abstract, chain links at ten cycles
     - -13.8
     - -51.1
     - -7.2
     - 43,564

The failing paths are return broadcasts, and one request from tile 4 to
bank 15 (-3.1 ps). The worst three:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Straight (µm)
     - Along the path (µm)
     - Cells
   * - -13.8
     - ``u_bank[11].u_unit.half_select``
     - tile 0 ``return_data[383]``
     - 287
     - 454
     - 8
   * - -9.5
     - ``u_bank[0].u_unit.half_select``
     - tile 3 ``return_data[16]``
     - 448
     - 485
     - 8
   * - -4.8
     - ``u_bank[0].u_unit.half_select``
     - tile 3 ``return_data[20]``
     - 448
     - 482
     - 8

Each starts at the half-select register of a bank, which selects the
rank or contribution half for all 32 data bits. On the worst path the
register takes 107 ps to its output (fanout 16), a buffer 48 ps to the
multiplexers, the multiplexer 127 ps, and five repeaters and their wire
363 ps to tile 0's pin: 645 ps against the 631 ps that the tile's 282 ps
leave. The path from bank 11 to tile 0 runs 454 µm for a distance of
287 µm, because its repeater tree serves all eight tiles from one trunk.
The requests from the tiles to the far bank units, the next group, are
within 3.1 ps of the limit.

The placed top has 43,564 cells (44.5% RVT, 51.4% LVT, 4.1% SLVT), of which
19,339 are buffers. Synthesis gave 30,594 (28,761 without buffers and
ties), 51% over the estimate of 19,000. Of its 8,232 flops, 5,300 are in the
bank units: 2,304 request slots, 1,024 read-data and 1,024 write-data bits,
and 256 lane valids. A few slew misses (up to 27 ps over 320 ps) remain on
request-slot inputs after ``repair_design``.

Global routing of this placement, cut short after 3 of its 50 congestion
iterations (4 minutes), left 124,191 overflows: 48,038 on M2, 46,791 on
M4, 19,356 on M6, and 1,288 on M7. By region, the listed ones lie over the
SRAM rows (horizontal: the tile status, the home-bank writes, the feeder
entries to the north tiles and the pass-through), over the north tiles
(vertical: the stream ports, on M3 and M5 edges that the tile blocks, with
M7 at 10% over the whole die), and hardly in the channel (51).

.. code-block:: text

   M2             2490166        833048           33.45%            10 /  1 / 48038
   M4             2345468        795795           33.93%            11 /  1 / 46791
   M6             1998815        847253           42.39%            10 /  0 / 19356
   Total         14414456       4194695           29.10%            38 / 13 / 124191

``signoff run signoff/gas_top.toml --early build/gas_top/4_place.odb``
passed lock, placement (taps), constrained, exceptions and sdc in both
modes (SIGNOFF PARTIAL, 47 s). The crossings check passed its 11 items on
the same database with the [[crossing]] entries.

Stage times at 4 threads: synthesis 50 s, floorplan 17 s, power grid
174 s (of which 150 s is ``check_power_grid``), placement 320 s.

Unchecked: the clock tree, hold repair, a converged global route, scan,
and anything with the tile's real timing.
