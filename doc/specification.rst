Canvasback-GAS specification
============================

Canvasback-GAS is the PageRank gather-apply block of the graph analytics
accelerator, and the chip holds 16 of them. Each block keeps a partition of up
to 4,096 vertices in 32 single-port 256x64 SRAMs and runs one pull-based
PageRank iteration each time you start it. A feeder at the top splits the CSR
in-edge stream among eight copies of one logic-only tile. Each tile gathers
the contributions of its rows' sources from the 16 banks of the current set,
reduces them per destination and applies damping and teleport. It then writes
the new rank and contribution into its two home banks of the next set. The
block is hardened on ASAP7 at 1.0625 GHz (941 ps) at the SS corner.

What is seen at the ports and in the ring registers is specified in
Canvasback-GAS interface, which is binding. This page describes the design
behind those ports and derives its sizes and budgets.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Hardened as
   * - Top
     - ``gas_top``
     - One block containing 8 tile macros, 32 SRAMs and the top's logic
       (sign-off configuration ``signoff/gas_top.toml``).
   * - Tile
     - ``gas_tile``
     - A hard macro, built once and placed 8 times, with no parameter
       override (``signoff/gas_tile.toml``).
   * - SRAM
     - ``sram_256x64``
     - Wrapper of the kit macro ``fakeram_256x64``.

Clock gates and synchronizers are also used only through wrappers
(``clock_gate``, ``synchronizer`` and ``reset_synchronizer``).

Units of the top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Stream slices
     - Two-entry register slices on ``edge_`` and ``vertex_out_``. No ready
       depends on an input in the same cycle.
   * - Feeder
     - Decodes the four entries of each edge beat, tracks the open row's
       owner across beats and sends each entry to its tile under credit,
       from a window of four decoded beats.
   * - Bank unit (16)
     - One per bank index. Holds 16 request slots, the round-robin arbiter,
       the address and set muxes for its two SRAMs, the 64-bit read-data
       register and the write, load and unload muxes. It keeps its own
       register copies of the current set, the unload select and address and
       the load bank match, so that its SRAM inputs and write gate start from
       registers in its column.
   * - Return broadcast
     - Drives each bank's selected 32-bit half to all eight tiles, with the
       winning lane decoded into 16 one-hot lane valids.
   * - Load and unload
     - Registers each ``vertex_in_`` beat at the port, copies each loaded
       word once for every pair of bank units, writes the words in vertex
       order into both sets and reads the current set out in vertex order.
   * - Sequencer and status
     - Holds the received command, runs the states below, sums the eight
       tile residuals and counts bank conflicts and cycles.
   * - Ring node
     - Runs on ``ring_clk``. Forwards ring bytes, holds the registers and
       crosses commands and reports between the clocks.
   * - Pass-through
     - Two register stages in each direction, with no reset and no clock
       gate.

Units of the tile:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - Row queue
     - 16 entries of 64 bits, filled with up to four entries a cycle in slot
       order and emptied one entry a cycle. Each removal returns one credit.
   * - Dealer
     - Opens a row at its header, deals up to two sources a cycle to the two
       lanes and closes the row into the row descriptor queue (8 rows).
   * - Lane issue (2)
     - Issues up to one request a cycle per lane to a bank whose slot is
       free.
   * - Return buffer (2)
     - D entries per lane (``RETURN_DEPTH``, 8, accepted from 4 to 16). Each
       entry captures the return of the bank that it was sent to. Entries
       retire in order.
   * - Segmented adder tree
     - Accumulates each lane's retiring contributions per row and adds the
       two lanes' partial sums, saturating at 36 bits.
   * - Apply
     - Pipelined, one row a cycle. Forms the new rank, the new contribution
       and the absolute rank change, and writes the word to the home bank.

Data flow
---------

An iteration reads the current set of 16 banks and writes the next set, and
the two sets swap roles when the iteration completes. Vertex v is held in bank
v mod 16 at address v div 16, and tile t owns the destinations in banks 2t and
2t + 1. The owner of a row with destination d is therefore tile d[3:1], and it
writes bank d[3:0] of the next set.

