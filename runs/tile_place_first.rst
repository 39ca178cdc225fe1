gas_tile first placement
========================

The first placement ran the flow from RTL to ``build/gas_tile/4_place.odb``
on the netlist with Booth multipliers (39,566 cells, 4,775 µm²). The
outline was derived at 58% and came out at 131.76 x 65.88 µm, twice as
wide as high. Timing-driven and routability-driven global placement was
followed by ``repair_design``, ``repair_timing -setup`` and detailed
placement, all at 4 threads:

.. code-block:: text

   flow: gas_tile: 4_global_place setup WNS -91.8 ps TNS -22400.6 ps (slow), hold WNS -5.2 ps (fast)
   [INFO RSZ-0051] Resized 674 instances: 144 up, 0 up match, 0 down, 530 VT
   flow: gas_tile: 4_place setup WNS -8.8 ps TNS -217.9 ps (slow), hold WNS -5.2 ps (fast)

The worst endpoints were the lane busy bits, reached from the ``rst_n``
port through 7 cells (182 ps of cells, 65 ps of wire) after the port's
input delay of 659 ps, and the first multiplier stage of ``apply``
(``damping[3]`` to ``u_apply.product_low[34]``, 27 cells, -6.8 ps).
``rst_n`` is the only tile input that is not registered at its pin, so it
must reach several thousand reset gates within the tile's 30% of the
period.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - Global placement
     - -91.8
     - -22,400
     - 39,566 less 4,240 synthesis buffers
   * - Placed
     - -8.8
     - -218
     - 40,697, of which 63.6% RVT, 25.4% LVT and 10.9% SLVT

Placement took 235 s while another flow shared the machine. The floorplan
check passed all 17 items, and ``signoff run --early`` passed lock,
placement (taps), sdc, constrained and exceptions. Hold is read with ideal
clocks here and means little before the clock tree.
