Gather protocol model check
===========================

The gather protocol connects the 16 lanes of the eight tiles (lane l of tile
t is lane 2t + l) with the 16 bank units. A lane sends a request only to a
bank whose busy bit it holds clear, and each lane owns one request slot at
every bank, so a request is never refused. Every bank serves one occupied slot
a cycle in round-robin order and broadcasts the word to all tiles with
one-hot lane valids. A return carries no tag, and the lane and the bank
identify the return-buffer entry that waits for it. Entries are allocated in
order, issued out of order (the oldest waiting entry whose bank is free) and
retired in order.

The protocol is checked with two Murphi models before its RTL is written, at
the smallest size where requests collide: 2 lanes, 2 banks and a
return-buffer depth D of 2. The two lanes are lane 0 of tile 0 and lane 0 of
tile 1, so that they share a lane-within-tile number and the return decode of
review finding R1 is exercised. Each bank holds two words, and the word at
address a of bank b is a fixed function of (a, b), so a return that lands in
the wrong entry retires the wrong word.

``formal/gather_messages.m`` describes the protocol as messages with no
timing. Requests travel to the slots, grants produce returns, and returns are
broadcast to the tiles, each as a separate step in any order. A message that
arrives where the state does not expect it is an error.

``formal/gather_pipeline.m`` steps the plan's pipeline one clock at a time.
One rule is one clock edge, and its only free inputs are the sources offered
to the two lanes. It holds every table of the plan and the registers of the
five stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register in the model
     - Written at the edge from
   * - G0
     - tile request register
     - oldest waiting entry whose busy bit is clear
   * - G1
     - top request slot, one per lane and bank
     - the request register
   * - G2
     - SRAM input capture (winner and address)
     - round-robin pick among the occupied slots
   * - G3
     - read-data register
     - the SRAM word at the captured address
   * - G4
     - tile input register (valid per lane, data per bank)
     - the read-data register, with the winner decoded into lane valids

The only stalls are the busy bits and a full return buffer, as in the plan.
Idle fields (the address of an empty slot, the data of an unfilled entry) are
undefined, and the checker stops with an error if a model reads one.

Running the models
------------------

Install the checker with ``apt-get install -y rumur``. Then run the models
from the repository root:

.. code-block:: sh

   make model          # every model must pass
   make model-faults   # every broken variant must fail on its own property

``make model`` generates each verifier with Rumur (4 threads), compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. The logs are placed
in ``build/formal/``. The depth 3 runs are derived from the same files, with
one word per bank to stay inside the limit. They exist because at D = 2 an
older entry can only be blocked by a third entry, so issue never overtakes.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``gather_messages``
     - 2 lanes, 2 banks, D = 2, 2 words per bank
     - 1,154,064
     - 4,256,896
     - 16 s
   * - ``gather_pipeline``
     - 2 lanes, 2 banks, D = 2, 2 words per bank
     - 7,611,969
     - 21,112,889
     - 92 s
   * - ``gather_messages_depth3``
     - 2 lanes, 2 banks, D = 3, 1 word per bank
     - 4,786,380
     - 21,782,160
     - 88 s
   * - ``gather_pipeline_depth3``
     - 2 lanes, 2 banks, D = 3, 1 word per bank
     - 14,153,367
     - 52,583,667
     - 245 s

Times are wall clock from ``make model RUMUR_THREADS=3``, run beside a
layout run, including the liveness pass of the messages model. Every run ends with ``No error found``, and the covers (two
lanes waiting at one bank, a lane taking two returns in one cycle) are hit.
The messages model at D = 3 with two words per bank had passed 97 million
states after 448 s without finishing, so it was cut to one word per bank.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Messages model
     - Pipeline model
   * - A slot holds at most one request
     - a request sent while one is in flight, or captured into an occupied
       slot, is an error
     - a request captured into a slot that is occupied in that cycle is an
       error
   * - A return belongs to the lane that takes it
     - checked at every broadcast
     - checked at every capture
   * - A return matches exactly one outstanding entry
     - the lane and the bank select one issued entry
     - the same, on the table as registered at the start of the cycle
   * - Data
     - each entry retires the word of the vertex it asked for
     - the same
   * - Order
     - entries retire in allocation order (a ghost sequence number)
     - the same
   * - Busy bit
     - set while the lane's request to the bank is on the wire, in the slot or
       in a return not yet delivered
     - set while the request is in any of G0 to G4
   * - Latency
     - not modelled
     - exactly 4 cycles from G0 to G4, plus one for each cycle that the
       request waits in its slot
   * - Request spacing
     - not modelled
     - two requests of one lane to one bank stand in the request register
       at least 5 cycles apart
   * - Arbiter
     - a waiting slot sees at most LANES - 1 grants to other lanes
     - the same
   * - Deadlock
     - a state with no enabled rule is an error
     - a state whose only successor is itself is an error
   * - Progress
     - from every state, each lane can reach an empty return buffer
       (Rumur ``liveness``)
     - a lane that holds entries never passes more than 7 clock edges
       without a retirement