The feeder takes one edge beat a cycle while an iteration runs. A header goes
to the owner of its destination, and source entries go to the owner of the
row that is open when they arrive. Empty entries, reserved entries and sources
before the first header are dropped at the feeder. The feeder holds 16
credits per tile, spends one per entry sent and gets one back with each
``feed_credit`` pulse.

Decoded beats wait in a window of four places, and a beat leaves the window
once all of its entries for the tiles have been sent. Each cycle the feeder sends from one beat, the
oldest in which some tile is ready. A tile is ready in a beat when it has
entries there, none left in an older beat, and credit for all of its entries
in that beat. Only the ready tiles' slots are marked valid, and the rest of
the beat waits. Each tile therefore receives its own entries in stream
order, and a tile that waits for credits holds back only its own entries
as long as the window has a free place. The feeder takes a beat only while
the window has a free place.

In the tile, the dealer opens a row at its header and first allocates the
read of the destination's current rank in lane 0. This read is held apart
from the sum and gives the apply unit the old rank for the residual. The
dealer then deals the row's sources to the two lanes, one to each lane that
has a free return-buffer entry. Sources beyond the row's in-degree are
dropped. When the row's count is reached (at once for in-degree 0), the
dealer pushes a descriptor of destination, reciprocal and the two lanes'
counts. A header or end marker that arrives first closes the row with the
sources dealt so far.

Each lane accumulates its retiring contributions until it has the count that
the descriptor gives for it, then pushes a partial sum. When both lanes and
the descriptor queue hold the head row, the adder tree adds the two partial
sums and passes the row to the apply unit. The apply unit writes the new word
through the tile's write register and one register stage in the bank unit to
the next-set SRAM.

Where requests meet on one resource, the design orders them as follows:

* Gather reads go only to the current set and tile writes only to the next
  set, so the single SRAM port sees one of them. A next-set bank is written by
  its one owner tile, in row order, so the last of several rows for one
  destination sets the word.
* Load, unload and an iteration exclude each other. The sequencer decides to
  begin a held command in a cycle in which it is idle, saw no load word in the
  cycle before and the port accepts none. It lowers ``vertex_in_tready`` with
  that decision and begins the command one cycle later, so a load word
  accepted in the deciding cycle wins.
* The 16 slots of a bank compete in the round-robin arbiter, which serves one
  a cycle from the lane after the last one served.

Gather pipeline
---------------

Each of the 16 lanes has one request slot at each bank. A lane keeps a busy
bit per bank, sets it on issue and clears it when that bank returns, and it
issues only where the bit is clear. A request is therefore never refused or
replayed, and with at most one request of a lane at a bank, the lane and bank
identify the return-buffer entry without a tag.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Where
     - Work in the cycle that ends there
   * - G0
     - Tile request register
     - Tile, at its pins
     - Pick the oldest waiting entry whose bank slot is free.
   * - G1
     - Top request slot
     - Bank unit
     - Broadcast the lane requests across the band and decode the bank
       field.
   * - G2
     - SRAM input capture
     - SRAM pins
     - Round-robin pick, 16:1 address mux, set mux and the gather, write and
       load mux.
   * - G3
     - Read-data register (64 bits)
     - Bank unit
     - SRAM clock to output. The register captures only in the cycle after a
       read, because the macro's output is unknown after a cycle without
       one.
   * - G4
     - Tile input register
     - Tile, at its pins
     - Select the rank or contribution half and broadcast it, with the
       one-hot lane valids, to all eight tiles.

Without contention a request returns 4 cycles after G0, against the limit of
6 in the requirements. Each cycle that the request waits in its slot adds
one. The lane issue loop (busy bits, oldest ready entry, issue) and the bank
arbitration loop each close in one cycle inside one unit. Tile t takes lane
valids 2t and 2t + 1 of each bank, so a tile needs no knowledge of its
position.

A return-buffer entry moves from waiting to issued to filled. In the cycle
that its bank's lane valid arrives, the issued entry for that bank captures
the bank's 32-bit half and the busy bit clears. Each lane retires its head
entry when it is filled, at most one a cycle.

