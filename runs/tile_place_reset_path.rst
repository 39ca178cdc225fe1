gas_tile placement: the reset path
==================================

This run placed the tile RTL with carry-save trees in ``apply`` and the
return-buffer depth at its default of 8. The content stamps saw the new RTL
and rebuilt every stage. Synthesis gave 28,559 cells against the
specification's estimate of 24,000 (19% over), of which 4,883 are flops and
99 clock gates, in 4,113 µm². The outline at 58% came out at
123.12 x 61.56 µm (57.2% at the start, since the height is rounded up to
an even number of rows).

.. code-block:: text

   flow: gas_tile:   92 s: 4_global_place setup WNS -55.4 ps TNS -7815.1 ps (slow), hold WNS -5.1 ps (fast)
   flow: gas_tile:  121 s: 4_place setup WNS -5.4 ps TNS -66.8 ps (slow), hold WNS -5.2 ps (fast)
   rst_n failing endpoints 17

Every failing endpoint starts at ``rst_n``. The worst runs through the
input buffer, two repeaters, a net of fanout 69 and an ``OA211x2`` to
``u_descriptors.lane0_select[6]`` (4 cells, 250 ps after the input delay of
659 ps, 5.4 ps short). The other paths have room at this stage:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
     - Worst endpoint
   * - ``rst_n`` to registers
     - -5.4
     - ``u_descriptors.lane0_select[6]``
   * - Other inputs to registers and gates
     - +40.7
     - ``scan_en`` to ``u_lane0_accumulator.u_rank_gate`` (SE)
   * - Registers to outputs
     - +72.9
     - ``write_valid[1]``
   * - Registers to registers
     - +124.7
     - ``u_descriptors.gen_entry[1].entry[12]``

The fix belongs in the RTL: register ``rst_n`` at the pin like every other
tile port, so that the reset tree gets a whole cycle. No constraint was
changed.

The placed cells were 28,123 (53.5% RVT, 26.0% LVT, 20.5% SLVT) at 57.3% of
the core with taps. The stages took 75 s (synthesis and link), 11 s, 22 s
and 122 s. A second placement from the same power-grid database at 4
threads wrote a byte-identical ``4_place.odb``. A comment edited in
``flow/gas_tile/pdn.tcl`` rebuilt only ``3_pdn.odb``, which came out
identical, so placement was not run again.

The floorplan check passed its 17 items on this database. On a copy with
``write_valid[0]`` moved to the south edge, ``feed_data[0]`` swapped with
``status_done`` and a placement blockage over placed cells it failed, as it
must:

.. code-block:: text

   FAIL keep_outs: 0 cells outside the core, 107 on 1 blockages
   FAIL pin_side: 1024 pins on north in M5, wrong: {write_valid[0] on south M5}
   FAIL pin_order: groups west to east scan_en, feed_*, ..., 957 out of order, first feed_data[1] after status_done
   14 passed, 3 failed

``signoff run signoff/gas_tile.toml --early build/gas_tile/4_place.odb``
passed lock, placement, sdc, constrained and exceptions (SIGNOFF PARTIAL,
41 s). Scan chains, the clock tree and routing were not run.

Two more syntheses with ``RETURN_DEPTH`` set by ``chparam`` in a scratch
copy show what the depth costs:

.. list-table::
   :header-rows: 1

   * - ``RETURN_DEPTH``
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
