Flat timing with stitched parasitics
====================================

``make flat-timing`` times the top with the tile's netlist in each of its
eight places, on the SPEF files that the sign-off runs extracted at SS and
FF. In the clean run (run record "both levels by make signoff from a clean
checkout") it reported 3,569 unannotated drivers, which nobody had read.
This run read them on the same build (its final netlists and sign-off
parasitics, read in place) with the func and shift constraints of the
current checkout, and fixed the script.

What was missing
----------------

``report_parasitic_annotation -report_unannotated`` after the script's last
read of the parasitics, in func at SS:

.. code-block:: text

   Found 3569 unannotated drivers.
    _26492_/Y
    ...
    tile_slot\[0\].u_tile/clkload0/Y
   Found 7760 partially unannotated drivers.
    clock_tile_0_5/Y
     tile_slot\[0\].u_tile/clkbuf_0_clk/A
     tile_slot\[0\].u_tile/delaybuf_9_clk/A
    ...
    tile_slot\[0\].u_tile/output817/Y
     tile_link_0_feed_credit_buffer/A

None of the 3,569 unannotated drivers has a load, so none has a wire to
extract. They are 3,400 clock-tree dummy loads (``clkload*``, 361 in each
tile and 512 in the top), whose outputs are unconnected, 160 inverters and
one AND gate in the bank units whose outputs drive nets without loads (the
``*_copy`` nets, for example ``u_bank[13].u_unit.load_bank_copy``), and the
eight link buffers of the tiles' ``request_rank[1]`` outputs, whose nets
``tile_slot[k].tile_rank[1]`` have no load in the top.

The script did not count the 7,760 partially annotated drivers, which are
the ones that matter: every net that crosses a tile's pin. 6,480 are top
drivers whose network stops at the tile's pin, and 1,280 are the tiles'
output drivers (160 per tile), whose network held only the tile's part, so
the top's wire from the tile's pin to its first load was not timed at all.

The cause is the order of reading. ``read_spef -path`` stitches the tile's
part of a crossing net into the network that the top's SPEF made for that
net. The script then read the top's SPEF again after the SDC (because the
SDC sets the port loads), and that read starts each of the top's networks
afresh, which dropped the tiles' parts of all 7,760 nets. No names failed
to match: the top's SPEF names the tile pins as ``tile_slot\[k\].u_tile:pin``
and the tile's SPEF names its ports, both resolve to the same hierarchical
pin, and with the tiles read again after the top no driver is left
without parasitics.

Fix
---

flow/report/flat_timing.tcl reads the top's SPEF and then the tile's for
each tile, both before and after the SDC. It then lists every driver of
the annotation report, counts a driver without a load apart, and stops
with a failure when any other driver has no parasitics or any network
misses a load. The lists go to ``flat_timing_MODE_CORNER.unannotated.txt``
and the CSV gains ``unloaded_drivers``; ``unannotated_drivers`` now counts
the drivers that fail. The second read of the tiles adds about 60 s to a
session.

.. code-block:: text

   flat: func slow:  224 s: 0 drivers without parasitics, 0 with loads missing from their parasitics, 3569 without a load

``make report-selftest`` has a new case that runs the script on the final
netlists with the tile's SPEF left out. The script fails as it must:

.. code-block:: text

   selftest: flat_annotation failed on its bad input: flat: FAIL 246344 drivers without parasitics and 7760 with loads missing from them in func at slow, listed in build/report_selftest/flat_timing_func_slow.unannotated.txt

Results
-------

Before is the old script on the same build and current constraints, run
once in func at SS (the clean run's figures, with older func constraints,
were -5,706.7 and -297.4 ps for the whole design and the same -481.3 and
-242.9 ps across the boundary). After is ``make flat-timing`` with the
fix, one session at a time on one thread, except func at FF, whose
figures are from the same script in a session that also read paths
inside the tiles (the make session for func at FF was stopped for time).
In shift the worst hold, -93.9 ps at FF, lies off the boundary and was not
read.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Across the boundary, setup and hold (ps)
     - Drivers failing, without a load
   * - func SS, before
     - -510.2
     - -261,385.8
     - -242.9
     - -143,985.1
     - -481.3, -242.9
     - 3,569 reported, 7,760 partial not counted
   * - func SS, after
     - -621.2
     - -228,413.3
     - -142.4
     - -41,694.2
     - -621.2, -113.0
     - 0, 3,569
   * - func FF, after
     - -294.1
     - -3,936.4
     - -135.8
     - -68,342.5
     - -294.1, -135.8
     - 0, 3,569
   * - shift SS, after
     - 4,391.2
     - 0.0
     - -24.9
     - -28.3
     - 8,437.8, 43.3
     - 0, 3,569
   * - shift FF, after
     - 4,721.3
     - 0.0
     - -93.9
     - -2,128.3
     - 8,764.9, -17.5
     - 0, 3,569