End of the stream
-----------------

After the beat with ``edge_tlast`` the feeder sends each tile an end marker,
an entry of kind 11 in slot 0, behind the last entry that it sent to that
tile. The markers enter the window as one more beat once it has a free
place, so each tile gets its marker after its own entries are sent, when it
holds a credit and the markers' beat has entered the window. The feeder
reports the stream ended to the sequencer once the last marker is sent. When
the dealer takes the marker it closes any open row with the sources dealt so
far and marks the stream ended. A tile raises
``status_done`` once it has taken the end marker, applied the rows before it
and sent its last write. The sequencer waits for all eight, lets the write
pipeline drain, sums the eight residuals, swaps the sets and reports the
completion.

Arithmetic
----------

Results are bit-exact against the reference model (``model/``). The results
and their saturation are defined in Canvasback-GAS interface, Iteration. The
datapath carries these formats (UQm.n is unsigned with m integer and n
fraction bits):

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Formed as
   * - Rank, contribution, teleport
     - UQ0.32
     - Stored in the word or the register.
   * - Damping
     - UQ0.16
     - Register ``DAMPING``.
   * - Reciprocal out-degree
     - UQ1.24
     - From the row header, so an out-degree of 1 is exact.
   * - Lane partial sum and row sum
     - UQ4.32
     - Saturating adds.
   * - Damping times sum
     - UQ4.48, truncated to UQ4.32
     - 16 x 36 bit product, low 16 bits dropped.
   * - Teleport plus product
     - UQ5.32, saturated to UQ0.32
     - New rank.
   * - New rank times reciprocal
     - UQ1.56, truncated to UQ1.32, saturated to UQ0.32
     - 32 x 25 bit product, low 24 bits dropped. New contribution.
   * - Rank change
     - UQ0.32
     - Absolute difference against the old rank.
   * - Tile residual and block residual
     - UQ16.32
     - Adds modulo 2^48.

Every product is truncated. Because the addends of a sum are non-negative,
the two lanes may accumulate in any order and still give the model's value.

Sequencing
----------

The sequencer has the states IDLE, LOAD, RUN, FINISH and UNLOAD. A load
starts from IDLE with the first accepted word and ends with the word that
carries ``vertex_in_tlast``. The word, its valid and its last flag are
registered at the port, so the sequencer and the load counter act on a word
one cycle after the port accepts it. Only these registers,
``vertex_in_tready`` and the sequencer's begin decision take the port's
signals in their own cycle. The sequencer holds one received command and
begins it only in IDLE. A ``START`` pulses ``control_start``, drives the
copied damping and teleport to the tiles and opens the edge stream. FINISH
follows when all eight ``status_done`` are high. An ``UNLOAD`` reads the
current set in vertex order, one word a cycle, limited by the free space of
an output queue in front of the ``vertex_out_`` slice.

``CONFLICTS`` takes, in each cycle, the number of banks that hold two or more
occupied slots, through a pipelined saturating sum. ``CYCLES`` counts the
cycles of RUN and FINISH, with the end points that Canvasback-GAS interface,
Iteration, defines.

Load path
~~~~~~~~~

After the port registers, a load word passes three more registers on its way
to the SRAMs:

.. list-table::
   :header-rows: 1

   * - Register
     - Where
     - Contents
   * - Load word
     - Load and unload unit, by the load counter
     - Valid, data, address and bank of the word
   * - Load copy (8)
     - One for each pair of bank units (banks 2k and 2k+1), left free for
       the placer to put beside the pair
     - Valid, data and address. Each bank unit registers its own bank match
       from the load word in the same cycle.
   * - Write register
     - Bank unit
     - The word for both SRAMs of the bank

The SRAMs write a word at the fourth clock edge after the edge at which the
port accepts it. A command held during a load begins two cycles after the
last word is accepted, and its first SRAM access, the read of vertex 0 by an
``UNLOAD``, comes at the fifth edge, one cycle after the last write, even
when the last word goes to bank 0. The end of the load is therefore not
delayed. A ``START`` reaches the SRAMs later still, behind the feeder and the
tiles.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 941 ps in ``func``, 10 ns in ``shift``
     - The tiles, the SRAMs, the top's core logic and the pass-through.
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - The ring node.