Rumur's ``liveness`` only asks that the goal stays reachable, so it cannot see
a lane that is starved by an unfair schedule. The arbiter bound and, in the
pipeline model, the retirement bound are the counters that cover starvation.
The pipeline model has no free scheduling, so the bound there is a true upper
limit and no liveness pass is needed. At this size the bound of 7 is tight.
With 6 the correct design fails when both lanes send their first request to
one bank in the same cycle. The same path at full size, with 15 cycles of
waiting in the slot instead of 1, gives a bound of 21 edges, which is derived
and not checked.

What the models leave out
-------------------------

Both models leave out the row queue, the dealer, the row descriptors, the
adder tree and the apply unit. The lanes are offered arbitrary sources
instead. They also leave out the rank or contribution select, since it does
not take part in matching, as well as the load, unload and tile write traffic
at the banks, reset, clock gating and scan. The two lanes of one tile are
never modelled together, so a wrong decode of the lane bit within a tile
(valid bit 2t against 2t + 1) is not covered. Returns of one bank leave in
the order of its grants, as they do in the pipeline.

The messages model has no notion of time, so it says nothing about latency or
about returns in the same cycle. The pipeline model keeps one copy of the
tile input data because every tile captures the same broadcast. It treats the
SRAM as a function of the address and does not model its unknown output after
an idle cycle. The read-data register is simply not valid then.

At 2 lanes a request waits at most one cycle in its slot, and a lane cannot
send again to a bank within 5 cycles. The pipeline model therefore cannot
tell round-robin from fixed priority. A fixed-priority arbiter passes it,
while the messages model, whose lanes can resend at once, catches it. The
depth 3 runs hold one word per bank, so they cannot detect two addresses of
one bank being exchanged. The depth 2 runs cover that case.

Counterexamples
---------------

``make model-faults`` builds each broken variant in ``build/formal/faults/``
by changing the ``FAULT`` constant, and passes only if every variant fails on
its expected property. Vertex v sits in bank v mod 2 at address v div 2. In
the pipeline traces, edge n is the n-th clock edge, and the two lanes are
tile 0 lane 0 and tile 1 lane 0.

.. list-table::
   :header-rows: 1

   * - Variant
     - Property that fails
     - Trace
   * - Return taken by lane-within-tile number (R1), messages
     - a return belongs to the lane that takes it
     - Tile 0 lane 0 issues vertex 0 and bank 0 grants it. Tile 1 lane 0, which
       has nothing outstanding, takes the broadcast too.
   * - The same, pipeline
     - a return belongs to the lane that takes it
     - Both lanes take vertex 0 at edges 1 and 2 and issue it at edge 2.
       Bank 0 serves tile 0 at edge 4 and tile 1 one cycle later. At edge 7
       tile 1 takes tile 0's return while its own request is still in the
       read stage.
   * - Issue ignores the busy bit, messages
     - a slot holds at most one request
     - Lane 0 takes vertex 0 twice and issues both. The second request meets
       the first on its way to the slot.
   * - The same, pipeline
     - a slot holds at most one request
     - Lane 0 takes vertex 0 at edges 1 and 2 and issues at edges 2 and 3.
       At edge 4 the second request reaches the slot in the cycle when the
       first is picked.
   * - Request bank field decoded from the wrong bits, messages
     - a return matches exactly one outstanding entry
     - Lane 0 issues vertex 1 (bank 1) to bank 0. Bank 0's return finds no
       entry waiting on bank 0.
   * - The same, pipeline
     - a return matches exactly one outstanding entry
     - Lane 0 takes vertices 0 and 2, and its request for vertex 2 goes to
       bank 1. At edge 7 the bank 1 return finds no entry for bank 1.
   * - Busy bit not set at issue, both models
     - busy bit
     - Lane 0 issues vertex 0, and in the next state its request is in flight
       with the busy bit clear.
   * - Returns assumed to come back in issue order, messages
     - data
     - Lane 0 issues vertex 0 and then vertex 1. Bank 1 answers first and its
       word goes into the older entry, which retires word(1) for vertex 0.
   * - The same, pipeline
     - data
     - Lane 1 sends vertex 1 to bank 1, where lane 0 is served first, and
       then vertex 0 to the idle bank 0. Both returns reach lane 1 at edge 7,
       bank 0's word goes into the older entry, and at edge 9 vertex 1 retires
       word(0).
   * - Retire the oldest filled entry instead of the head, messages
     - order
     - Lane 0 issues vertices 0 and 1. Bank 1 answers first and the younger
       entry retires ahead of the older one.
   * - Retire the lowest-numbered filled entry, pipeline
     - order
     - Lane 0 retires one entry, so its head moves to entry 1. It then takes
       vertex 0 (entry 1) and vertex 1 (entry 0). Its bank 0 request loses
       one cycle to lane 1, both returns arrive at edge 15, and at edge 16
       entry 0 retires first.
   * - Fixed-priority arbiter, messages
     - arbiter
     - Both lanes wait at bank 0. Lane 0 is granted, gets its return and sends
       again, and is granted a second time while lane 1 still waits.
   * - Return does not clear the busy bit of bank 1, messages
     - deadlock, and with deadlock detection off, progress
     - Both lanes send two entries for vertex 1. After the first returns,
       their second entries wait on bank 1 forever and the buffers fill.
   * - Only one busy bit cleared per cycle, pipeline
     - progress
     - Lane 1 sends vertex 0 to the contended bank 0 and vertex 1 to bank 1,
       and both words return in one cycle. Bank 1 stays busy, lane 1's next
       entry for vertex 1 never issues, and after 7 cycles without a
       retirement the bound fails at edge 18.
   * - Read-data register bypassed, pipeline
     - latency
     - Lane 0's uncontended request for vertex 0 stands in the tile input
       register 3 cycles after the request register.
   * - Spacing of 6 cycles claimed, pipeline
     - request spacing
     - Lane 0 issues its second entry for vertex 0 in the cycle when the
       first return stands in the tile input register, 5 cycles after the
       first request.
   * - In-order issue asserted at D = 3, both models
     - (reachability)
     - One lane takes vertices 0, 0 and 1 (lane 0 in the messages model,
       lane 1 in the pipeline model). The second entry waits on bank 0, and
       vertex 1 is issued ahead of it. The same assertion passes at D = 2.

