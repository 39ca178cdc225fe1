gas_tile hold margin at FF
==========================

The tile signed off with +0.9 ps of hold at FF, on input port paths such as
``control_damping[3] -> damping[3]`` whose hold cell (HB4xp67, RVT) and
input buffer stand between the port and the register. Flat timing reads
hold inside a tile a few picoseconds worse than the tile alone
(:doc:`flat_timing_annotation` found -1.0 ps on a register-to-register path
inside tile 4 at FF), so the tile should keep at least 5 ps. The ECO of the
routed tile swaps Vt alone, aiming at 3 ps, and reached +0.2 ps at FF in the
flow. A slower Vt cannot lengthen those paths any further, since their
hold cells are RVT already.

Three ECOs with hold buffers were tried, aiming at 8 ps: the first two on
the routed tile of the clean run (return depth 8), the third on a routed
tile of return depth 9 whose floorplan had grown to 125.28 x 62.64 um
before the die was held at its frozen outline (:doc:`tile_return_depth_9`):

.. list-table::
   :header-rows: 1

   * - Try
     - What it did
     - Outcome
   * - Repair of setup and hold by resizing and buffers
     - ``repair_timing -setup`` crashed in its buffer removal
     - signal 11 in ``rsz::Resizer::stitchTrees`` under ``UnbufferMove``
   * - The same without buffer removal
     - touched 4,813 nets; their detailed route ran 40 minutes, then
       stopped on a pin without an access point (DRT-1231) at
       ``start$_SDFF_PN0_``, and its next pass began the whole route again
     - stopped by hand
   * - Setup by Vt swaps, hold by buffers
     - ``repair_timing -hold`` found 576 endpoints under 8 ps and could not
       lift the worst, ``u_row_queue.slot_valid[3]`` at -3.5 ps at FF (RSZ-0064);
       the legalization of its cells moved the neighbours of 4,703 nets
     - the incremental global route of those nets overflowed (GRT-0116)

The library's ECO keeps what these tries taught: it skips buffer removal,
it can repair setup by Vt swaps alone, and it no longer reroutes the nets of
a cell that only changed its Vt. The tile returns to the Vt ECO, now aiming
at 8 ps of hold. A hold margin that flat timing keeps needs the hold
repair before detailed routing, at the clock tree and on the global routes,
where the tile repairs to 5 ps today; that is the next step, and the tile's
hold margin stays open until then.
