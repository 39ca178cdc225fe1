gas_top third pass
==================

The third pass takes the top through its global route with the RTL and
flow changes made since :doc:`top_second_pass`. Each run reads the same
depth-8 tile views as the second pass (the tile of :doc:`make_signoff_clean`),
so the differences below come from the top alone. No run reached detailed
routing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The feeder keeps a window of four decoded beats (commit 063e616)
     - two of ten workload graphs fell below 9 edges per cycle
       (:doc:`throughput_graphs`)
   * - One copy of the load word per pair of bank units (commit 7cdd47d)
     - the load word reached all 32 SRAMs' write registers from one
       register, -393.3 ps on the second pass's global routes (finding C4)
   * - The 393 north port buffers stand under their pins at the top of the
       crossbar channel during global placement (flow/gas_top/place.tcl)
     - the stream port nets carried 54 to 58 fF and took 320 to 400 ps
   * - Every clock gate becomes an LVT ICGx3 before the tree
       (flow/gas_top/clock.tcl)
     - an RVT ICGx1 drove its gated tree with a 215.7 ps slew, and the bank
       units' gated registers clocked about 300 ps after the tiles'
       (:doc:`flat_timing_annotation`)
   * - The port delays' reference is chosen again on the global routes
       (flow/lib/global_route.tcl)
     - chosen on placement parasitics, the reference clocked 57 ps after the
       mean on the second pass's global routes
   * - Stacked vias take at most six rows, or three columns down to the
       tiles (flow/gas_top/pdn.tcl)
     - M6 and M7 pads as wide as the 1.6 um straps broke M6.W.2 and M7.W.2
       in the clean run; the rebuilt grid's largest pads are 0.422 um on M6
       and 0.516 um on M7
   * - 50 congestion iterations of the global router
     - see run 3a

Runs
----

Run 3a is the second pass's netlist with the flow changes except the grid
(``make gas_top-grt THREADS=4``, its worktree at commit 4b018bf). Run 3b
is main at commit 2319bfc with the new RTL and every flow change above
(``make gas_top-grt THREADS=8``). Run 3c is run 3b's synthesis and grid
placed again without fixing the north port buffers, started when run 3b's
global route had not cleared its overflow (uncommitted edit of
flow/gas_top/place.tcl).

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - Run 3a
     - Run 3b
     - Run 3c
   * - Cells at synthesis
     - 30,972
     - 30,972
     - 34,584
     - 34,584
   * - Placement, setup WNS / TNS
     - -39.9 / -453.8 ps
     - -25.8 / -181.7 ps
     - -22.5 / -126.9 ps
     - -32.0 / -312.2 ps
   * - Clock tree, setup WNS / TNS
     - -65.8 / -6,377.6 ps
     - -63.5 / -6,427.5 ps
     - -45.7 / -2,862.0 ps
     - -43.3 / -3,089.6 ps
   * - Clock tree, hold WNS at FF
     - -29.2 ps
     - -3.5 ps
     - +0.9 ps
     - -1.3 ps
   * - Port registers from the mean at SS after the tree
     - 37.9 ps
     - 37.4 ps
     - 37.7 ps
     - 35.8 ps
   * - Global route
     - 0 overflow after 21 iterations
     - 40 overflow after 30 iterations, stopped
     - overflow not cleared after 50 iterations, stopped by hand
     - overflow not cleared at iteration 40 of 50, stopped

After the tree the worst paths of run 3b are the stream inputs into their
slices (``edge_tdata[60]`` -45.7 ps) and the pass-through inputs
(``forward_in[263]`` -35.1 ps), each with an HB4 hold cell, as the pending
row top_forward_in_hold describes. The bank units' gated registers no longer
set the hold figure: hold after the tree's repair went from -29.2 ps to
+0.9 ps at FF.

Run 3a's global route
---------------------

Run 3a stopped with 40 overflow (M6 37, M4 3) on six stream port nets
and ``edge_tvalid``, every one a horizontal step over a tile near the die's
north edge, where the tile rows leave no horizontal capacity
(5_grt_congestion.rpt):

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:edge_tdata[186]
           comment: capacity:0 usage:1 overflow:1
           bbox = (414.9600, 290.1300) - (415.5300, 290.7000) on Layer -

The pin of ``edge_tdata[186]`` stands at x = 370.9 um and its buffer at
x = 370.87 um, so the route left the pin's column by some 45 um along the
edge. The cause was not found in this pass. The grid's M7 pads over the
tiles lie under the M9 straps, which the pins avoid, and the tile's
abstract blocks M1 to M6 only.

Run 3b's global route
---------------------

Run 3b had not cleared its overflow after 50 iterations (2.5 minutes
each at the end). The router then took the non-default rule off one clock
net and began 50 more:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_bank\[12\].u_unit.slot\[14\].slot_clk
   [INFO GRT-0102] Start extra iteration 1/50

It was stopped there, so its congestion report was not written. Run 3c,
placed without fixing the port buffers, was started to learn whether the
overflow follows them also with the new RTL. It had reached iteration 40 of
50 without clearing its overflow after 2 hours 25 minutes when this record
was written, and was stopped there, so the overflow does not come from the
fixed port buffers alone; the new RTL's larger netlist (34,584 cells at
synthesis against 30,972) is the other difference from the second pass.

The placed top of run 3b is runs/pictures/gas_top_third_placed.png (drawn by
``make gas_top-picture``): the north pins in red spread over the tile row,
the link buffers in two strips across the channel, and the bank units'
columns in orange.

Not done
--------

- No run of the third pass reached a global route without overflow, so its
  repair on the global routes, detailed routing, the grid's drop and the
  clocks on routes were not measured.
- The cause of the sideways steps of the port nets was not found.
- The slot gates' enables from the request broadcast (finding C3) were
  assessed from the second pass's reports only: the slot gates clock 65 to
  88 ps before their slot registers, and capturing at the registers instead
  would add about 2,300 cells for 20 to 70 ps, which would not close the
  -150.9 ps seen on those routes; no change was made.
