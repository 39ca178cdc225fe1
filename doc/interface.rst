Canvasback-GAS interface
========================

Canvasback-GAS runs one pull-based PageRank iteration over a partition of up
to 4,096 vertices each time you start it. This page gives everything that is
seen at the ports of ``gas_top`` and ``gas_tile`` and in the ring registers,
fully enough to write a testbench from. Every port is sampled and driven on
the rising edge of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 941 ps. Clocks the tiles, the SRAMs, the streams and the
       pass-through.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns or longer, at any phase and ratio to
       ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to both clocks.

Both clocks must run while either reset is asserted. Each reset must stay low
for at least 32 ``clk`` cycles and at least 3 ``ring_clk`` cycles. At the
nominal periods the 32 core cycles bind, at 30.11 ns. Each domain takes its
own reset through a two-stage synchronizer, so logic enters and leaves reset up to 3 cycles of its own clock
after the pin changes. The core reset ends at the fourth rising edge of
``clk`` after ``rst_n`` rises, and the ring reset at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises, or one edge later where the
synchronizer resolves late. A transfer, or ring byte 0, may be taken at that
edge.

No port accepts a transfer while the logic behind it is in reset.
``edge_tready``, ``vertex_in_tready`` and ``vertex_out_tvalid`` are low from
the first ``clk`` edge that sees the synchronized core reset until it ends.
``ring_out_valid`` is low during the ring reset, and ring bytes that arrive
before the ring reset ends are discarded. The pass-through has no reset (see
below).

