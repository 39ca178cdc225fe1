gas_tile scan chains
====================

This run added the scan stage (``make gas_tile-scan``, ``flow/lib/scan.tcl``
with ``flow/gas_tile/scan.tcl``) on the placed tile with the registered
reset. Every ``DFFHQNx1`` to ``DFFHQNx3`` is replaced in place by the
``SDFHx1`` to ``SDFHx3`` of its own Vt, with its ``CLK``, ``D`` and ``QN``
nets kept and ``SE`` on the buffered ``scan_en``. The flops are cut into 8
bands of equal count by height, and each band is stitched from ``QN`` to
``SI`` in columns 4 µm wide, so that chain k runs from ``scan_in[k]`` at
the west end of the north edge towards ``scan_out[k]`` at the east end.
The tie cells that drove ``scan_out`` in the RTL are removed, and each scan
port gets a ``BUFx2`` at its pin. The tile has no synchronizer, so no
chain can end on one.

The flow's SDC now times ``scan_en`` over ten cycles of ``clk``, with its
reason beside it. It changes only between shift and capture, which run at
the 10 ns shift period, and sign-off's ``func`` and ``shift`` modes hold it
constant. With one 941 ps cycle the clock gates' test enables had bound
placement:

.. code-block:: text

   flow: gas_tile:  129 s: 4_place setup WNS 88.8 ps TNS 0.0 ps (slow), hold WNS -5.2 ps (fast)
   flow: gas_tile:   12 s: chain 0: 611 flops
   flow: gas_tile:   12 s: chain 7: 607 flops
   flow: gas_tile:   20 s: 4_scan_swapped setup WNS -8342.1 ps TNS -20760841.0 ps (slow), hold WNS -0.2 ps (fast)
   [INFO RSZ-0038] Inserted 70 buffers in 1 nets.
   flow: gas_tile:   47 s: 4_scan setup WNS 78.3 ps TNS 0.0 ps (slow), hold WNS -0.3 ps (fast)

The slack right after the swap is that of one ``BUFx2`` driving the 4,966
scan enables. ``repair_design`` built its tree of 70 buffers.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ps)
     - Hold at FF (ps)
     - Cells
     - Utilization
   * - ``4_place.odb``, ``scan_en`` in one cycle
     - +25.7
     - -5.2
     - 28,070
     - 57.3%
   * - ``4_place.odb``, ``scan_en`` over ten cycles
     - +88.8
     - -5.2
     - 28,058
     - 57.3%
   * - ``4_scan.odb``
     - +78.3
     - -0.3
     - 28,136 (53.2% RVT, 26.1% LVT, 20.7% SLVT)
     - 62.5%

A trace of every chain through buffers found 611 flops in chains 0 to 6 and
607 in chain 7, 4,884 in all, each ending at its own ``scan_out``. The
floorplan check's ``chains`` item fails on the same database, because its
trace follows the last buffer on a net when ``SI`` is not a direct load,
and repair has put some ``SI`` pins behind buffers. Its other 16 items
pass. No shift simulation was run.
