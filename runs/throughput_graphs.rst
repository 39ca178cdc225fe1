Throughput over ten workload graphs
===================================

The workload case is one graph, drawn by ``make_workload`` in
model/make_cases.py from seed 4096, and it gives 9.007 edges per cycle at
return depth 8. This run measured ten more graphs of exactly that
distribution (4,096 vertices, in-degree uniform on 0 to 32, uniformly random
sources) from seeds 1 to 10, with the bench's own graph run beside them:

.. code-block:: text

   make throughput                        # depth 8, seeds 1 to 10 and the bench graph
   make throughput THROUGHPUT_DEPTH=N     # N = 6, 7, 9, 10, 12, 16
   make throughput-selftest

verify/throughput_cases.py draws each graph with the model's own functions
and writes it, with the model's expected words and residuals, under
build/throughput/cases. It first draws seed 4096 and checks that all five
files equal tests/cases/workload, so the draw is the bench's. The workload
test of the top-level testbench then runs on each graph (``+test=workload
+cases=...``) in Verilator 5.046, with the options of the sign-off bench
(``--timing``, ``--x-initial unique``, ``+verilator+seed+1``, 0.941 ns) and
the project's SRAM and clock gate models in tests/models, three runs at a
time. The bench checks every unloaded word of both iterations against the
model, and every run matched. The figure is iteration 2, as in the bench.
The bench graph gives 9.007 edges per cycle in 7,318 cycles, as the sign-off
bench check does.

Issue slots
-----------

A wrapper testbench (verify/throughput_tb.sv) instantiates the bench and
reads the tiles, bank units, feeder and sequencer by hierarchical reference.
Nothing under rtl/ or tb/ changed. It counts the cycles in which the
sequencer is in RUN or FINISH, which are exactly the cycles that the CYCLES
register counts, and every cycle gives 16 issue slots (8 tiles, 2 lanes, one
request each). Each lane's slot in each cycle is put in the first class
below that applies, so the classes add up to 16 times the cycles. The script
fails when they don't, or when the monitor's cycles or issued edges differ
from the bench's.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition in the lane's slot (signals of gas_tile unless named)
   * - edge, own-rank read
     - ``lane_issue.issue_any``, split by the rank bit of the picked or new entry
   * - bank queued
     - entries unsent (``waiting`` or ``alloc_valid``), none with its bank free,
       and for at least one of their banks the lane's earlier request still waits
       for a grant in ``bank_unit`` (``occupied`` and not ``grant``)
   * - bank in flight
     - entries unsent, none with its bank free, and every earlier request that
       blocks them already granted and on its way back through the gather pipeline
   * - buffer full
     - nothing unsent and ``return_buffer.space`` low (all D entries wait for
       their return or for in-order retirement)
   * - tile ended
     - nothing unsent, space, and ``lane_dealer.ended`` high (past the tile's end
       marker, or the two cycles before the tile sees the start)
   * - feeder credit
     - row queue head empty (``head_valid`` low) while ``feeder`` holds a decoded
       beat that it cannot send, since some tile has too few credits
   * - feeder other tiles
     - row queue head empty while the feeder is sending entries to other tiles
   * - feeder no beat
     - row queue head empty while the feeder holds no beat (edge stream stall)
   * - descriptors full
     - head valid, ``descriptor_space`` low and the dealer took, dealt and
       allocated nothing
   * - row boundary
     - every other slot with a valid head and space: header, end marker, or one
       source left in the entry or the row, so only one lane gets a source

The feeder classes take the feeder's state in the same cycle, while an entry
needs about three cycles from the feeder to the head of the queue, so their
split is approximate. Their sum is exact.

Results at depth 8
------------------

Lost slots by class, iteration 2:

