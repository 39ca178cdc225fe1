Canvasback-GAS integration notes
================================

Canvasback-GAS (``gas_top``) is a hard block that you place 16 times on the
chip. Each copy contains eight ``gas_tile`` macros and 32 SRAMs, runs on the
core clock ``clk`` and is programmed over the register ring on ``ring_clk``.
The ports and registers are specified in Canvasback-GAS interface. These notes
give what you need to place, connect, time, power and program the block.

The top is not signed off. Its last whole run (run record "make signoff from
a clean checkout") gave ``SIGNOFF FAIL gas_top``, and the tile passed
(``SIGNOFF PASS gas_tile``). The hand-off comes from that run's routed
databases, and Open items lists what is still missing. Figures of the top
that rest on the SRAM's typical-only view or on the tile's abstract and
Liberty model are marked as estimates.

Views
-----

``make views`` collects the hand-off of both levels into ``build/views/gas_tile``
and ``build/views/gas_top``. It runs after ``make signoff`` and rebuilds no
layout. Every view is taken from a database that the level's sign-off run
judged, and ``make views`` checks each source against the hashes in that
run's report. A view whose source is missing, or has changed since the
sign-off run, is not written, and the target fails with a line that names
the file. The verdict of each level's sign-off run is printed at the end.

.. list-table::
   :header-rows: 1

   * - View
     - ``gas_tile``
     - ``gas_top``
     - Made by
   * - LEF abstract
     - ``gas_tile.lef``
     - Not built
     - The flow's views stage (``make gas_tile-views``), judged by the top's
       sign-off run.
   * - GDS
     - ``gas_tile.gds``
     - ``gas_top.gds``, with the tiles merged and the SRAM cells empty
     - The finish stage.
   * - Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - ``gas_tile_SS.lib``, ``gas_tile_TT.lib``, ``gas_tile_FF.lib``
     - Not built
     - The flow's views stage, one corner per session, judged by the top's
       sign-off run.
   * - Verilog netlist
     - ``gas_tile.v``
     - ``gas_top.v``, with the tiles and SRAMs as cells
     - The sign-off run's export, without fill and other cells that have no
       signal pin.
   * - SPEF at SS, TT and FF
     - ``gas_tile_SS.spef`` and so on
     - ``gas_top_SS.spef`` and so on
     - The sign-off run's extraction. The kit has one set of extraction
       rules, so the three files hold the same parasitics.
   * - SDC of modes ``func`` and ``shift``
     - ``gas_tile_func.sdc``, ``gas_tile_shift.sdc``
     - ``gas_top_func.sdc``, ``gas_top_shift.sdc``
     - Written by ``make views`` from ``constraints/LEVEL/MODE.sdc`` on the
       final database with the sign-off run's SS parasitics.

The SDC files are flat. The project's constraints count every port delay
from the register nearest the mean clock arrival, which a helper of the
sign-off command picks as they are read. The written files name that
register as the reference pin of each delay and need no helper. Their units
are ps and fF, as in the kit's Liberty. They are written with the kit's
views, so in ``shift`` the reference register can differ from the one that
sign-off picked, and the tile's ``shift`` slack reads a few ps apart from
sign-off's (run record "Hand-off views of the clean run").

The kit's SRAM model is an abstract without layout, so the SRAM cells of
``gas_top.gds`` are empty. You must merge the SRAM layout before you stream
out the chip.

Outline and pins
----------------

The block is 583.2 x 291.6 µm (170,061 µm²), twice as wide as it is high,
fixed at RTL freeze (Canvasback-GAS specification, Floorplan). The tile is
123.12 x 61.56 µm. Both outlines are those of the clean run's databases (run
record "make signoff from a clean checkout").