Commands go to the core and reports come back through toggle crossings. Each
toggle qualifies a set of held words, which stay stable from the toggle's
change until the other side acknowledges.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Kind
     - Synchronizer at the receiver
   * - Request toggle
     - Ring node
     - Toggle
     - 3 stages on ``clk``
   * - Command words (command, damping, teleport, vertex count)
     - Ring node
     - Held until the receipt ack
     - None
   * - Receipt ack
     - Core
     - Toggle
     - 3 stages on ``ring_clk``
   * - Core ready
     - Core
     - Level
     - 2 stages on ``ring_clk``
   * - Completion toggle
     - Core
     - Toggle
     - 3 stages on ``ring_clk``
   * - Report words (residual, conflicts, cycles, set, kind)
     - Core
     - Held until the completion ack
     - None
   * - Completion ack
     - Ring node
     - Toggle
     - 3 stages on ``clk``

The ring node sends its pending command when core ready is high and the
receipt ack has caught up with the request toggle. Core ready is high while
the core is out of reset, idle, holding no command and has its last
completion acknowledged. The held words are sampled only after the toggle has
passed its three stages. Their paths must settle within one period of the
receiving clock, which the constraints bound with a maximum delay.

When the core receives a command it copies damping, teleport and vertex count
into ``clk`` registers. These copies are reset only by ``rst_n``, so the
configuration of a running iteration or unload survives a ring reset.

Each domain takes its reset pin through a two-stage ``reset_synchronizer``,
and all logic uses synchronous reset from it, because no ASAP7 scan flop has
an asynchronous reset. Each reset is also synchronized into the other domain
by two stages. While the other domain's reset is asserted, each side blocks
event detection and clears its end of each toggle pair (the toggle, the
synchronizer stages and the last-value register). Both ends of each pair then
hold zero when the resets end, and no event appears.

The toggles have three stages and the resets two so that the block always
comes first. A toggle is cleared no earlier than its domain sees its
reset. The cleared value needs three receiving edges to reach the detector,
while the reset needs two, so detection is blocked at least one receiving
cycle before a cleared toggle could be taken for an event. With two stages
each, a core reset alone could reach the ring as a false completion with a
residual of zero.

A reset of one domain alone does the following inside the block (the outcome
at the ports is in Canvasback-GAS interface, Clocks and resets):

* ``rst_n`` alone resets all ``clk`` registers, including the tiles, the
  feeder, the bank units, the stream slices, the sequencer and the
  configuration copies. The current set returns to set A, and the SRAM
  contents are kept. The pass-through keeps running. The ring node blocks its
  crossings, discards its pending command, sets ``aborted`` and clears
  ``set``.
* ``ring_rst_n`` alone resets the ring node. The core blocks its crossings,
  drops a command that it received but did not begin and drops an
  unacknowledged report. A running iteration, load or unload continues on its
  configuration copies.

The minimum reset length in Canvasback-GAS interface, Clocks and resets, is
set by the slower clock. Three ``ring_clk`` periods contain at least one
capture edge clear of both transitions of the pin, so the ring's two-stage
synchronizer asserts its reset for at least one cycle in any phase. One cycle
is enough because the registers behind it, including the toggle
synchronizers, clear synchronously with their clock gates open. 32 ``clk``
cycles (30.1 ns) give the same length counted on the core clock. The core's
pipelines need only the 3 cycles of its synchronizer and one more to
clear. Both clocks must run during either reset.

Clock gating
------------

Clock gating is used through the wrapper ``clock_gate``, an
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. Wide registers that load on an enable
are gated: row-queue slots, return-buffer entries, request slots, read-data
registers, the held crossing words, the configuration copies and the apply
pipeline's data. The enable of each gate is the register's load enable or'ed
with its domain's reset, so a gate is open while the reset is asserted and the
synchronous reset reaches the registers behind it. The pass-through is not
gated.

Scan
----