.. list-table::
   :header-rows: 1

   * - Graph
     - Edges
     - Cycles
     - Edges per cycle
     - Bank queued
     - Bank in flight
     - Buffer full
     - Row boundary
     - Feeder credit
     - Feeder other tiles
     - Feeder no beat
     - Tile ended
   * - seed 1
     - 64,078
     - 7,088
     - 9.040
     - 2,109
     - 10,814
     - 4,483
     - 4,710
     - 4,502
     - 17,698
     - 62
     - 856
   * - seed 2
     - 65,898
     - 7,314
     - 9.010
     - 2,220
     - 10,743
     - 4,677
     - 4,808
     - 5,095
     - 18,727
     - 30
     - 730
   * - seed 3
     - 65,376
     - 7,203
     - 9.076
     - 2,218
     - 11,028
     - 4,902
     - 4,731
     - 4,747
     - 17,511
     - 16
     - 623
   * - seed 4
     - 66,514
     - 7,324
     - 9.082
     - 2,349
     - 11,380
     - 4,966
     - 4,660
     - 4,859
     - 17,651
     - 24
     - 685
   * - seed 5
     - 64,993
     - 7,097
     - 9.158
     - 2,280
     - 10,702
     - 4,880
     - 4,799
     - 4,402
     - 16,660
     - 16
     - 724
   * - seed 6
     - 65,711
     - 7,235
     - 9.082
     - 2,291
     - 10,995
     - 4,761
     - 4,744
     - 4,614
     - 17,862
     - 22
     - 664
   * - seed 7
     - 65,580
     - 7,392
     - **8.872**
     - 2,077
     - 10,756
     - 4,687
     - 4,734
     - 5,958
     - 19,634
     - 38
     - 712
   * - seed 8
     - 65,767
     - 7,233
     - 9.093
     - 2,242
     - 10,838
     - 4,867
     - 4,784
     - 4,700
     - 17,835
     - 18
     - 581
   * - seed 9
     - 66,232
     - 7,363
     - **8.995**
     - 2,147
     - 10,770
     - 4,833
     - 4,818
     - 5,361
     - 18,796
     - 22
     - 733
   * - seed 10
     - 66,188
     - 7,294
     - 9.074
     - 2,145
     - 10,916
     - 4,996
     - 4,636
     - 4,897
     - 18,043
     - 42
     - 745
   * - bench (4096)
     - 65,915
     - 7,318
     - 9.007
     - 2,214
     - 11,159
     - 4,751
     - 4,624
     - 5,203
     - 18,343
     - 18
     - 765

Descriptors full was 0 in every run. Over the ten new graphs the rate is
8.872 at the least, 9.048 on average and 9.158 at the most (over all eleven:
8.872, 9.044, 9.158). Seeds 7 and 9 are below 9, so depth 8 does not hold
the requirement for this distribution:

.. code-block:: text

   throughput: min 8.872, mean 9.044, max 9.158 edges per cycle over 11 graphs
   throughput: seed_7: 8.872 edges per cycle, below 9
   throughput: seed_9: 8.995 edges per cycle, below 9
   THROUGHPUT FAIL

With the feeder's window of four beats, depth 8 gives 9.466 to 9.754 edges
per cycle on the same graphs and ``make throughput`` passes (section Feeder
window below).

Cause
-----

Of the 16 slots a cycle, on average 9.05 carry edges and 0.56 own-rank
reads. The rest are lost to the feeder serving other tiles (2.49 a cycle),
a bank whose earlier request is still on its way back (1.50), the feeder
held by credits (0.68), full return buffers (0.66), row boundaries (0.65),
requests queued behind other lanes at a bank (0.30) and tiles past their end
marker (0.10). The edge port almost never stalls.

The graphs below 9 differ from the others almost only in the feeder classes.
Seed 7 loses 1,044 slots more than the mean to credit stalls and 1,592 more
to starvation while the feeder serves other tiles, and its bank, buffer and
boundary losses are at or below the mean. Rows come in vertex order and the
feeder is one in-order stream, so a run of long rows for one tile fills its
16-entry row queue, that tile's credits run out and the feeder stops for
every tile, while the other queues drain. The spread between graphs (3.2%
at depth 8) comes from there. A deeper return buffer does not remove it, but
lets each tile drain its queue sooner, which cuts the full-buffer and the
credit losses together (seed 7 at depth 9: buffer full 4,687 to 2,937,
feeder credit 5,958 to 4,905).