What each reset does:

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` alone
     - Every core register returns to its reset value, except the report
       words (residual, conflict count, cycle count) of the last completion.
       A running iteration, load or unload is abandoned. The current set becomes set A. SRAM
       contents are kept, but a set that an abandoned iteration was writing
       holds a mixture of old and new words. A core reset can also drop
       load words accepted in the 6 ``clk`` cycles before ``rst_n`` falls,
       after the load has ended at the port. The
       ring node discards any command pending or in flight, and any command
       whose byte 9 arrives while ``STATUS.core_reset`` is set, which is
       from 2 or 3 ``ring_clk`` cycles after ``rst_n`` falls until 2 or 3
       after it rises. It sets ``STATUS.aborted`` if it discarded one. It clears
       ``STATUS.set`` and keeps every other ring register. No completion is
       reported for the abandoned work. A completion that was already
       crossing to the ring when ``rst_n`` fell may still be reported, with
       its own results.
   * - ``ring_rst_n`` alone
     - Every ring register returns to its reset value and a pending command
       is discarded. The core discards a command that it has received but not
       begun. A running iteration, load or unload continues with the
       configuration that it started with. A completion is not reported if it
       happens while the core's synchronized copy of the ring reset is
       asserted, which is from 2 or 3 ``clk`` cycles after ``ring_rst_n``
       falls until 2 or 3 ``clk`` cycles after it rises. A later completion
       is reported once the ring reset ends.
   * - both
     - Both of the above. The ring registers, ``STATUS`` included, read their
       reset values afterwards.

Neither reset alone creates a start, an unload or a completion.

Assert ``ring_rst_n`` on every block of a ring together, and begin the
first packet at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises or
later. A block that leaves reset counts the next
valid byte as byte 0, and a block whose ring reset cuts a packet in two also
cuts it for the blocks downstream.

Edge stream
-----------

An AXI4-Stream slave on ``clk`` carrying one iteration's in-edges in CSR
order. A beat is accepted in a cycle where ``edge_tvalid`` and
``edge_tready`` are both high. ``edge_tready`` is low except while an
iteration runs and its stream has not yet ended.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``edge_tdata``
     - 256
     - in
     - Four 64-bit entries. Entry k is bits 64k+63 to 64k, and entries are
       taken in the order 0, 1, 2, 3.
   * - ``edge_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``edge_tready``
     - 1
     - out
     - Beat accepted. Registered, never a function of an input in the same
       cycle.
   * - ``edge_tlast``
     - 1
     - in
     - Last beat of the iteration's stream. All four entries of this beat
       are still taken.

Entry formats, by the kind in bits 63:62:

.. list-table::
   :header-rows: 1

   * - Kind
     - Entry
     - Fields
   * - 00
     - empty
     - Ignored. Use it to pad the last beat.
   * - 01
     - row header
     - ``destination`` in 11:0, ``in_degree`` in 24:12 (0 to 8,191),
       ``reciprocal`` in 49:25 (the destination's reciprocal out-degree,
       unsigned with 24 fraction bits), bits 61:50 ignored.
   * - 10
     - sources
     - Source vertex indices in 11:0, 23:12, 35:24 and 47:36, of which the
       first ``count`` are used, where bits 49:48 hold ``count`` minus 1.
       Bits 61:50 ignored.
   * - 11
     - reserved
     - Ignored.

A row is a header followed by source entries that together hold
``in_degree`` source indices. Rows may start in any entry of any beat and
continue across beats. A row of in-degree 0 is a header alone.

Malformed streams have a defined outcome:

* Source indices beyond a row's ``in_degree`` are ignored, as are source
  entries that arrive before the stream's first header.
* A row that is still short of its ``in_degree`` when the next header or
  the stream's last beat arrives is applied with the sources that it
  received. Sources after that header belong to the new row.
* Several rows for one destination are all applied, in stream order. Each
  adds to the residual, and the last one sets the word.
* A vertex that has no row in the stream keeps its word in the next set,
  which is the word that the set last received.

Vertex load and unload
----------------------

Two AXI4-Stream ports on ``clk`` carry vertex words. A word holds the rank in
bits 63:32 and the contribution in bits 31:0, both unsigned with 32 fraction
bits. Vertex v is stored in bank v mod 16 at address v div 16.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``vertex_in_tdata``
     - 64
     - in
     - Word to load.
   * - ``vertex_in_tvalid``
     - 1
     - in
     - Word valid.
   * - ``vertex_in_tready``
     - 1
     - out
     - Registered. High only while the block is idle or loading.
   * - ``vertex_in_tlast``
     - 1
     - in
     - Last word of a load.
   * - ``vertex_out_tdata``
     - 64
     - out
     - Unloaded word.
   * - ``vertex_out_tvalid``
     - 1
     - out
     - Word valid. Raised without waiting for ``vertex_out_tready``.
   * - ``vertex_out_tready``
     - 1
     - in
     - Word accepted.
   * - ``vertex_out_tlast``
     - 1
     - out
     - High on the last word of an unload.

A load starts with the first word accepted while the block is idle. Words are
written in vertex order from vertex 0, into both sets at once, and the load
ends with the word that carries ``vertex_in_tlast``. A load of more than
4,096 words wraps to vertex 0. A load needs no command.

An unload starts only on an ``UNLOAD`` command. It sends words 0 to N-1 of
the current set in vertex order, where N is the vertex count that the command
carried, limited to 4,096. An unload with N = 0 sends nothing and completes at
once. ``vertex_out_tvalid`` stays high while words are waiting, and a word
stays on the port until it is accepted.

The block does one of four things at a time: it is idle, loading, running an
iteration or unloading. The order where they meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Load word offered during an iteration or an unload
     - ``vertex_in_tready`` stays low. The load starts once the block is idle.
   * - Command received during a load, iteration or unload
     - The core holds it and begins it when the block is idle.
   * - Load word accepted in the cycle that a held command could begin
     - The load wins. The command begins after the load's last word.
   * - Block becomes idle with a command held and load words offered
     - The order is free. Whichever begins first runs to its end, and the
       other waits.
   * - Edge beats offered outside an iteration
     - ``edge_tready`` stays low. Beats are taken only between a start and
       the stream's last beat.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``forward_in``
     - 272
     - in
     - Neighbour's forward bus, from the west.
   * - ``forward_out``
     - 272
     - out
     - ``forward_in`` delayed by exactly 2 ``clk`` cycles, to the east.
   * - ``credit_in``
     - 4
     - in
     - Credits from the east.
   * - ``credit_out``
     - 4
     - out
     - ``credit_in`` delayed by exactly 2 ``clk`` cycles, to the west.

The pass-through registers have no reset and no clock gate, so they keep
passing data through a core reset. After power-up the first two cycles of
each output are unknown.

Register ring
-------------

The ring runs on ``ring_clk`` and links the blocks of the chip in a chain.
Each block forwards every byte from ``ring_in`` to ``ring_out`` exactly one
``ring_clk`` cycle later, changing only the bytes described below.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ring_in_data``
     - 8
     - in
     - Byte from the previous block.
   * - ``ring_in_valid``
     - 1
     - in
     - Byte valid.
   * - ``ring_out_data``
     - 8
     - out
     - Byte to the next block.
   * - ``ring_out_valid``
     - 1
     - out
     - Byte valid.

A packet is 10 valid bytes. Bytes with ``ring_in_valid`` low are not counted,
so gaps may appear anywhere. The byte count restarts at the ring reset, so the
first valid byte after it is byte 0 of a packet.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - ``served``: set by the block that performed the access.
   * - 0
     - 6:0
     - ``hops``: blocks still to pass before the target.
   * - 1
     - 7
     - ``write`` (1) or read (0).
   * - 1
     - 2:0
     - Register index. Bits 6:3 are ignored.
   * - 2 to 9
     - 7:0
     - Data, least significant byte first.

A block that receives byte 0 with ``served`` clear and ``hops`` not zero
forwards it with ``hops`` decreased by one. With ``served`` clear and ``hops``
zero the block is the target: it forwards byte 0 with ``served`` set and
performs the access. A packet with ``served`` set passes unchanged. For a
read, the target replaces bytes 2 to 9 with the register's value. For a
write, the target forwards the bytes unchanged and writes the register when
byte 9 arrives. A read returns the register's value when byte 1 arrives. Writes to read-only bits are ignored, and unused bits read 0.

Registers:

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``CONTROL``
     - W
     - 0
     - 1:0 command: 01 ``START``, 10 ``UNLOAD``, 00 and 11 none. Reads 0.
   * - 1
     - ``STATUS``
     - R, W1C
     - 0
     - 0 ``busy``, 1 ``done``, 2 ``set``, 3 ``dropped``, 4 ``aborted``,
       5 ``core_reset``.
   * - 2
     - ``DAMPING``
     - RW
     - 0
     - 15:0, unsigned with 16 fraction bits.
   * - 3
     - ``TELEPORT``
     - RW
     - 0
     - 31:0, unsigned with 32 fraction bits.
   * - 4
     - ``VERTEX_COUNT``
     - RW
     - 0
     - 12:0.
   * - 5
     - ``RESIDUAL``
     - R
     - 0
     - 47:0, from the last completed iteration.
   * - 6
     - ``CONFLICTS``
     - R
     - 0
     - 31:0, bank conflicts of the last completed iteration.
   * - 7
     - ``CYCLES``
     - R
     - 0
     - 31:0, ``clk`` cycles of the last completed iteration.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``busy``
     - A command is pending in the ring node, or sent and not yet completed.
       After a ring reset it stays clear while an iteration or unload that
       began before the reset runs on. To wait for that work, write
       ``UNLOAD`` after the ring reset (``VERTEX_COUNT`` then reads 0) and
       poll ``busy``. The ``UNLOAD`` waits as the pending command while the
       work runs on, then completes at once and clears ``busy``. ``done`` is
       then set only if an iteration completed after the ring reset, and
       ``RESIDUAL``, ``CONFLICTS`` and ``CYCLES`` are then its results.
       ``set`` holds the current set.
   * - 1
     - ``done``
     - Set when an iteration completes. Cleared when a ``START`` is sent to
       the core.
   * - 2
     - ``set``
     - The current set after the last completion (0 for A, 1 for B). Cleared
       by either reset, so after a ring reset it reads 0 until the next
       report.
   * - 3
     - ``dropped``
     - Sticky. A command was written while another was already pending, and
       was discarded. Write 1 to clear.
   * - 4
     - ``aborted``
     - Sticky. A core reset discarded a pending or running command. Write 1
       to clear.
   * - 5
     - ``core_reset``
     - The synchronized core reset is asserted.

Commands
~~~~~~~~

Writing ``START`` or ``UNLOAD`` to ``CONTROL`` makes that command pending.
The ring node holds one pending command, which it sends to the core once the
core is ready: out of reset, idle, holding no command and with its previous
completion acknowledged. A command written while another is pending is
discarded and sets ``dropped``. A command written while one is in flight but
none is pending waits as the pending one. While the block is idle a command is
sent within 10 ``ring_clk`` cycles of its byte 9, before the next packet can
write a register, so ``UNLOAD`` and ``START`` in consecutive packets run in
that order. While it is busy the second one would
be discarded, so poll ``busy`` before you write a command.

A command carries the values of ``DAMPING``, ``TELEPORT`` and
``VERTEX_COUNT`` at the moment it is sent. An iteration uses the first two and
an unload the third. The core copies them into its own registers when it
receives the command, so ring writes during an iteration or an unload take
effect at the next command.

Each command completes with a report that updates ``RESIDUAL``,
``CONFLICTS``, ``CYCLES`` and ``set`` (an unload leaves the first three as
they were) and clears ``busy`` once no command is pending. Poll ``busy``, then
read the results.

Iteration
---------

A ``START`` clears the tiles' residuals and opens the edge stream. The
iteration reads ranks and contributions from the current set and writes each
destination's new word into the next set. After the beat with
``edge_tlast``, every tile finishes its rows, the last words are written, and
the sets swap roles. The iteration then completes.

For a row with destination d, in-degree n and reciprocal r, over the sources
s that it received:

.. list-table::
   :header-rows: 1

   * - Result
     - Width
     - Definition
   * - sum
     - 36
     - min(2^36 - 1, sum of contribution(s)), unsigned with 32 fraction bits.
   * - new rank
     - 32
     - min(2^32 - 1, teleport + floor(damping x sum / 2^16)).
   * - new contribution
     - 32
     - min(2^32 - 1, floor(new rank x r / 2^24)).
   * - change
     - 32
     - abs(new rank - rank(d)).
   * - residual
     - 48
     - Sum of change over every row of the iteration, modulo 2^48.

``contribution(s)`` and ``rank(d)`` come from the current set. Because every
addend is non-negative, the saturated sum does not depend on the order of
addition.

``CONFLICTS`` counts, over the iteration, the pairs of bank and cycle in
which a bank held two or more requests, saturating at 2^32 - 1. ``CYCLES``
counts the ``clk`` cycles from the cycle after the core begins the ``START``
to the cycle of the completion, saturating at 2^32 - 1. The core begins a
``START`` two cycles before ``edge_tready`` rises and, with no command held
behind it, completes in the cycle before ``vertex_in_tready`` rises. The
edges per cycle of an iteration are the source indices that its rows use,
divided by ``CYCLES``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Shift enable. Also opens every clock gate. Hold it low in functional
       operation.
   * - ``scan_in``
     - 8
     - in
     - Chain inputs.
   * - ``scan_out``
     - 8
     - out
     - Chain outputs.

Chain k of ``gas_top`` runs through chain k of tiles 0 to 7 and then the
top's own segment k. Chain 7 ends with the ring-clock registers, after a
lockup latch. Chains are stitched at layout. In the RTL each tile drives its
``scan_out`` low and the top passes chain k from tile to tile, so ``scan_out``
is low. In the stitched netlist ``scan_out[k]`` follows the last register of
chain k in functional operation too, and ``scan_out[7]`` changes with
``ring_clk``.

To shift, hold ``scan_en`` high and run ``clk`` and ``ring_clk`` in phase at
10 ns. Each rising edge moves every chain by one register, and
``scan_out[k]`` returns the bit given to ``scan_in[k]`` as many cycles later
as chain k has registers. The ASAP7 scan flop has only an inverted output, so
a chain may return its bits inverted. The inversion is fixed for a given
netlist, and ``make scan-shift`` reports it with each chain's length.

The constraints time ``scan_en``, ``scan_in``, ``scan_out`` and the chain
links between tiles over 10 ``clk`` cycles (9.41 ns) instead of one, so that
the ``scan_en`` tree and the links across the die need not close at 941 ps.
``scan_out[7]`` is timed on ``ring_clk``, whose one cycle is as long.
That exception holds only if you keep these rules at the ports of
``gas_top``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``scan_en``
     - Changes at most 4.5 ns after a rising edge of ``clk``, and the next
       rising edge of ``clk`` comes at least 9.41 ns after that edge.
       ``ring_clk`` is stopped or runs in phase with ``clk`` while it changes.
   * - ``scan_in``
     - While ``scan_en`` is high, changes at most 4.5 ns after a rising edge
       of ``clk``, and the next rising edge comes at least 9.41 ns after that
       edge. While ``scan_en`` is low, free.
   * - ``scan_out``
     - Sampled no sooner than 9.41 ns after the rising edge that launched it,
       and only in shift. ``scan_out[7]`` is launched by ``ring_clk``, in
       phase with ``clk``.

Shifting at 10 ns keeps every rule when the inputs change within 4.5 ns of an
edge. A capture may then run at the core period once ``scan_en`` has been low
for one shift cycle, and shifting resumes one shift cycle after ``scan_en``
rises. With ``scan_en`` low, the first register of each tile's chain and of
each of the top's segments takes its functional input, so neither
``scan_in`` nor a chain link reaches any register. They need no timing then,
which also lets the links follow the last register of the previous tile's
chain in functional operation. ``scan_en`` has no such state: it selects the input of every scan
register and opens every clock gate, so every edge of ``clk`` captures it.
The scan shift simulation checks these rules on its own stimulus and fails
on a violation.

Tile ports
----------

``gas_tile`` is placed eight times and knows nothing of its position. Tile t
owns the destinations whose bank is 2t or 2t + 1 and writes only those two
banks of the next set. Every tile port is registered inside the tile next to
its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock and the top's synchronized core reset, active low.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - Scan, as at the top.
   * - ``feed_data``
     - 256
     - in
     - Four entry slots, shared by all tiles. Slot k is bits 64k+63 to 64k.
   * - ``feed_valid``
     - 4
     - in
     - Slot k holds an entry for this tile.
   * - ``feed_credit``
     - 1
     - out
     - One row-queue slot was freed. The top starts with 16 credits per tile
       and spends a returned credit from the cycle after the pulse.
   * - ``request_valid``
     - 2
     - out
     - Lane l issues a request.
   * - ``request_bank``
     - 8
     - out
     - Lane l's bank in bits 4l+3 to 4l.
   * - ``request_address``
     - 16
     - out
     - Lane l's address (vertex div 16) in bits 8l+7 to 8l.
   * - ``request_rank``
     - 2
     - out
     - Lane l wants the rank (1) or the contribution (0). Only the own-rank
       reads want a rank, and they go in lane 0, so bit 1 is always 0 and
       the top does not read it.
   * - ``return_data``
     - 512
     - in
     - Bank b's selected half in bits 32b+31 to 32b.
   * - ``return_valid``
     - 32
     - in
     - Bit 16l + b: bank b's data is the return for this tile's lane l.
   * - ``write_valid``
     - 2
     - out
     - Write to home bank k, where k is bit 0 of the destination.
   * - ``write_address``
     - 8
     - out
     - Destination div 16.
   * - ``write_data``
     - 64
     - out
     - New rank in 63:32, new contribution in 31:0.
   * - ``control_start``
     - 1
     - in
     - One-cycle pulse that begins an iteration and clears the residual.
   * - ``control_damping``
     - 16
     - in
     - Held from the start to the completion.
   * - ``control_teleport``
     - 32
     - in
     - Held from the start to the completion.
   * - ``status_done``
     - 1
     - out
     - High once the tile has taken its end marker, applied every row before
       it and sent its last write. Cleared by ``control_start``. Low after
       reset.
   * - ``status_residual``
     - 48
     - out
     - The tile's residual, valid while ``status_done`` is high.

The feeder rewrites the edge stream into feed slots. Row headers and source
entries go to the tile that owns the row: a header to the owner of its
destination, and source entries to the owner of the row that is open when
they arrive. Empty and reserved entries, and sources before the first header,
are not sent. After the beat with ``edge_tlast`` the feeder sends every tile
an end marker, an entry of kind 11 whose bits 61:0 the tile ignores, alone
in slot 0. A tile takes the slots of
one cycle in slot order. The top sends a slot to a tile only while it holds a
credit for it.

Each tile receives its own entries in stream order, and the slots of one
cycle come from one beat. The order between tiles is free. The top may send
a tile entries of a later beat before another tile gets its entries of an
earlier one, and the tiles may get their end markers in different cycles.

The top pulses ``control_start`` only while every tile shows ``status_done``
or has just left reset, and holds ``control_damping`` and
``control_teleport`` from the cycle of the pulse. ``status_done`` falls 2
cycles after the pulse reaches the pin. Entries may reach the tile's pins from
the cycle after the pulse.

The gather protocol between tiles and banks:

* Each of the 16 lanes (lane l of tile t is lane 2t + l) owns one request
  slot at each bank. A lane keeps a busy bit per bank, sets it when it
  issues to that bank and clears it when that bank's return arrives. It
  issues only to a bank whose busy bit is clear, so a request is never
  refused.
* Each bank serves one occupied slot per cycle in round-robin order from the
  lane after the one that it served last.
* A request registered in a tile's request register in cycle c returns in
  the tile's input register in cycle c + 4 when its bank has no other
  request. Each cycle of contention adds one cycle.
* A return carries no tag. The lane and the bank identify the request. A
  lane can receive returns from several banks in one cycle.
