Feeder unit test
================

The feeder with the window of four beats (rtl/top/feeder.v, commit 063e616)
is tested alone by verify/feeder_tb.sv, behind the top's edge register slice
(rtl/top/stream_slice.v), so the edge port's handshake is seen at
``edge_tready`` as the interface gives it. The bench takes its rules from
Canvasback-GAS specification (Data flow, End of the stream) and
Canvasback-GAS interface (Edge stream, Tile ports). Its scoreboard decodes
each stream as those sections describe and keeps, for every tile, the list
of entries that it must receive, each with its beat, and the documented
credit count: 16 per tile after reset, one spent per slot and one regained
per ``feed_credit`` pulse.

You run it with ``make feeder-test``, which builds the bench in Icarus and
runs seeds 1 to 5 (``FEEDER_SEEDS``), ``THREADS`` at a time. Each seed
runs six iterations. Iteration 1 is a mixed stream of 300 to 600 beats.
Iteration 2 is skewed, with half of its rows owned by one tile. Iteration 3
has 1 to 3 beats and iteration 5 has 1 to 6 beats of empty and reserved
entries only. Iteration 4 is cut by a core reset after half of its beats
and then runs again with a start in the first cycle after the reset.
Iteration 6 is skewed again. Rows carry 0 to 60 source entries with random
payloads, 6% of entries are empty or reserved, half of the streams open
with source entries before the first header, and the last beat is padded
with empty entries. Beats are offered at the edge port with 0%, 25%, 50% or
75% gaps and also before the start, which must not take them. The bench
models each tile's row queue, which frees at most one entry a cycle at a
rate redrawn every 50 to 450 cycles (10% to 100%), and one tile at a time
returns no credit for 300 to 1,500 cycles.

Checks
------

.. list-table::
   :header-rows: 1

   * - Rule
     - Check in each cycle
   * - Entries
     - Every valid slot of a tile, taken in slot order, equals the tile's
       next expected entry in all 64 bits, from a beat already taken. Each
       tile receives all of its expected entries and nothing after its end
       marker. A slot is valid for two tiles only when it is slot 0 and holds
       their end markers.
   * - One beat a cycle
     - All slots of a cycle come from one beat, and a tile gets all of its
       entries of that beat in that cycle.
   * - Credits
     - A tile never receives more slots than the credits that it holds.
   * - Window
     - At most four taken beats still hold entries, and a beat that the
       slice offers is taken within 8 cycles while fewer than four do.
   * - Oldest ready beat
     - A tile that the bench has seen ready for 3 cycles (next entries in a
       taken beat, credits for all of them) counts as ready. The feeder then
       sends in that cycle, from that beat or an older one, and serves every
       such tile of the beat that it sends. No ready tile waits 32 cycles.
   * - End markers
     - Each marker is kind 11, alone in slot 0, after the tile's last entry
       and after the last beat is taken, and the markers go out only while
       fewer than four beats still hold entries.
   * - ``ended``
     - High only once all eight markers are sent, high within 8 cycles of
       the last one, then held until the next start and low from the cycle
       after it.
   * - ``edge_tready``
     - Low before a start and from the cycle after the beat with
       ``edge_tlast`` is accepted. ``feed_valid``, ``ended`` and
       ``edge_tready`` are low during the reset.

The 3-cycle allowance in the oldest-ready check gives the feeder one cycle
more than it needs to see a credit, a taken beat, a sent entry or the end
marker's beat. With an allowance of 2 all five seeds still pass, and with 1
all five fail on an end marker's beat, which enters the window a cycle after
the last beat. The bench also takes two rules from the sequencer, since no
document gives the feeder's own ports: ``start`` is a one-cycle pulse, and
``ended`` is a level that the sequencer samples from the second cycle after
the start. A run fails when it never sent a beat past an older one, never
filled the window, never left a tile short of credits, never starved a tile
or skipped the reset.

Results
-------

``make feeder-test THREADS=2`` on the committed bench, Icarus 13.0, 10.6 s
wall time:

.. code-block:: text

   feeder test: seeds 1 2 3 4 5, 2 at a time
       seed 1: feeder: [cycle 16077] 2252 beats, 8420 entries and 48 end markers checked in 16077 cycles
       seed 4: feeder: [cycle 11436] 1932 beats, 7259 entries and 48 end markers checked in 11436 cycles
   feeder test: 5 seeds in 11 s
   FEEDER TEST PASS

.. list-table::
   :header-rows: 1

   * - Seed
     - Beats
     - Entries
     - Cycles
     - Cycles sent past an older beat
     - Cycles with a full window
     - Longest ready wait (cycles)
   * - 1
     - 2,252
     - 8,420
     - 16,077
     - 680
     - 12,343
     - 4
   * - 2
     - 2,035
     - 7,610
     - 14,993
     - 643
     - 9,538
     - 4
   * - 3
     - 1,800
     - 6,755
     - 7,659
     - 756
     - 5,339
     - 4
   * - 4
     - 1,932
     - 7,259
     - 11,436
     - 773
     - 9,163
     - 5
   * - 5
     - 1,991
     - 7,437
     - 12,777
     - 503
     - 8,869
     - 4