With the top's wire from the tiles' outputs now timed, the worst setup path
across the boundary lost 140 ps, and the hold paths into the bank units
gained up to 130 ps of wire delay. The whole design's hold WNS in func at
SS, -142.4 ps, is now the figure that sign-off's slack check gave on this
build with the current constraints (its path runs from
``u_bank[6].u_unit.load_bank_copy`` into ``u_bank[5].sram_write_data[5]``;
the flat path off the boundary was not read).

Paths across the boundary
-------------------------

Setup, func at SS, -621.2 ps: from
``tile_slot[4].u_tile/request_bank[7]$_SDFFE_PN0P_`` to the clock gate
``u_bank[7].u_unit.slot[9].u_gate.u_icg/ENA``, and the same start point
heads all ten worst paths (slot 9 of banks 4 to 7, 14 and 15, the gates
and the ``occupied[9]`` registers). The tile's part is short: 180 ps from
its clock pin to its output buffer, inside the tile's 30% budget. The top's
part is 1,160 ps, and one stage takes 657 ps: ``wire9603`` (BUFx16f)
drives 104 fF of the broadcast wire to ``rebuffer32867``, whose input slew
sign-off measured at 1.484 ns (electrical check of the clean run). The
clocks add about 126 ps against the path, since the tile's register clocks
at 668.5 ps and the bank unit's clock gate at 542.4 ps. With about 100 ps
for that stage the path would still miss by about 60 ps, so both need
work: the request broadcast must be buffered after routing, which the
top's flow does not yet do, and the tiles' clock must not arrive later
than the bank units' gates.

.. code-block:: text

     1   17.7   30.1   58.2  906.9 v tile_link_4_request_bank_7__buffer/Y (BUFx6f_ASAP7_75t_SL)
     4   38.2   19.1   87.4  994.4 v wire33061/Y (BUFx16f_ASAP7_75t_R)
     2  104.3   36.3  157.7 1152.0 v wire9603/Y (BUFx16f_ASAP7_75t_SL)
     2   14.8   88.4  657.1 1809.1 v rebuffer32867/Y (BUFx12f_ASAP7_75t_SL)

Hold, func at SS, -113.0 ps: from ``tile_slot[4].u_tile/write_data[19]`` to
``u_bank[9].sram_write_data[19]``, one of tile 4's home banks. The data
path is short by design (195 ps: the tile's output stage and one AO21 in
the top), and the cause is the clocks: the tile's write register clocks at
565.5 ps and the bank's write-data register at 862.2 ps, 297 ps later. The
bank's write gate ``u_bank[9].u_unit.u_write_gate.u_icg`` (ICGx1) drives 13.8
fF with a 215.7 ps slew and adds 135 ps, and two levels of gated tree follow
it. The next hold path, -112.4 ps at SS from tile 6's ``u_lane0_issue.request_rank``
to ``u_bank[4].u_unit.slot[12].rank``, has the same cause: the slot register
clocks at 924.9 ps, behind ``delaybuf_8_clk`` to ``delaybuf_10_clk`` and the
slot's clock gate, against 603.9 ps at the tile. At FF the worst hold across
the boundary, -135.8 ps, is tile 6's ``request_address[1]`` into the same
slot 12 of bank 4. The fix lies in the top's clock tree (the gated bank-unit
registers clock about 300 ps after the tiles' registers), or in hold
buffers on these short paths, which nothing adds after routing at the top.

Hold inside a tile
------------------

Alone, the tile's worst hold at FF in sign-off is +0.9 ps, on the input
port path ``control_damping[3]`` into ``damping[3]$_DFF_P_``, whose minimum
input delay counts from the tile's mean clock arrival. Flat, that path
starts at the top's ``control_damping[3]`` register and has 155.6 to 335.5
ps of slack at FF (tiles 0 to 4). Between the tile's own registers the worst hold
flat at FF is +2.7 ps in tiles 0 to 3 (``gen_return[5].data[4]`` into the
scan input of ``gen_return[3].data[3]``), and -1.0 ps in tile 4
(``lane0_entry_address[17]`` into ``request_address[1]``). Alone, this
path is not among the tile's five worst at FF, so its slack there is above
+0.9 ps. The tiles differ only in the clock that the top brings to their
pin (here from ``clock_tile_4_3``, with its own slew and wire), where the
tile alone sees the driving cell of its own constraints, which is the
likely cause; it was not traced.

Not checked
-----------

- Hold inside tiles 5 to 7 at FF, and inside any tile at SS or in shift:
  the session that read them was stopped after tile 4 to keep to two
  threads.
- Paths off the boundary were not read, except the whole design's hold
  WNS in func at SS named above.
- Whether the unloaded nets (``*_copy`` in the bank units and
  ``tile_rank[1]``) are intended. They cost nothing in timing.
- The whole ``make report-selftest`` was not run, only its new case (its
  command as ``make -n report-selftest`` prints it, on one thread).
