gas_top floorplan and first placement
=====================================

These runs took the top from synthesis to a legal placement with tile views
that model only the tile's outline and its port budget (the tile keeps 30%
of the period, 282 ps, between pin and register). The tile stood in at the
specification's estimate of 111.996 x 50.22 µm.

Outline
-------

The outline is derived in ``flow/gas_top/setup.tcl`` from the tile and SRAM
LEFs. The channel counts the wires that cross its centre line, from the
tile's pins, at 65% of the M4 and M6 tracks (23.7 wires per µm):

.. code-block:: text

   flow: gas_top: channel wires at the centre line 1544: request 224 return_data 512
         return_valid 128 feed_data 256 feed_control 20 control 49 status 196 load 77 unload 65 scan 17
   flow: gas_top: die 521.640 x 260.820 um, tiles 111.996 x 50.220 um, channel 66.22 um, band ends 17.75 um

The first global route showed that a 4 µm gap between a tile row and its
SRAM row is too narrow. Over an SRAM only M6 is a horizontal layer, so the
home-bank writes, the tile status and the scan links that run along the
tile edge overflowed over the SRAMs. The gap is now sized like the channel,
from those wires (139 at 65%, plus 2 µm for pin access), at 8 µm, which
made the die 537.84 x 268.92 µm.

Placement
---------

The library's placement stage did not converge on the top. Its
routability-driven global placement sees no capacity over the tiles (M7
only) and the SRAMs (M5 to M7), never reaches its target, and spreads the
channel logic:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   flow: gas_top:  615 s: 4_global_place setup WNS -6012.1 ps TNS -4921506.0 ps (slow)
   final |      68 |    2753 |      148 |      2 |    50 |    +0.0% | -969.017 | ...
   [ERROR DPL-0036] Detailed placement failed.

``flow/gas_top/place.tcl`` runs the same steps without
``-routability_driven``. Five more faults were found and fixed on the way:

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - Bank units spread over the SRAMs
     - The placer spreads a fence's cells over the fence's bounding box, and
       the first fences were T-shaped
     - One rectangle per bank unit: the 16 µm column and 10 µm of the
       channel
   * - Stream slices in the channel between tiles 1 and 2, and their nets
       overflowing sideways over the tiles
     - Rows in the tile rows
     - Rows only at the die ends beside the tiles
   * - GPL-0304 (diverged), utilization below 0 in every fence
     - Placement blockages over the tile rows are counted against every fence
     - Rows removed instead of blocked
   * - ``check_placement`` stopped with a vector range error
     - No row at the heights of the tile rows
     - The end rows stay at every height
   * - DPL-0036 on 45 port buffers, then on one repair buffer
     - The legalizer keeps cells outside a group out of its fence
     - Port buffers join the pass-through fences, and cells that repair
       leaves in a fence join its group

.. list-table::
   :header-rows: 1

   * - Run (slow corner, ideal clocks)
     - Global placement WNS (ps)
     - Placed WNS (ps)
     - Placed TNS (ps)
   * - Library stage, routability on
     - -6,012
     - -969 (not legal)
     - -1,782,041
   * - ``flow/gas_top/place.tcl``, 4 µm gap
     - -125.6
     - +1.9 before legalization (not legal)
     -
   * - ``flow/gas_top/place.tcl``, 8 µm gap, end rows
     - -178.8
     - -11.8
     - -164.6

Global routing of that placement, cut short after three congestion
iterations, left 140,318 overflows, almost all horizontal on M2, M4 and M6
over the SRAM rows, and vertical over the north tiles under the stream
ports. The channel itself showed 37. The overflows over the tiles are
listed on gcell edges with no capacity, that is on M3 or M5, which the tile
blocks, while M7 is 13% used over the whole die. A converged route, which
might move them to M7, was not run, since its 50 iterations take over an
hour here.