Every signal pin of the top stands on the die's edge. The floorplan script
(``flow/gas_top/floorplan.tcl``) places each group in bus order from bit 0,
on a fixed pitch of whole tracks, and the x and y positions below are the
result of its rules. Take exact positions from the released layout (the pin
shapes of ``gas_top.gds``, or ``build/gas_top/6_final.def``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer and pitch
     - Ports, in order
     - Position
   * - North
     - M7, every fourth track (0.256 µm), pins 0.032 x 0.256 µm
     - ``vertex_in_tvalid``, ``vertex_in_tready``, ``vertex_in_tlast``,
       ``vertex_in_tdata``, then ``edge_tvalid``, ``edge_tready``,
       ``edge_tlast``, ``edge_tdata``, then ``vertex_out_tdata``,
       ``vertex_out_tvalid``, ``vertex_out_tready``, ``vertex_out_tlast``,
       west to east (393 pins)
     - Over the north tile row. Each pin keeps 1 µm clear of every pair of
       M8 and M9 straps, because the stacked vias from the straps to the
       tiles block M7 under them. The x positions are being changed (see
       Open items).
   * - South
     - M7, every fourth track, pins 0.032 x 0.256 µm
     - ``scan_in``, ``scan_en``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``,
       ``ring_out_valid``, ``ring_out_data``, ``scan_out``, west to east
       (39 pins)
     - Centred on the die's centre line, over the channel between tiles 5
       and 6, with the same strap clearance (x 284.4 to 300.8 µm in the
       clean run).
   * - West
     - M6, every second track (0.128 µm), pins 0.256 x 0.032 µm
     - ``forward_in[0]`` to ``[135]`` and ``credit_out``, centred on the
       north SRAM row, and ``forward_in[136]`` to ``[271]``, centred on the
       south SRAM row (276 pins)
     - y 191.1 to 208.8 µm and 83.0 to 100.3 µm in the clean run.
   * - East
     - M6, every second track, pins 0.256 x 0.032 µm
     - ``forward_out`` and ``credit_in``, split as on the west edge (276
       pins)
     - At the same heights as the west pins.

The power pins are the M9 straps of VDD and VSS (see Power).

The tile has every signal pin on M5 along one edge, its pin edge, which
faces the band: north for the south row (R0) and south for the north row
(MX). From west to east in R0 the pins run ``scan_en``, ``scan_in``,
``feed_valid`` and ``feed_data``, ``feed_credit``, the ``request_`` ports,
the ``return_`` ports, the ``write_`` ports, ``rst_n``, the ``control_``
ports, the ``status_`` ports and ``scan_out``. ``clk`` is at x 61.536 µm,
the middle of the edge. VDD and VSS are M6 stripes across the tile, 0.288 µm
wide, each every 5.4 µm. The abstract obstructs M1 to M6 over the whole
tile.

Ports and budgets
-----------------

Every stream and ring port is registered at the boundary, and no ready
depends on an input in the same cycle. The budgets below are the delays
outside the block, which the block meets on its side. Every minimum input
and output delay is 0, every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output drives 4 fF. Each delay counts from the mean clock arrival at
the block's registers, not from the clock pin, so the chip's clock must
reach each clock pin early by the block's insertion delay (see Clocks).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input and output delay in ``func``
     - In ``shift``
   * - Edge stream
     - ``edge_*``
     - North
     - ``clk``
     - 376 ps, because the fabric neighbour is adjacent
     - 4.5 ns
   * - Vertex load and unload
     - ``vertex_in_*``, ``vertex_out_*``
     - North
     - ``clk``
     - 376 ps
     - 4.5 ns
   * - Pass-through
     - ``forward_in`` (west), ``forward_out`` (east)
     - West, east
     - ``clk``
     - 470 ps, because the source and sink are across the die
     - 4.5 ns
   * - Credits
     - ``credit_in`` (east), ``credit_out`` (west)
     - East, west
     - ``clk``
     - 470 ps
     - 4.5 ns
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - South
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - ``clk``
     - 4.5 ns, timed over 10 core cycles
     - 4.5 ns
   * - Resets
     - ``rst_n``, ``ring_rst_n``
     - South
     - None
     - Asynchronous. The path from each pin to its synchronizers is
       bounded to 941 ps.
     - Bounded to 10 ns

The scan ports carry only shift data, so ``func`` times them over ten core
cycles. That exception holds only if you keep the rules of Canvasback-GAS
interface, Scan, at the ports.

The tile's ports are all on ``clk``. The top's wires take 70% of the period
outside the tile (658.7 ps in ``func``, 7 ns in ``shift``) and the tile keeps
30%, with the same driver, load and reference to the mean arrival as at the
top (Canvasback-GAS specification, Port budgets).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Insertion delay to the registers' mean at SS, TT and FF
   * - ``clk``
     - 941 ps
     - 10 ns
     - 715.7, 541.3 and 443.9 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - 216.1, 159.6 and 127.9 ps
   * - Tile ``clk``
     - 941 ps
     - 10 ns
     - 273.2, 197.8 and 155.2 ps

The insertion delays are the sign-off figures of the clean run (run record
"make signoff from a clean checkout"). The tile's delay is also in its
Liberty views. The block is built to meet setup at SS and hold at SS and FF
with 28 ps setup and 8 ps hold uncertainty and 5% OCV. Its port registers must
lie within 5% of the period (47.05 ps) of the mean arrival, and in the clean
run they did not (see Open items). The tile's port registers lay within
25.7 ps.

The tile's Liberty views carry no OCV inside the tile. Each setup and hold
arc folds the tile's clock insertion and its path from pin to register into
one number, which the top's derates do not reach. The top therefore gives
each tile's ``clk`` pin 22 ps of setup and 21 ps of hold uncertainty on top
of the clock's 28 ps and 8 ps, that is 5% of the largest sum of insertion
and input path over the tile's inputs (428.6 ps for setup at SS, 417.3 ps
for hold at SS and 238.4 ps at FF in run F's tile, run record "Timing
method: tile OCV, hold at both corners, one set of ECO margins"). ``make
tile-ocv``
checks these margins against the tile's final database at each corner. If
you time the tile from its views, give its ``clk`` pin the same margins.

The two clocks are asynchronous in ``func``, and the block crosses between
them itself through toggle synchronizers. In ``shift`` you must run both at
100 MHz in phase. The clock trees start at the ``clk`` and ``ring_clk`` pins.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, alone or together. Canvasback-GAS interface, Clocks and resets,
states what each does at the ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - Core logic, tiles, stream ports (not the pass-through)
     - 32 ``clk`` cycles and 3 ``ring_clk`` cycles, 30.11 ns at the
       ``func`` periods
   * - ``ring_rst_n``
     - Ring node and ring registers
     - 32 ``clk`` cycles and 3 ``ring_clk`` cycles, 30.11 ns at the
       ``func`` periods

Both clocks must run while either reset is low. Each pin goes through a
two-stage synchronizer in each domain, so logic enters and leaves reset up
to 3 cycles of its own clock after the pin changes.

Assert ``ring_rst_n`` on all blocks of one ring together. A block in ring
reset drives ``ring_out_valid`` low and drops the bytes that pass through it,
and each block restarts its byte count at the ring reset. The host must
then begin a new packet, with its byte 0 at the fourth ``ring_clk`` edge
after ``ring_rst_n`` rises or later.

Pass-through
------------

The pass-through carries the west neighbour's 272-bit forward bus to the east
and 4 credit bits back to the west, each through exactly two registers on
``clk``, so each output follows its input by 2 cycles. The first forward
stage stands at the west end of the block's centre band and the second at
the east end, and the credit stages mirror them. The bus runs on M6 over the
SRAM rows, half of it over each row. The stages are fixed and cannot move.

The registers have no reset and no clock gate. A core reset of this block
therefore does not disturb them, and the neighbours lose no beat and no
credit while ``rst_n`` is low, provided that ``clk`` keeps running. After
power-up the first two cycles of each output are unknown.

Register ring
-------------

Connect the blocks of the chip in a chain, from each ``ring_out_data`` and
``ring_out_valid`` to the next block's ``ring_in_data`` and
``ring_in_valid``. The host injects packets at the first block and receives
them from the last. Each block delays a byte by one ``ring_clk`` cycle, so a
packet takes one cycle per block plus its gaps to pass the ring.

A block is addressed by hop count and needs no identity strap. Set ``hops``
in byte 0 to the number of blocks between the host and the target, 0 for the
first block after the host. Each block before the target decreases it by one,
and the target sets ``served``. A packet that returns with ``served`` clear
reached no target. For example, to write ``START`` to the fourth block, send
these bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Value
     - Meaning
   * - 0
     - 0x03
     - ``served`` clear, ``hops`` 3
   * - 1
     - 0x80
     - Write, register 0 (``CONTROL``)
   * - 2
     - 0x01
     - ``START``
   * - 3 to 9
     - 0x00
     - Upper data bytes

A read packet returns with bytes 2 to 9 replaced by the register's value,
least significant byte first.

Scan
----

Each block has 8 chains. Chain k runs from ``scan_in[k]`` through chain k of
tiles 0 to 7 and then through the top's own segment k to ``scan_out[k]``.
Chain 7 ends with the ``ring_clk`` registers, after a lockup latch on
``clk``, so ``scan_out[7]`` is launched by ``ring_clk``. The chains are
stitched at layout, so their lengths are those of the final netlist. Seven
of the tile's chains hold 611 flops and one holds 607 (run record "gas_tile
rebuilt from a clean checkout"). The block holds 47,407 scan flops, 8,335 of
them in the top's own segments (run record "make signoff from a clean
checkout", stitched in the earlier order, which put the top's segment
first).