Every seed passed, 10,010 beats and 37,481 entries in all, with 48 end
markers a seed. Beats include those taken before the reset. The same bench
built in Verilator 5.046 (``--binary --timing``) printed the same progress
lines on all five seeds, and it exits non-zero on a failure, as Icarus does.

Broken copies
-------------

Each copy changes one line of rtl/top/feeder.v by sed under build/ and was
run on seeds 1 to 3. None was committed. ``make feeder-test-selftest``
makes the first five again on every run and requires each to fail with its
message. It takes 5.5 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Seeds failed
     - First failure, seed 1
   * - credit_unchecked
     - credit compare always true
     - 1, 2, 3
     - tile 7: 2 slots sent with 0 credits
   * - older_ignored
     - a tile's entries in older beats ignored
     - 1, 2, 3
     - tile 4: slot 0 holds 8b55b7128b4ad0e9, expected b4656863744dbe37
   * - ended_on_entry
     - ``ended`` set when the markers enter the window
     - 1, 2, 3
     - ended is high with 0 of 8 end markers sent
   * - slot3_wrong_tile
     - slot 3 takes the owner before it, so its header goes to the previous row's tile
     - 1, 2, 3
     - tile 3: slot 3 holds 619da39ba837e4ec, expected 40ef6cdc83ebb6a6
   * - in_order
     - only the oldest occupied beat may send (the feeder before the window)
     - 1, 2, 3
     - nothing sent while a tile has been ready in beat 72 for 3 cycles
   * - youngest_first
     - the youngest beat with a ready tile sends
     - 1, 2, 3
     - beat 12 sent while a tile has been ready in the older beat 9
   * - one_tile_per_cycle
     - only the lowest ready tile of the chosen beat is served
     - 1, 2, 3
     - tile 3: ready in beat 73 for 3 cycles, but left out when that beat was sent
   * - window_3, window_5
     - window of 3 or 5 places
     - 1, 2, 3
     - beat 95 waited 8 cycles with 3 beats in the window; 5 beats taken and holding entries
   * - take_when_full
     - a beat taken with the window full
     - 1, 2, 3
     - 5 beats taken and holding entries, the window has 4 places
   * - marker_without_space
     - the markers enter with the window full
     - 1, 2, 3
     - nothing sent while a tile has been ready in beat 541 for 3 cycles
   * - ended_pulse
     - ``ended`` high for one cycle
     - 1, 2, 3
     - ended fell without a start
   * - stream_not_closed
     - ``stream_allow`` ignores ``port_last_accept``
     - 1, 2, 3
     - edge_tready is high outside an iteration's stream
   * - credit_reset_15, credit_reset_17
     - 15 or 17 credits after reset
     - 1, 2, 3
     - nothing sent while a tile has been ready in beat 85; tile 4: 1 slots sent with 0 credits
   * - credit_not_returned
     - ``feed_credit`` ignored
     - 1, 2, 3
     - beat 12 sent while a tile has been ready in the older beat 9
   * - owner_bits_2_0
     - owner from destination bits 2:0
     - 1, 2, 3
     - tile 2: slot 2 holds 4a25d3ee3b59738a, expected 7600e4707b50d7d5
   * - early_sources
     - sources before the first header sent
     - 1, 2, 3
     - tile 0: slot 0 holds 9f429f1c188a70cc, expected 6a3222d86347c860
   * - reserved_sent
     - reserved entries sent as sources
     - 1, 2, 3
     - tile 7: slot 2 holds e47e541b71510fc5, expected a9ad2ce90a3914d1
   * - row_kept_on_start
     - the open row kept across a start
     - 1, 2, 3
     - tile 3: slot 0 holds 8b2047d578862138, expected 5830ecb831526307

All 20 copies failed on every seed. With the oldest-ready check left out
(an allowance too long to reach), youngest_first and one_tile_per_cycle
pass all five seeds, with ready waits of up to 28 and 13 cycles under the
32-cycle limit, so that check alone catches them.

Specification and RTL
---------------------

The specification (End of the stream) says that each tile gets its marker
as soon as its own entries are sent and it holds a credit. In the RTL the
markers enter the window as one more beat, as the same section and Data
flow say, so they also wait for a free place. A copy of the bench with one
more counter found a tile that had sent its entries and held a credit but
waited for its marker behind a full window for 6, 36, 21, 93 and 0
tile-cycles on seeds 1 to 5. The bench follows the window rule. Only the
sentence in the specification was short of that condition. It costs cycles,
not entries. The RTL stays as it is, and the sentence now names the free
place.

Not checked
-----------

* The feeder's slot data outside valid slots, and bits 61:0 of the end
  marker, which no document fixes.
* How soon ``edge_tready`` rises after a start, since the interface gives
  no bound. Only the 4,000-cycle stall limit would catch a late one.
* The latency from a ready tile to its slot, beyond the 3-cycle allowance
  and the 32-cycle limit.
* A reset other than one in mid-stream per seed, which is shorter than the
  documented minimum of 32 cycles because the feeder sees the synchronized
  reset. No reset falls in the end-marker phase or while ``ended`` is high.
* ``scan_en``, held low, inputs that the documents do not allow (a start
  during an iteration, more than 16 credits outstanding) and the tiles'
  response to the slots.