Each tile has 8 scan chains and the top has 8. Top chain k runs from
``scan_in[k]`` through chain k of tiles 0 to 7 and then through the top's own
segment k to ``scan_out[k]``. The RTL already links the tiles in this order,
so stitching adds the top's segments after tile 7 and leaves every tile input
as synthesized. The ``ring_clk`` flops stand at the end of chain 7, after a
lockup latch on ``clk``. The latch is transparent while ``clk`` is low, so the
value handed to the first ``ring_clk`` flop changes half a shift period after
``clk`` rises and the skew between the two clock trees cannot cause a hold
race. No segment ends on a synchronizer stage, because the end of a segment
also drives the lockup latch or a ``scan_out`` buffer, which ``scan_en`` does
not block. Chains are stitched at layout, and the RTL drives ``scan_out``
low.

In mode ``shift`` both clocks run at 10 ns with ``scan_en`` high, and in
``func`` ``scan_en`` is low. The flow's SDC leaves ``scan_en`` free so that
functional and shift paths are both timed and hold-repaired, because with
``scan_en`` held high no rising edge is timed through a gate.

Model checking
--------------

The gather protocol is model-checked in Murphi before its RTL is written,
with two models in ``formal/`` that ``make model`` runs outside CI. One
models the messages between lanes and banks, and the other the gather
pipeline cycle by cycle with its 4-cycle latency. Both have 2 lanes, 2 banks
and D = 2, the smallest size at which two lanes meet at one bank while one
lane has requests at both. They check that a return is taken only by the
entry that issued to that bank, that each entry gets the word of its bank,
that entries retire in allocation order and that no request waits forever
under round-robin service. "Gather protocol model check" states what each model leaves out.

Floorplan
---------

