gas_top: first placements
=========================

The top was synthesized with ``gas_tile`` and ``fakeram_256x64`` as black
boxes and placed on the designed floorplan, with a placeholder of the tile's
estimated outline (112 x 50.22 µm) since the tile had no abstract yet.

.. code-block:: text

   flow: gas_top:   15 s: die 537.840 x 268.920 um, tiles 111.996 x 50.220 um, channel 66.32 um, band ends 25.85 um
   flow: gas_top:   15 s: channel wires at the centre line 1544: request 224 return_data 512 return_valid 128 feed_data 256 feed_control 20 control 49 status 196 load 77 unload 65 scan 17
   flow: gas_top:   15 s: placed 8 tiles
   flow: gas_top:   15 s: placed 32 SRAMs in 16 bank pairs

Synthesis gave 30,594 cells of the top's own in 4,388 µm², against the
specification's estimate of 19,000 (61% over). The 16 bank units hold about
1,150 to 1,250 cells each, fenced into their columns.

Three placements were run with the committed scripts. None reached a
usable placed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement setup WNS (ps), before repair
     - End
   * - first
     - -125.6 (TNS -1,767)
     - stopped after global placement
   * - second
     - -223.9 (TNS -6,283)
     - ended during detailed placement, with no error in its log
   * - third
     - -6,012 (TNS -4,921,506)
     - ``[ERROR DPL-0036] Detailed placement failed`` on one cell, after
       repair had added 1,809 cells to the fences

The worst paths at global placement before repair ran through long,
unbuffered nets with slews of about 1 ns (for example the report words
``conflicts`` and ``residual`` into the ring node, which have a bound of one
core period). The legalization failure shows that the bank-unit columns
are too full once repair adds cells to the fences. The next run must widen
the fences or keep repair buffers out of them, and must use the tile's real
abstract, which is 123.12 x 61.56 µm, not the placeholder.

These attempts are superseded by :doc:`top_place`, which traced the
legalization failure to cells left inside a fence but outside its group, not
to full columns, and placed the top on the tile's real outline.
