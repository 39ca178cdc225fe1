gas_tile synthesis: multipliers
===============================

The first synthesis of ``gas_tile`` mapped the two partial multiplies of the
apply unit (the 36 x 8 bit products of damping and the row sum, and the
32 x 8 bit products of the new rank and the reciprocal) as Yosys array
multipliers. Their ripple adders set the slow-corner slack of the netlist,
timed with ideal clocks and without wires:

.. code-block:: text

   synth: gas_tile has 37632 cells, estimate 24000
   flow: gas_tile: 1_synth setup WNS -171.2 ps TNS -78813.0 ps (slow), hold WNS -15.2 ps (fast)
   Startpoint: damping[2]$_DFF_P_
   Endpoint: u_apply.product_low[34]$_DFF_P_
   ... 34 cells, 13 of them MAJx2 in one carry chain, arrival 1067.6 ps

The fix was to run Yosys's ``synth`` with ``-booth`` (setting
``synth_booth`` in ``flow/gas_tile/setup.tcl``), which encodes the
multipliers and reduces the partial products in a tree. The final carry
adders already used the Kogge-Stone map and no kit adder cells.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (µm²)
     - WNS (ps)
     - TNS (ps)
   * - Array multipliers
     - 37,632
     - 4,596
     - -171.2
     - -78,813
   * - Booth encoding
     - 39,566
     - 4,775
     - -13.1
     - -73.5

The RTL was rewritten soon after with its own carry-save trees in
``apply``, so the current tile has no multiplier operator left and the
setting no longer changes its netlist. It stays on for any later operator.
Only synthesis was run on these two netlists.