The outline is twice as wide as it is high. It follows from the tile's
outline and the channel sizes derived under Budgets, and it is fixed by RTL
freeze (see RTL freeze below) at 583.2 x 291.6 µm, 170,061 µm² (0.170 mm²),
the outline of the top as placed and routed globally (run record "gas_top
first full pass"). From north to south it contains:

.. list-table::
   :header-rows: 1

   * - Row
     - Height
     - Contents
   * - North tile row
     - 61.56 µm
     - Tiles 0 to 3, west to east, mirrored (MX) so that their pin edge
       faces south.
   * - Pin gap
     - 8 µm
     - Wires only: the gap holds no placement rows, so that no buffer drives
       two tiles of a row along it.
   * - North SRAM row
     - 42 µm
     - Bank pairs 0 to 7.
   * - Crossbar channel
     - 66.32 µm
     - The broadcasts, the tiles' link buffers, the feeder, load and unload,
       the sequencer, the residual adder and the ring node.
   * - South SRAM row
     - 42 µm
     - Bank pairs 8 to 15, mirrored about the x axis (R180 for set A, MX
       for set B), so that in both rows the read data pins face the channel.
   * - Pin gap
     - 8 µm
     - As above.
   * - South tile row
     - 61.56 µm
     - Tiles 4 to 7, west to east, pin edge facing north.

Tiles are 123.12 x 61.56 µm, with plain 11.664 µm channels between them
(27 steps of the 0.432 µm grid that keeps their M5 pins on track) and about
26.8 µm between the outer tiles and the core's edge. The three centre rows
form the band, 150.3 µm high.

Each tile pin that goes to the band, all but the writes, clock, reset and
scan pins, has a link buffer in the channel straight under (or over) the
pin, just past the mouths of the bank-unit columns, so that the wire between
a tile and the channel climbs straight over its SRAM row and every broadcast
branches in the channel. The 931 buffers of a tile are dealt in turn to a
strip of 36 rows (9.7 µm), about one every 5 µm of a row, because packed
side by side they filled every horizontal track of the strip. The north and south ports keep 1 µm clear of each
pair of M8 and M9 straps, since the stacked vias from those straps to the
tiles' M6 rails block M7 under them for the tile's whole height.

Bank b is a pair: set A bank b (MY, pins east) and set B bank b (R0, pins
west) face a 16 µm bank-unit column between them, 49.44 µm in all. The two
pairs of tile t's home banks sit directly under (or over) tile t, so tile
writes stay inside the tile's column and do not enter the channel. The
column also takes the placement room that the SRAM pins' hold margin needs.

The pass-through runs on M6 over the SRAM rows, half of its wires over each
row. Its first forward stage sits at the west end of the band and its second
at the east end, and the credit stages mirror them.

The top clock tree is built for the top's registers alone. Each tile clock
pin is then fed by a buffer chain of its own from the clock port, which puts
the tile's registers at the top's mean arrival (the tile's insertion delay
ahead of it). Each SRAM clock pin is fed by a chain that starts on its own
bank unit's branch of the tree, above the clock gates, 20 ps ahead of the
bank unit's registers at SS (see SRAM hold under Budgets). Every chain is tuned
with delay buffers at its input. Leaf nets that arrive more than 15 ps
before the mean get one more buffer, and late leaves of port registers are
moved to an earlier net.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Pin layer
   * - ``edge_*``, ``vertex_*``
     - North
     - M7, crossing the north tile row
   * - ``forward_in``, ``credit_out``
     - West
     - M6
   * - ``forward_out``, ``credit_in``
     - East
     - M6
   * - ``ring_*``, ``clk``, ``rst_n``, ``scan_*``
     - South
     - M7, crossing the south tile row
   * - Tile signal pins
     - Band-facing edge of each tile
     - M5
   * - Tile power pins
     - Over the tile
     - M6

.. list-table::
   :header-rows: 1

   * - Layer use
     - Tile
     - Top
   * - Signals
     - M1 to M6
     - M1 to M7, only M7 over the tiles
   * - Power
     - Rails and straps up to M6, pins on M6
     - M8 and M9 mesh, M1 rails, M5 straps over the SRAMs, stacked vias to
       the tiles

RTL freeze
~~~~~~~~~~

RTL freeze is declared on the RTL of the first full pass, with the outline
above. The last changes before it came from that pass's reports: every bank
unit keeps its own copies of the set, load-bank and unload registers (the
single registers reached all 32 SRAMs and missed setup by 49.9 ps), and the
``vertex_in`` port is registered before any logic (it reached the load
counter through 12 levels and missed by 70.6 ps). From freeze on, an RTL
change needs a reason from a report, a review or a failing test, and its
commit names that reason. The load copies were added after freeze, because
the single load word register drove the write registers of all 16 bank units
and missed setup by 393.3 ps on the repaired global routes of the top's
second pass (run record "gas_top second pass: repair on the global routes").

Budgets
-------

Tile size
~~~~~~~~~

Cell areas are those of the 1x ASAP7 LEF (row height 0.27 µm). The tile's
flip-flops are about 4,500, most of them in the row queue (1,024), the feed
and return input registers (804), the return buffers (about 770 at D = 8) and
the row descriptor queue. The other cells are taken as a mix of inverters
(15%), buffers (10%), two-input NAND and NOR (25%), AOI21 and OAI21 (15%),
AOI22 (15%), XOR2 (10%), full adders (5%) and AO22 (5%) at their smallest
sizes, whose mean is 0.082 µm².

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Sized as
     - µm² each
     - µm²
   * - Flip-flops
     - 4,500
     - ``SDFHx1``
     - 0.365
     - 1,640
   * - Clock gates
     - 60
     - ``ICGx1``
     - 0.262
     - 16
   * - Other cells
     - 19,440
     - Mix above
     - 0.082
     - 1,594
   * - Tile
     - 24,000
     -
     -
     - 3,250

At the starting utilization of 58% the tile needs 5,603 µm². Its width must
also cover its two bank pairs (98.9 µm). The tile's width and height are
chosen together so that the die comes out twice as wide as high with 16 µm
at each end of the band for the pass-through stages:
4 x 112 + 3 x 12 + 2 x 16 = 516 µm wide and 2 x 50 + 2 x 4 + 150 = 258 µm
high. The tile of 112 x 50 µm (5,600 µm²) starts at 58.0%.

The first synthesis of the tile gave 28,559 cells in 4,113 µm², 19% over the
estimate (run record "Return-buffer depth"). At 58% that needs a larger die,
and the tile is 123.12 x 61.56 µm at 57.1% (run record "gas_tile routed to
GDS"). The top's outline grows with it, to 583.2 x 291.6 µm.

Crossbar channel
~~~~~~~~~~~~~~~~

The broadcasts run east and west in the channel on M4 and M6, whose track
pitches in the ASAP7 technology LEF are 0.048 µm and 0.064 µm. The channel is
sized so that neither layer is more than 65% used, leaving the rest for vias,
pin access and the power grid's stacked vias. Wires are counted from the port
widths. A broadcast that spans the die counts in full. A point-to-point group
counts where it crosses the centre line, with the feeder, load and unload,
the sequencer and the residual adder at the middle of the channel.

.. list-table::
   :header-rows: 1

   * - Group
     - Make-up
     - Wires
     - At the centre line
   * - Request broadcast
     - 8 tiles x 28 (valid, bank, address, rank for two lanes)
     - 224
     - 224
   * - Return data
     - 16 banks x 32
     - 512
     - 512
   * - Return lane valids
     - 16 banks x 16 lanes
     - 256
     - 128
   * - Feeder data
     - ``feed_data``
     - 256
     - 256
   * - Feeder valids and credits
     - 8 tiles x 5
     - 40
     - 20
   * - Load
     - 64 data, 8 address, 4 bank, valid
     - 77
     - 77
   * - Unload
     - 64 data, valid
     - 65
     - 65
   * - Control broadcast
     - Start, damping, teleport
     - 49
     - 49
   * - Tile status
     - 8 tiles x (done, residual)
     - 392
     - 196
   * - Scan
     - ``scan_en`` and 16 chain links
     - 17
     - 17
   * - Total
     -
     - 1,888
     - 1,544

At 65% the two layers carry 23.7 wires per µm of channel height, so 1,544
wires need 65.2 µm, rounded to 66 µm:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 66 µm
     - At 65%
     - Wires
     - Use
   * - M4
     - 0.048 µm
     - 1,375
     - 893
     - 889 (requests, lane valids, feeder, unload, tile status)
     - 64.7%
   * - M6
     - 0.064 µm
     - 1,031
     - 670
     - 655 (return data, load, control, scan)
     - 63.5%

The return data takes M6 because it carries the longest timed path. Each tile
exchanges about 930 wires with the channel. They cross its SRAM row
vertically on M5 and M7, which offer about 4,080 tracks over the tile's
width, so the vertical direction does not limit the band.

Gather latency
~~~~~~~~~~~~~~

The longest return path runs from bank 0's read-data register, at the
channel end of its column, to the far end of tile 7's pin edge: about 453 µm
east and 112 µm south, or about 560 µm. Buffered wire at SS is taken at about
0.67 ps/µm until the top's timing gives the real figure.

.. list-table::
   :header-rows: 1

   * - G3 to G4 at SS
     - ps
   * - Read-data register clock to output
     - 90
   * - Half select and broadcast driver
     - 40
   * - About 560 µm of buffered wire
     - 375
   * - Tile pin to input register
     - 20
   * - Setup of the input register
     - 35
   * - Setup uncertainty
     - 28
   * - 5% OCV on the data path
     - 26
   * - Total, of 941
     - 614

The request stage (G0 to G1) covers a path of the same length, tile 0 to bank
15, with the bank-field decode in place of the half select, and closes near
the same figure. G1 to G2 stays inside a bank unit's column and keeps about
750 ps for arbitration and the muxes after the 20 ps early SRAM clock, the
SRAM setup of 50 ps and the uncertainty. G2 to G3 holds the SRAM's 218 ps
clock to output and gains the same 20 ps. The pipeline therefore stays at 4 cycles. A fifth or sixth stage
would take the throughput margin over 9 edges per cycle down to a few
percent, so a stage is added only with a new throughput estimate at the new
latency and a larger D.

Port budgets
~~~~~~~~~~~~

Each tile port is registered inside the tile next to its pin. The tile
keeps 30% of the period (282 ps) inside for the path between pin and
register, and the top gets 70% (659 ps) for its wire, so the top's
broadcasts own the long distance. The top's port budgets are given in
Canvasback-GAS integration notes, Ports and budgets.

SRAM hold
~~~~~~~~~

The SRAM view asks for 50 ps of hold on each of the 2,368 SRAM inputs at
all corners. The SRAM clock pins are fed 20 ps ahead of the bank-unit
registers at SS. The bank-unit registers sit behind clock gates and the SRAM
chains do not, so at FF the lead shrinks to about a quarter of that at SS.
The registers' clock to output and the wire to the SRAM pins then cover
most of the hold, and the hold repair adds cells only where they fall
short, instead of buffer chains on every input that would add 100 to
125 ps to G1 to G2. The early clock costs G1 to G2 20 ps and gives the same
back to G2 to G3. On run 5f's global routes the SRAMs led by 18.5 to 70.8 ps at SS,
hold into their inputs at FF stood at +16.6 to +54.8 ps after the hold
repair, and setup into them at -19.2 ps at worst (run record "gas_top
seventh pass").

IR drop
~~~~~~~

The static drop is at most 2% per rail in all, because the drops of the two
levels add. The tile takes 0.5%, since its grid runs only from its M6 pins
to its rails. The top takes 1.5% for the path from the M8 and M9 mesh to the
tile pins and to the SRAMs' M4 pins through the M5 straps. Each SRAM is
taken at 2.5 mW, 80 mW for the 32.

Cells
~~~~~

The tile is about 24,000 cells and the top about 19,000 of its own at
synthesis. The top's feeder, bank units and request slots (about 3,600 slot
flops) and the tile's return buffers and row queue dominate. Placed, the top
grows to about 35,000 cells with the repeaters of about 1,200 mm of broadcast
wire at 80 to 120 µm spacing and its hold margin. The Vt-mix and utilization
figures count the placed cells.

Vt mix
~~~~~~

At each level at most 35% of the cells may be SLVT and at least 30% must be
RVT, with all timing targets still met and hold met at FF. The flow closes
timing first and then recovers Vt, swapping cells that have slack towards LVT
and RVT. Its run records show WNS, TNS and hold before and after recovery.
The return broadcast, the SRAM input cycle and the pass-through are expected
to hold most of the SLVT cells.

Throughput
~~~~~~~~~~

Peak throughput is 16 edges per cycle, one request per lane. The sustained
target is at least 9 edges per cycle on the workload: 4,096 vertices,
in-degrees uniform on 0 to 32, uniformly random sources and rows in vertex
order, bank conflicts included. The plan's cycle-level estimate of the
gather protocol, with the own-rank reads, 16-entry row queues and in-order
retirement, gave the figures below. They are the plan's estimate only. The
testbench's workload run measures the real figure and prints it as
``FIGURE edges_per_cycle``.

.. list-table::
   :header-rows: 1

   * - Return-buffer depth D
     - Edges per cycle (plan's estimate)
   * - 4
     - 8.4
   * - 6
     - 9.5
   * - 8
     - 10.2
   * - 16
     - 11.3

The workload run measured 9.007 edges per cycle at D = 8 and 8.703 at
D = 7, well below the estimate, so D is 8, the smallest depth that meets
the requirement on the workload's graph (run record "Return-buffer depth").
On ten more graphs of the workload's distribution, D = 8 gave 8.872 and
8.995 on two of them, because the shared in-order feeder stalls every tile
while one tile's row queue waits for credits (run record "Throughput over
ten workload graphs"). D = 9 holds every graph measured at 9.199 or more,
but its cells start the tile at 59.6% inside the outline fixed at RTL
freeze, against the 58% starting utilization (run record "gas_tile at
return depth 9"), so D stays at 8 and the feeder's stall is the open cause.
The feeder now sends from a window of four decoded beats, which removes
that stall, and with it D = 8 gives 9.466 to 9.754 edges per cycle on the same eleven graphs (run record
"Throughput over ten workload graphs", Feeder window).

With 8-entry row queues the estimate fell to 7.3 at D = 8, because the queue
must absorb a row burst of four entries a cycle. The row queue therefore has
16 entries.