Testbench cases
---------------

Each counterexample gives a directed case for the testbench. The cases name
real tiles and banks, and each case checks every return word against the
reference model.

.. list-table::
   :header-rows: 1

   * - From
     - Requests
     - Check
   * - R1 decode
     - Lane 0 of tile 0 and lane 0 of tile 3 request bank 5, at different
       addresses, in the same cycle. In a second run lane 0 of tile 0
       requests bank 5 alone.
     - Each lane captures only the word of its own address. The lane that
       loses arbitration gets its return one cycle later. No other tile
       raises a capture for that bank.
   * - Slot ownership and busy bit
     - One lane receives two sources in one bank at different addresses
       (for example vertices 5 and 21) in consecutive cycles.
     - The second request appears at the lane's request port no earlier than
       5 cycles after the first, and at most one request of a lane to a bank
       is ever outstanding.
   * - Bank decode
     - A lane receives sources in banks that differ in one bit of the bank
       field (for example banks 0, 1, 2, 4 and 8).
     - Every request goes to bank v mod 16 and every entry fills.
   * - Returns out of issue order
     - A lane sends its older request to a bank that three other lanes also
       wait at, and its younger request to an idle bank.
     - The younger return arrives first or in the same cycle, and each entry
       holds its own word.
   * - Retirement order
     - The same timing, with the older source as the last one of a row and
       the younger as the first one of the next row in that lane.
     - Both rows give the model's sums.
   * - Arbiter
     - Every lane of every tile keeps requesting bank 5 (the hotspot case).
     - A request waits at most 15 cycles in its slot, so each return arrives
       within 19 cycles of its request.
   * - Busy clear on two returns
     - A lane has requests at two banks that return in the same cycle (the
       older one delayed by one cycle of contention), then sends to both
       banks again.
     - Both later requests issue, and no lane that holds entries passes more
       than 21 clock edges without a retirement.
   * - Latency
     - One request to an idle bank with no other traffic.
     - The return stands in the tile input register exactly 4 cycles after
       the request stood in the request register.

Rules the specification must state
----------------------------------

The models needed these rules, which the plan leaves open:

* Issue, the return buffer's full test and retirement read the tables as
  registered at the start of the cycle, except that a return in the tile
  input register frees its bank for that cycle's issue. There is no bypass
  from a return to retirement or to allocation.
* The busy bit clears at the edge after the cycle in which the return stands
  in the tile input register, and that cycle's issue may already use the
  bank. Two requests of one lane to one bank therefore stand in the request
  register at least 5 cycles apart.
* A lane can take returns from several banks in one cycle (up to D, at most
  16). Every one of them is captured, and every one of their busy bits is
  cleared, in that cycle.
* The returns of one lane come back in any order across banks, in the same
  cycle included. The tile must select the entry by bank and never by issue
  order.
* A request never reaches its slot in the cycle when the previous request
  from that slot is picked, so the order of write and clear in the slot does
  not matter.
* A request waits in its slot for at most as many cycles as there are other
  lanes with a request at the bank, that is at most 15. Each cycle of waiting
  adds exactly one cycle to the 4 cycle latency.
* A tile takes a return only on its own lane's valid bit from that bank. The
  broadcast carries no lane number.
