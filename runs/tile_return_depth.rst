Return-buffer depth
===================

The return-buffer depth per lane is the parameter that moves the tile's size
most. Synthesized with the flow's own script, the tile came out as follows
(one scratch synthesis per depth, the RTL otherwise unchanged):

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Area (µm²)
   * - 4
     - 23,113
     - 3,412
   * - 8
     - 28,559
     - 4,113
   * - 16
     - 39,080
     - 5,522

Depth 4 comes nearest the specification's estimate of 24,000 cells. The
workload run of the testbench (``+test=workload``) was then built with the
default changed in a scratch copy of the RTL:

.. code-block:: text

   depth 7: FIGURE edges_per_cycle 8.703
            BENCH FAIL sustained throughput 8.703 edges per cycle, below 9
   depth 8: FIGURE edges_per_cycle 9.007   (signoff bench check, bench_edges_per_cycle=9.007)

Depth 4 and every depth up to 7 miss the required 9 edges per cycle, so the
depth stays at 8, the smallest that meets it. Depths 4 to 6 were not built
into the bench; their figures would only be lower, since throughput rises
with depth. The tile is then 19% over the cell estimate (28,559 against
24,000). Nothing was padded or cut.

The margin over 9 edges per cycle is only 0.007, so any added latency in the
gather path would take the block below the requirement.
