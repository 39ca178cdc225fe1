Design review
=============

Before design work the plan was reviewed against the requirements by
reviewers who had no part in it. Each finding below is a failing case that
they worked through the plan, with its severity, the fix now in the design
and the test or run that covers it. R1 to R11 come from the first review.
R12 to R15 come from a second review of the plan with those fixes in place.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Returns carried a lane number within the tile. Tile 0 lane 0 and tile
       3 lane 0 wait at bank 5, bank 5 serves tile 3, and tile 0 takes the
       word and clears its busy bit. Its next request overwrites its slot and
       the iteration hangs.
     - High
     - The bank decodes the winner into 16 one-hot lane valids, and each
       tile takes only its two lanes' valids. The lane and bank identify the
       entry, so no tag is sent.
     - test=hotspot, Murphi models
   * - R2
     - The read-data register held only the selected 32-bit half, so an
       unload could not send a whole word.
     - Medium
     - The register holds all 64 bits and the half is selected at the
       broadcast driver.
     - test=load_unload
   * - R3
     - Load, unload and iteration shared the current set with no interlock.
       A load during a stalled unload overwrote words not yet sent, and a
       load met a gather at one single-port bank.
     - Medium
     - The three exclude each other. ``vertex_in_tready`` is low unless the
       block is idle or loading, commands wait until it is idle, and
       ``STATUS`` shows ``busy``.
     - test=load_unload, test=ring
   * - R4
     - A reset of one domain alone fired the crossings. A core reset after an
       iteration gave a done with residual 0 and a start that nobody sent,
       and a ring reset during an iteration gave a second start.
     - High
     - Each reset is synchronized into the other domain, both ends of each
       toggle pair are cleared while either is asserted, a command is sent
       only while core ready is high, and each reset has a minimum length.
     - test=reset_core, test=reset_ring, test=reset_both
   * - R5
     - Synchronous reset did not reach registers behind a closed clock gate.
       A return-buffer valid bit stayed unknown at power-up and kept a stale
       entry after a reset in mid-traffic.
     - High
     - ``clock_gate`` is held open while its domain's reset is asserted.
     - ``make four-state``, test=reset_core
   * - R6
     - A core reset of 16 cycles on the pass-through registers lost about 18
       of the neighbour's credits, and its link stalled for good.
     - High
     - The pass-through registers have no reset and no clock gate.
     - test=passthrough
   * - R7
     - With ``scan_en`` held high no rising edge passes an ``ICGx1`` in the
       timer, so the flow neither timed nor hold-repaired the shift paths of
       gated registers.
     - Medium
     - The flow's SDC leaves ``scan_en`` free. Only the sign-off modes hold
       it.
     - ``signoff run`` of the tile, mode ``shift`` at FF (run record
       "gas_tile sign-off runs"), ``make scan-shift`` on the tile's final
       netlist; the top's first whole run in mode ``shift`` misses hold by
       148 ps at SS on tile ``write_data`` into the bank units (run record
       "gas_top routed in detail"), so the finding is not closed at the top
   * - R8
     - A 36 µm crossbar channel has about 1,310 M4 and M6 tracks for about
       1,400 wires, so the top's global route would overflow in the band.
     - High
     - The channel is sized from a per-layer track table at no more than 65%
       use of M4 and M6 (Canvasback-GAS specification, Budgets).
     - Top global and detailed route (run records "gas_top global route
       with M7 open over the tiles", "gas_top first full pass" and "gas_top
       routed in detail"): once the link buffers were spread over 36 rows
       the channel no longer overflows; the 978 that remain after 20
       iterations lie over the SRAM rows. Of the 894 violations that the
       detailed router left, 33 lie in the channel, 193 over the SRAM rows
       and 668 over the north tiles. In the clean run of ``make signoff``
       (run record "make signoff from a clean checkout") 617 overflow
       remain and the router leaves 731, about 600 in the north channel
       between tiles 1 and 2, 90 by the east SRAMs and 5 in the crossbar
       channel, so the finding stays open
   * - R9
     - A 12 µm bank-unit column takes about 480 wires and reaches 278 SRAM
       pins, and its channel end was 82% full on M3 and M5.
     - Medium
     - The columns are 16 µm wide, and the lanes' bank fields may be decoded
       in the channel.
     - Top global and detailed route (run records "gas_top first full
       pass" and "gas_top routed in detail"): the SRAM rows, which hold the
       columns, carry the remaining overflow on M6 (6,700 south and 4,100
       north before the iterations, 936 on M6 after 20), on the bank units'
       write data and the pass-through, and 193 of the detailed router's
       last violations (134 north, 59 south), so the finding is not closed
   * - R10
     - The top's cell estimate left out the broadcast repeaters and the SRAM
       hold margin. Hold chains on the 2,368 SRAM inputs would also add 100
       to 125 ps to G1 to G2.
     - Medium
     - About 35,000 placed top cells are budgeted, and the SRAM clock pins
       hang 20 ps ahead of the bank-unit registers at SS.
     - Cell report at each stage (48,553 placed top cells, 54,244 after
       the tree, run record "gas_top first full pass"). Hold at FF after
       the tree needs no hold cell on any SRAM input (run record "gas_top
       clock tree without the macros on it", second round), but a lead at SS
       shrinks to about a quarter at FF, since the bank registers sit
       behind clock gates and the SRAM chains do not. With the 20 ps lead,
       hold into the SRAMs at FF stood at +16.6 to +54.8 ps on run 5f's
       global routes (run record "gas_top seventh pass"). On the routed top
       hold misses on 501 to 830 endpoints at sign-off (run record "gas_top
       routed in detail"); whether an SRAM input is among them was not read
   * - R11
     - Two extra gather stages leave about 9.4 edges per cycle at D = 8 by
       Little's law, within the error of the estimate.
     - Medium
     - The gather latency stays at 4 cycles. A new stage requires a new
       throughput estimate and a larger D.
     - test=workload
   * - R12
     - No tile was told that the stream had ended, so its done came before
       its last rows or never.
     - High
     - After ``edge_tlast`` the feeder sends each tile an end marker behind
       its last entry. A tile's done means that it took the marker, applied
       the rows before it and sent its last write (Canvasback-GAS
       interface, Tile ports).
     - test=end_marker
   * - R13
     - A ring reset alone cleared the held configuration of a running
       iteration, which then wrote ranks computed from zero damping and
       teleport.
     - High
     - The core copies damping, teleport and vertex count into ``clk``
       registers when it receives a command, and only ``rst_n`` resets them
       (Canvasback-GAS interface, Commands).
     - test=reset_ring
   * - R14
     - A core reset alone could still report a false done with residual 0,
       because the cleared toggle could reach the ring before the ring saw
       the reset.
     - High
     - Event detection is blocked while the other domain's synchronized
       reset is asserted, and the toggles have three stages against the
       reset's two.
     - test=reset_core
   * - R15
     - Nothing started an unload. Unloading after each iteration stalls a
       host that does not read, and waiting for ``vertex_out_tready`` hangs
       a legal sink that waits for valid first.
     - High
     - ``CONTROL`` takes an ``UNLOAD`` command, crossed like ``START``.
       ``vertex_out_tvalid`` does not wait for ``vertex_out_tready``, and no
       unload happens without the command (Canvasback-GAS interface, Vertex
       load and unload).
     - test=load_unload, test=ring

The testbench runs are in CI at every landing, and the Murphi models run
with ``make model``. The layout runs come from ``make signoff``, which
builds each level to GDS and runs the four-state Icarus simulation and the
scan shift simulation beside the sign-off command. Its first run from a
clean checkout passed the scan targets by, so there the scan shift was run
by hand on its build (run record "make signoff from a clean checkout").