To shift:

1. Hold ``scan_en`` high and run ``clk`` and ``ring_clk`` in phase at 10 ns.
2. Change ``scan_in`` and ``scan_en`` within 4.5 ns after a rising edge of
   ``clk``.
3. Sample ``scan_out`` no sooner than 9.41 ns after the rising edge that
   launched it.
4. To capture, hold ``scan_en`` low for one shift cycle, after which the
   clocks may run at the ``func`` period. Resume shifting one shift cycle
   after ``scan_en`` rises.

A chain may return its bits inverted, since the ASAP7 scan flop has only an
inverted output. The inversion is fixed for a given netlist, and ``make
scan-shift`` reports it with each chain's length. In functional operation
hold ``scan_en`` low and ignore ``scan_out``.

Power
-----

The block has one supply, VDD and VSS. Its grid is an M8 and M9 mesh over
the whole die, with M1 and M2 rails, M5 straps over the rows and the SRAMs,
and stacked vias from M9 to the tiles' M6 stripes. The M8 and M9 straps come
in pairs of one VSS and one VDD strap, 1.6 µm wide and 1.6 µm apart, one
pair every 21.6 µm (M9 at x 6.48 and 9.68 µm for the first pair). The M9
straps run the full height of the die and are the block's power pins.

The static IR drop is at most 2% per rail, shared between the levels
because their drops add: 0.5% for the tile and 1.5% for the top
(Canvasback-GAS specification, IR drop). Your grid's drop down to the
block's bumps comes on top of it. The currents below are the averages over
the testbench's workload at TT (0.70 V), from the sign-off runs of the clean
run (run record "make signoff from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Power on the workload
     - Current
     - IR drop budget
     - IR drop measured
   * - ``gas_top``
     - VDD
     - 243.65 mW (estimate)
     - 348 mA (estimate)
     - 1.5% (10.5 mV)
     - 2.42%, 16.9 mV (estimate)
   * - ``gas_top``
     - VSS
     - 243.65 mW (estimate)
     - 348 mA (estimate)
     - 1.5% (10.5 mV)
     - 2.41%, 16.9 mV (estimate)
   * - ``gas_tile``
     - VDD
     - 4.70 mW
     - 6.7 mA
     - 0.5% (3.5 mV)
     - 0.35%, 2.44 mV
   * - ``gas_tile``
     - VSS
     - 4.70 mW
     - 6.7 mA
     - 0.5% (3.5 mV)
     - 0.36%, 2.50 mV

The top's power holds its own cells (30.3 mW), the eight tiles at the
4.70 mW of the tile's own run (37.6 mW) and the 32 SRAMs. The SRAMs count
with the power of the kit's typical-only view on the workload (95.8 mW) and
the 2.5 mW per macro that the specification assumes (80 mW), which sign-off
adds together. The SRAM part is therefore an estimate, and so are the top's
current and drop. The top's VSS drop was measured on the same build with the
bumps below, after a bump beyond the die had stopped the whole run's VSS
analysis.

The top's drop is computed from the chip's bumps over the block, not from
every strap. ``signoff/bumps.py`` writes them into ``power.sources`` of
``signoff/gas_top.toml``, and your bump plan must match or beat them:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - x of the bumps
   * - VDD
     - 14 in each of 5 rows, 70 in all
     - 9.68 µm and every 43.2 µm after
   * - VSS
     - 13 in each of 5 rows, 65 in all
     - 28.08 µm and every 43.2 µm after

The rows stand at y 29.16 µm and every 58.32 µm after. Each bump sits on an
M9 strap of its rail, on every second strap, and its 16 µm pad joins the
strap along its whole width. Sign-off feeds each bump at nine points 2 µm
apart.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Use
     - ``gas_top``
     - ``gas_tile``
   * - Signals
     - M1 to M7, only M7 over the tiles
     - M1 to M6
   * - Power
     - M8 and M9 mesh, M1 and M2 rails, M5 straps, stacked vias to the
       tiles
     - Rails and straps up to M6, pins on M6

The block uses every layer from M1 to M9 over its whole outline, so you must
route no chip signal over it.

Programming
-----------

The host programs each block over the ring and moves data over the two
vertex streams. One iteration runs as follows:

1. Load the partition on ``vertex_in``, one word per vertex from vertex 0,
   with ``vertex_in_tlast`` on the last word. A word holds the rank in bits
   63:32 and the contribution in bits 31:0.
2. Write ``DAMPING``, ``TELEPORT`` and ``VERTEX_COUNT``.
3. Write ``START`` to ``CONTROL``.
4. Send the iteration's edge stream on ``edge_*``, with ``edge_tlast`` on its
   last beat. ``edge_tready`` stays low until the block has begun the
   command.
5. Poll ``STATUS`` until ``busy`` is clear. ``done`` is then set.
6. Read ``RESIDUAL``, and ``CONFLICTS`` and ``CYCLES`` if you need them.
7. Repeat from step 3 for the next iteration, or write ``UNLOAD`` to
   ``CONTROL`` and accept ``VERTEX_COUNT`` words, at most 4,096, on
   ``vertex_out``. The last carries ``vertex_out_tlast``. Poll ``busy`` again
   before the next command.

Register writes take effect at the next ``START`` or ``UNLOAD``, so you may
set the next iteration's values while one runs. The block holds one pending
command. A second command written while one is pending is discarded and sets
``dropped``, so wait for ``busy`` to clear before writing another. Check
``aborted`` after a core reset, since a command that it discarded is not
reported.

Open items
----------

Every miss of the sign-off command stands in ``signoff/pending`` with its
figure. Those that affect integration are below, with the figures of the
clean run (run record "make signoff from a clean checkout") unless another
run is named. The top's timing figures rest on the SRAM's typical-only view
and the tile's Liberty model, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Routing and LVS
     - The detailed router left 731 violations after iteration 8, about 600
       of them in the north channel between tiles 1 and 2, where the
       ``edge_tdata`` nets come down on M2 to M6. LVS finds 16 shorts, VDD
       to VSS to ``edge_tdata[0]`` and ``edge_tdata[103]`` among them.
   * - DRC
     - 9 of 12 rules fail, all in rules that stock blocks pass, M6.W.2 (642)
       and V7.M7.EN.1 (143) the largest.
   * - North pins
     - The north pins stood centred on the die (x 218.3 to 366.5 µm), and
       their nets crowded the channel between tiles 1 and 2. They are being
       spread over the width of the north tile row on M7, so their x
       positions will change.
   * - Setup and hold at the top (estimate)
     - With the ``func`` false paths committed after the run, measured on
       the same build: setup
       -585.3 ps at SS (tile 4 ``request_bank[7]`` to the bank units' slot
       gates), hold -142.4 ps at SS and -134.3 ps at FF. Flat timing across
       the tiles' boundary misses setup by 481.3 ps and hold by 242.9 ps at
       SS. At the current flow, with the tiles' OCV margins, run 5n's
       global routes hold +10.1 ps of setup at SS and +5.6 ps of hold at SS
       and -1.1 ps at FF, and it has not been routed in detail.
   * - Port registers and clock slew
     - Port registers lie up to 76.8 ps from the mean at SS against
       47.05 ps, 856 of 1,212 over. Clock slew reaches 119.7 ps at TT
       against 60 ps on 149 pins.
   * - Signal slew
     - 1,103 pins over 0.32 ns at SS, worst 1.504 ns on the long wires from
       the tiles' ``request_bank`` outputs and from ``load_data``.
   * - IR drop (estimate)
     - VDD 2.42% and VSS 2.41% against 1.5% for the top, mostly in the grid
       below M8, whose M5 straps and stacks are not yet sized to the top's
       current.
   * - Tile abstract in the top
     - The top's layout was made with the abstract of the tile's placed
       database, whose obstructions stop 11 nm to 0.2 µm short of the
       released abstract's (12 differences). ``make signoff`` now starts the
       top after the tile's views, which has not yet run.
   * - ``forward_in`` hold cells
     - Every ``forward_in`` bit keeps one HB4 hold cell (about 165 ps at SS),
       because the port's minimum input delay is 0 (run record "gas_top
       clock tree without the macros on it").
   * - Scan order
     - The clean run was stitched in the earlier order, with chain 7 ending
       its ring-clock segment on a synchronizer's first stage. The order
       above has not yet run through a whole pass.
   * - Views of the top
     - No LEF abstract or Liberty of ``gas_top`` is built, so you take its
       pins from the GDS or the DEF and time it from its netlist, SPEF and
       SDC. Its ``func`` constraints changed after the clean run, so
       ``make views`` writes no ``gas_top_func.sdc`` until the next sign-off
       run of the top has judged them (run record "Hand-off views of the
       clean run").
   * - SRAM views
     - The kit's SRAM has a typical-only timing view, which the top's
       constraints derate by 10% either way, and no layout.