Return depth
------------

Verilator takes ``-G`` only at the top and rejects both a ``defparam`` with
more than one dot and a ``config`` with ``use #()``. Icarus 13 accepts the
``defparam``, but stops in the bench's ``case`` on the test name (``%cmp/u
operand width mismatch``). So the script builds each other depth with a
scratch copy of rtl/tile/gas_tile.v in build/throughput/depth_N, in which
only the default of RETURN_DEPTH differs. It checks that the default occurs
exactly once, and the monitor prints the depth that it finds in the built
tile. rtl/ is unchanged. At depth 7 the bench graph gives 8.703, as in the
run record "Return-buffer depth".

.. list-table::
   :header-rows: 1

   * - Depth
     - Bench graph
     - Seed 7
     - Seed 9
     - Min, mean, max (11 graphs)
     - Graphs below 9
     - Margin of the min
   * - 6
     - 8.152
     - 7.976
     - 8.116
     - 7.976, 8.179, 8.280
     - 11
     - -11.4%
   * - 7
     - 8.703
     - 8.437
     - 8.559
     - 8.437, 8.666, 8.752
     - 11
     - -6.3%
   * - 8
     - 9.007
     - 8.872
     - 8.995
     - 8.872, 9.044, 9.158
     - 2
     - -1.4%
   * - 9
     - 9.315
     - 9.199
     - 9.285
     - 9.199, 9.365, 9.526
     - 0
     - +2.2%
   * - 10
     - 9.614
     - 9.480
     - 9.557
     - 9.480, 9.628, 9.750
     - 0
     - +5.3%
   * - 12
     - 10.016
     - 9.817
     - 9.906
     - 9.817, 9.996, 10.107
     - 0
     - +9.1%
   * - 16
     - 10.423
     - 10.277
     - 10.354
     - 10.277, 10.421, 10.535
     - 0
     - +14.2%

Depth 9 is the smallest that gives every graph at least 9 edges per cycle,
with 2.2% over the requirement on the worst graph. Depth 10 gives 5.3%. The
RTL stays at 8 until the depth is decided.

Checks and gaps
---------------

``make throughput-selftest`` passes the bench graph's log and then cuts it
before the monitor's lines, and the judge fails it:

.. code-block:: text

   throughput: bench_cut.log unparsed: result line missing or unparsable
   THROUGHPUT FAIL
   throughput selftest: the cut log failed as it must

What was not done:

- Ten graphs are a small sample. The worst of more seeds would lie lower,
  and the 2.2% at depth 9 is about the spread between graphs at one depth.
- Depths 4, 5, 11 and 13 to 15 were not run.
- No depth other than 8 was synthesized or timed here. The cells at depth
  9 and 10 are not known. Between the synthesized depths 8 and 16 the tile
  grew by about 1,300 cells a step (run record "Return-buffer depth").
- The runs use tests/models for the SRAM and the clock gate, not the sign-off
  command's models. The bench graph's cycles agree with the sign-off bench.
- The depth runs use a scratch copy of the tile with a changed default, not
  a parameter override, for the reasons above.

What followed
-------------

Depth 9 went into the RTL (commit 58e4618), and ``make throughput`` on it
gave the same figures as the scratch copies: 9.199 to 9.526 edges per cycle
over the eleven graphs. The tile then synthesized to 29,822 cells and
started at 59.6% inside the outline fixed at RTL freeze, which CI's
floorplan check fails against the required 58%, so depth 9 was withdrawn
(commit 8a942a1, run record "gas_tile at return depth 9"). ``make
throughput`` now fails at depth 8 on seeds 7 and 9, and the feeder's stall
is the cause left to fix. The feeder's window removed it (section Feeder
window).

Feeder window
-------------

