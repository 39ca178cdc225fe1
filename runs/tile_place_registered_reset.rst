gas_tile placement with the reset registered at the pin
=======================================================

The previous placement (:doc:`tile_place_reset_path`) and the first clock
tree (:doc:`tile_cts_first`) failed only on paths from ``rst_n``, which fed
99 clock-gate enables and the synchronous resets straight from the pin. After
the tree the gates' clock pins arrive about 150 ps before the registers', so
those paths lost 104 to 144 ps. The tile's RTL now registers ``rst_n`` next to
its pin, as every other tile port already was, and the return data and the
configuration copy load every cycle instead of through gates whose enable
came from a port. The bench passed all twelve runs on the changed RTL.

.. code-block:: text

   flow: gas_tile:  105 s: 4_global_place setup WNS 26.0 ps TNS 0.0 ps (slow), hold WNS -5.1 ps (fast)
   flow: gas_tile:  125 s: 4_place setup WNS 25.7 ps TNS 0.0 ps (slow), hold WNS -5.2 ps (fast)
   flow: gas_tile:  126 s: 28070 cells, mix in build/gas_tile/reports/4_place_cells.txt

The worst paths are now ``scan_en`` into the gates' test enables (+25.7 ps,
3 cells). Sign-off holds ``scan_en`` by case analysis in both modes, but the
flow leaves it free so that shift paths get hold repair, so these paths will
meet the same early gate clock after the tree and need attention there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at placement (ps)
     - -5.4
     - +25.7
   * - Setup TNS (ps)
     - -66.8
     - 0
   * - Placed cells
     - 28,123
     - 28,070
   * - Vt mix (RVT, LVT, SLVT)
     - 53.5%, 26.0%, 20.5%
     - 53.1%, 26.2%, 20.7%

Hold is read with ideal clocks and means little before the tree. Nothing
past placement was run in this record.