The old feeder decoded one beat into a register and sent it whole, only
when every tile that owned a slot in it had credits for its share. One tile
whose row queue was full therefore stopped the beat for all eight. The
feeder (rtl/top/feeder.v, commit 063e616) now keeps a window of four
decoded beats. Each place holds the beat's 256 bits behind its own clock
gate and a 32-bit mask of the slots still to send, one bit per tile and
slot, and one bit for each pair of places tells which was filled first.
Each cycle the feeder sends from the oldest beat in which some tile is
ready, that is, has slots in it, none in an older beat and credits for all
of them. Only the ready tiles' bits go out on ``feed_valid``, and a beat
leaves the window when its mask is empty. A tile that waits for credits
then holds back only its own entries until the window is full, and each
tile still gets its own entries in stream order.

The end marker enters the window behind the last beat as one more beat,
with slot 0 valid for every tile, so each tile gets its marker behind its
own last entry and the markers may go out in different cycles. ``ended``
rises in the cycle that the last marker is sent. The decode, the row
tracking, ``stream_allow`` and ``port_last_accept`` are unchanged, a beat is
taken while a place is free, and the window adds no cycle between the
edge slice and ``feed_valid``. Control registers have synchronous
reset and the data registers none, as elsewhere in rtl/top. The pair bits
have no reset either, because each is written when either of its places is
filled and read only while both are occupied. gas_top.v, the tile and its
row queue are unchanged. The specification (Data flow, End of the stream)
and the interface (Tile ports) say what changed at the tile ports.

Feeder classes
~~~~~~~~~~~~~~

verify/throughput_tb.sv reads the window per tile (``tile_front``,
``tile_ready``, ``occupied``) instead of the old decoded beat, and the
feeder classes now apply to each tile's own state. They still cover a lane
whose row queue head is empty, one class each, so the sum is checked as
before.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition, with the row queue head empty
   * - feeder credit
     - the window holds the tile's entries but the tile lacks credits for
       its share of its oldest beat there, or the window holds none of them
       and is full, so the beat with its next entries waits for other tiles'
       credits
   * - feeder other tiles
     - the window holds the tile's entries and sends another beat or is
       sending them now, or it has a free place and the tile's next entries
       are still behind other tiles' entries in the stream or on their way
       to the row queue
   * - feeder no beat
     - the window holds none of the tile's entries, has a free place, and
       the edge slice offers no beat

The first case of feeder credit never occurred in these runs, nor in the
starved case below, since a tile whose queue has run empty has its credits
back. The figures in the old
table above come from the old global classes and are not split the same
way.

Results with the window
~~~~~~~~~~~~~~~~~~~~~~~

``make throughput`` at commit 496895d, depth 8, with the runs as above.
Every unload matched the model. The same target on main at commit
2319bfc, which adds the load word's copies per bank pair, gave the same
figures on every graph (min 9.466, mean 9.648, max 9.754). Lost slots by class, iteration 2:

.. list-table::
   :header-rows: 1

   * - Graph
     - Edges
     - Cycles
     - Edges per cycle
     - Bank queued
     - Bank in flight
     - Buffer full
     - Row boundary
     - Feeder credit
     - Feeder other tiles
     - Feeder no beat
     - Tile ended
   * - seed 1
     - 64,078
     - 6,635
     - 9.658
     - 2,468
     - 11,077
     - 5,680
     - 4,641
     - 1,930
     - 11,253
     - 5
     - 932
   * - seed 2
     - 65,898
     - 6,873
     - 9.588
     - 2,336
     - 11,124
     - 5,663
     - 4,736
     - 2,176
     - 13,008
     - 5
     - 926
   * - seed 3
     - 65,376
     - 6,724
     - 9.723
     - 2,492
     - 11,205
     - 5,909
     - 4,768
     - 1,775
     - 11,101
     - 1
     - 861
   * - seed 4
     - 66,514
     - 6,915
     - 9.619
     - 2,474
     - 11,555
     - 5,745
     - 4,693
     - 2,108
     - 12,517
     - 11
     - 927
   * - seed 5
     - 64,993
     - 6,663
     - 9.754
     - 2,603
     - 10,992
     - 5,634
     - 4,587
     - 1,620
     - 11,296
     - 0
     - 787
   * - seed 6
     - 65,711
     - 6,793
     - 9.673
     - 2,540
     - 11,220
     - 5,811
     - 4,631
     - 1,748
     - 12,111
     - 2
     - 818
   * - seed 7
     - 65,580
     - 6,928
     - 9.466
     - 2,257
     - 11,033
     - 5,368
     - 4,703
     - 2,792
     - 14,214
     - 9
     - 796
   * - seed 8
     - 65,767
     - 6,797
     - 9.676
     - 2,471
     - 11,366
     - 5,793
     - 4,645
     - 2,011
     - 12,022
     - 11
     - 570
   * - seed 9
     - 66,232
     - 6,899
     - 9.600
     - 2,357
     - 11,159
     - 5,316
     - 4,729
     - 2,336
     - 13,394
     - 7
     - 758
   * - seed 10
     - 66,188
     - 6,820
     - 9.705
     - 2,519
     - 11,359
     - 5,772
     - 4,666
     - 1,692
     - 11,963
     - 8
     - 857
   * - bench (4096)
     - 65,915
     - 6,819
     - 9.666
     - 2,474
     - 11,389
     - 5,597
     - 4,607
     - 1,938
     - 12,273
     - 4
     - 811

Descriptors full was 0 in every run.

.. code-block:: text

   throughput: min 9.466, mean 9.648, max 9.754 edges per cycle over 11 graphs
   THROUGHPUT PASS

.. list-table::
   :header-rows: 1

   * - Depth 8
     - Old feeder (commit 6962440)
     - Window of four (commit 496895d)
   * - Min, mean, max over 11 graphs
     - 8.872, 9.044, 9.158
     - 9.466, 9.648, 9.754
   * - Seed 7, seed 9, bench graph
     - 8.872, 8.995, 9.007
     - 9.466, 9.600, 9.666
   * - Graphs below 9
     - 2
     - 0
   * - Margin of the min
     - -1.4%
     - +5.2%
   * - Feeder slots lost a cycle (all graphs)
     - 3.17
     - 2.11

The old feeder's figures were run again at commit 6962440 in this worktree
and equal the table in Results at depth 8. The cycles fell by 6 to 7% on
every graph. The bank and full-buffer classes rose, since lanes that the
feeder no longer starves now wait on banks and return buffers instead, and
the row boundaries stayed about the same. Of the feeder's remaining 2.11
slots a cycle, 0.30 are a full window and 1.81 are entries still behind
other tiles' entries or on their way from the feeder.

Window size
~~~~~~~~~~~

Each other window size was run with only the size changed in a scratch copy
of rtl/top/feeder.v (``make throughput`` with THROUGHPUT_BUILD set apart).
Flops and cells are from Yosys 0.69 on the feeder alone, mapped to the
kit's SS cells with the top's Vt flavours, ABC speed script and 941 ps
target, before any buffering or placement (a scratch script modelled on
flow/lib/synth.tcl, not committed). The old feeder maps to 625 flops, 2,048
cells and 299 µm2.

.. list-table::
   :header-rows: 1

   * - Beats
     - Min, mean, max (11 graphs)
     - Seed 7
     - Flops
     - Cells
     - Area (µm2)
   * - 2
     - 8.985, 9.211, 9.363
     - 8.985
     - 913
     - 2,875
     - 458
   * - 3
     - 9.353, 9.483, 9.576
     - 9.353
     - 1,203
     - 3,715
     - 589
   * - 4
     - 9.466, 9.648, 9.754
     - 9.466
     - 1,494
     - 5,078
     - 769
   * - 6
     - 9.697, 9.801, 9.882
     - 9.701
     - 2,079
     - 6,153
     - 1,038
   * - 8
     - 9.813, 9.937, 10.031
     - 9.813
     - 2,668
     - 8,310
     - 1,381

Two beats leave seed 7 below 9. Four beats were taken for a margin of 5.2%
on the worst graph, against 3.9% with three beats and 2.2% with return
depth 9. This costs 869 flops and about 3,000 cells more than the old
feeder, about 10% of the top's 30,932 cells at synthesis in the clean run
(run record "make signoff from a clean checkout"). Of the new cells, 869
are flops and 431 are inverters at the flops' inverted outputs. Each beat
of the window adds 290 flops and 500 to 1,400 cells in this mapping, most
of them for the beat's data. The data includes the 48 bits that no tile
reads (bits 61:50 of each slot). They are kept so that ``feed_data``
carries the same bits as before and no tile pin is tied.
Three beats would save 291 flops and about 1,360 cells, with 3.9% margin on
the worst graph, and need only ``WINDOW`` changed in the feeder.

On the same mapping the feeder's longest register-to-register path at SS,
with no wire and an ideal clock, grew from 462 ps (decoded slots to the
credit counters) to 660 ps, from ``marker_pending`` to ``ended`` through
its unbuffered fanout of 81. Without that start point it is 615 ps, from
the pair bits through the choice of beat to the credit counters. The
worst path to a clock gate enable grew from 352 to 473 ps. ``beat_take`` no
longer depends on the send decision, which shortens the path from the
feeder into the edge slice's gates.

Tests
~~~~~

The top's sign-off bench and coverage were run at commit 93875b0
(``signoff run signoff/gas_top.toml -j 3 --only
lock,design,bench,coverage``). Lock reported N/A, since it found no
locked limits to compare in this checkout. Design, bench and coverage
passed, with 100% of lines (745 of 745) and 99.3% of branches (302 of
304), the two misses outside the feeder. The workload run gives 9.666 edges per cycle in
6,819 cycles. ``make four-state`` passed on both levels, and ``make
throughput-selftest`` passes the new bench log and fails the cut one.

The backpressure run now ends with the case tests/cases/starved, drawn by
``make_starved`` in model/make_cases.py. Tile 3 gets 25 rows of 48 to 96
sources, each followed by short rows of the other tiles, and the stream ends
on its last long row. A scratch monitor (not committed) counted, in each of
its two iterations, about 890 cycles with tile 3 short of credits for its
oldest beat, about 785 with the window full and a beat waiting, 103 sends
from a beat younger than another in the window, and tile 3's end marker
about 24 cycles after the others'. Both iterations matched the model.

The mutants check (``--only mutants``) at commit 496895d passed with 29 of 30 and 19 of 20
caught, as before. Its survivors are the two already listed in
signoff/pending (bank_unit.v:105 and lane_accumulator.v:77), and its draw
reached the feeder only in the unchanged row tracking and
``stream_allow``, both caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 894 s
           note: survivor 0 (all): rtl/top/bank_unit.v:105: bit 12 of a constant inverted in 'occupied <= 16'd0;', ...
           note: survivor 94 (control): rtl/tile/lane_accumulator.v:77: tile_slot[1].u_tile.u_lane0_accumulator.reset_active stuck at 1 ...

Five faults of the window were therefore put by hand into scratch copies
of the feeder, and the twelve runs repeated on each (not committed):

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - credits not checked
     - workload, hotspot, backpressure, extremes
   * - one credit too many allowed
     - workload, hotspot, extremes
   * - older beats ignored when finding a tile's oldest beat
     - workload, hotspot, backpressure, extremes
   * - one pair bit stuck
     - workload, hotspot, backpressure, extremes
   * - ``ended`` raised when the marker enters the window
     - none

The last one is not seen at any port, because the sequencer also waits for
every tile's done, and a tile is done only after its own marker.

What was not done:

- The feeder's timing was estimated only as above. No synthesis, placement
  or timing of the whole top was run with the new feeder, and no layout
  flow stage.
- The whole top was not synthesized again, so its new cell count is
  estimated from the feeder alone.
- Gate-level simulation (gatesim) of the new feeder was not run.
- Ten graphs are still a small sample, as noted in Checks and gaps.
- The change was not reviewed by anyone who had no part in it. The feeder
  unit test was written afterwards by another engineer from the
  specification (:doc:`feeder_unit_test`).
