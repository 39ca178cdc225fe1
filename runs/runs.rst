Runs
====

Timing is at the slow corner (setup) and the fast corner (hold), with ideal
clocks before the clock tree. Area is the cell area of the database, taps
included, and the die.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF unless marked (ps)
     - Overflow
     - DRC count
     - Area
   * - :doc:`tile_synth_booth`
     - gas_tile synthesis
     - -13.1 (-171.2 before)
     - -73.5
     - -15.2
     - not routed
     - not routed
     - 4,775 µm² of cells
   * - :doc:`tile_place_first`
     - gas_tile placement
     - -8.8
     - -218
     - -5.2
     - not routed
     - not routed
     - 4,951 µm², 131.76 x 65.88 µm
   * - :doc:`tile_place_reset_path`
     - gas_tile placement
     - -5.4
     - -66.8
     - -5.2
     - not routed
     - not routed
     - 4,119 µm², 123.12 x 61.56 µm
   * - :doc:`tile_cts_first`
     - gas_tile placement
     - +1.5
     - 0
     - -5.2
     - not routed
     - not routed
     - 4,122 µm², 123.12 x 61.56 µm
   * - :doc:`tile_cts_first`
     - gas_tile clock tree
     - -144.3
     - -29,290
     - +10.1
     - not routed
     - not routed
     - 4,590 µm², 123.12 x 61.56 µm
   * - :doc:`tile_place_registered_reset`
     - gas_tile placement
     - +25.7
     - 0
     - -5.2
     - not routed
     - not routed
     - 28,070 cells, 123.12 x 61.56 µm
   * - :doc:`tile_return_depth`
     - gas_tile synthesis, depths 4 to 16
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 23,113 to 39,080 cells
   * - :doc:`tile_scan_chains`
     - gas_tile scan
     - +78.3
     - 0
     - -0.3
     - not routed
     - not routed
     - 28,136 cells, 123.12 x 61.56 µm
   * - :doc:`tile_cts_balanced`
     - gas_tile clock tree
     - -19.7
     - -116.2
     - +2.3
     - not routed
     - not routed
     - 31,163 cells, 123.12 x 61.56 µm
   * - :doc:`tile_route_first`
     - gas_tile global route; detailed route unfinished
     - -12.3
     - -20.3
     - -5.5
     - 0
     - 3,407 after two passes
     - 31,235 cells, 123.12 x 61.56 µm
   * - :doc:`top_place_first`
     - gas_top global placement, detailed placement failed
     - -125.6 to -6,012 before repair
     - not measured
     - not measured
     - not routed
     - not routed
     - 30,594 cells of its own, 537.84 x 268.92 µm
   * - :doc:`top_floorplan`
     - gas_top placement, estimated tile outline
     - -11.8
     - -164.6
     - -11.3
     - 140,318 after 3 of 50 congestion iterations
     - not routed
     - 42,977 cells, 537.84 x 268.92 µm
   * - :doc:`top_place`
     - gas_top placement, tile's abstract
     - -13.8
     - -51.1
     - -7.2
     - 124,191 after 3 of 50 congestion iterations
     - not routed
     - 43,564 cells, 583.20 x 291.60 µm
   * - :doc:`tile_route_util50`
     - gas_tile detailed route at 50% starting utilization, stopped
     - -2.1
     - -5.0
     - -2.1
     - 0
     - 2,771 after two passes
     - 31,408 cells, 131.76 x 65.88 µm
   * - :doc:`tile_route`
     - gas_tile GDS and views
     - -1.4 (sign-off: -4.2)
     - -1.4
     - -3.9 (sign-off: -1.6 at FF)
     - 0
     - 0
     - 31,314 cells, 123.12 x 61.56 µm
   * - :doc:`tile_signoff`
     - gas_tile Vt ECO and sign-off, SIGNOFF PASS
     - +5.4 (sign-off: +2.7)
     - 0
     - -1.4 (sign-off: +0.9 at FF)
     - 0
     - 0
     - 31,314 cells, 123.12 x 61.56 µm
   * - :doc:`tile_clean_rebuild`
     - gas_tile from a clean checkout, make signoff-tile, SIGNOFF PASS
     - +6.3 (sign-off: +7.1)
     - 0
     - +0.2 (sign-off: +0.9 at FF)
     - 0
     - 0
     - 31,314 cells, 123.12 x 61.56 µm
   * - :doc:`top_place_links`
     - gas_top placement from make, link buffers
     - -49.9
     - -544.9
     - -8.1
     - not routed
     - not routed
     - 49,552 cells, 583.20 x 291.60 µm
   * - :doc:`top_cts_first`
     - gas_top scan and clock tree
     - -132.5
     - -17,647.5
     - -120.5
     - not routed
     - not routed
     - 57,822 cells, 583.20 x 291.60 µm
   * - :doc:`top_cts_balanced`
     - gas_top clock tree, trial on the first scan database
     - -62.9
     - -2,120.1
     - -46.4
     - not routed
     - not routed
     - 56,226 cells, 583.20 x 291.60 µm
   * - :doc:`top_route_first`
     - gas_top global route, stopped
     - not timed
     - not timed
     - not timed
     - 67,701 before congestion iterations
     - not routed
     - 57,822 cells, 583.20 x 291.60 µm
   * - :doc:`top_route_layers`
     - gas_top trial global route of the placement
     - -267.7 (global routes, ideal clocks)
     - -26,972.3
     - -7.5
     - 145 (5,355 before iterations)
     - not routed
     - 48,153 cells, 583.20 x 291.60 µm
   * - :doc:`top_first_pass`
     - gas_top global route of the final RTL; repair stopped (GRT-0232)
     - -513.7 (-5.8 placed, -63.0 after the tree)
     - -135,768.1
     - -60.4 (+4.7 after the tree)
     - 978 after 20 iterations (15,681 before)
     - not routed
     - 54,244 cells, 583.20 x 291.60 µm
   * - :doc:`top_detailed_route`
     - gas_top routed in detail (stopped after iteration 8), GDS and sign-off run
     - -474.4 (flow's extraction)
     - -157,781.7
     - -78.7
     - 978 after 20 iterations
     - 894 (router)
     - 54,244 cells, 583.20 x 291.60 µm
   * - :doc:`make_signoff_clean`
     - both levels by make signoff from a clean checkout; tile SIGNOFF PASS, top SIGNOFF FAIL
     - -585.3 (flow's extraction; sign-off -585.3 with the later func constraints)
     - -166,212.5
     - -134.3
     - 617 after 20 iterations
     - 731 (router)
     - 54,820 cells, 583.20 x 291.60 µm
   * - :doc:`throughput_graphs`
     - gas_top RTL simulation, workload test on 11 graphs at return depths 6 to 16; 2 graphs below 9 edges per cycle at depth 8
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - :doc:`feeder_unit_test`
     - feeder unit test in Icarus, seeds 1 to 5, 10,010 beats: passes; 20 of 20 broken copies of the feeder fail
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - :doc:`tile_unit_test`
     - tile unit test in Icarus, seeds 1 to 5, 34,383 reads and 1,784 rows: passes; the lane_issue.v:53 survivor fails on every seed, and the row_queue.v:142 and lane_dealer.v:46 survivors are proved equivalent on row_queue.v by make equivalence (4 s)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not synthesized
   * - :doc:`handoff_views`
     - hand-off views of the clean run's databases by make views, read back in sta; no layout rebuilt
     - +7.1 (tile func at SS, read back from the views, as sign-off)
     - 0.0 (tile)
     - +13.6 (tile func at SS; FF not read back)
     - as in make_signoff_clean
     - as in make_signoff_clean
     - as in make_signoff_clean
   * - :doc:`flat_timing_annotation`
     - gas_top flat timing of the clean run's layout with the tiles' parasitics stitched in
     - -621.2 (func at SS, -510.2 before the fix)
     - -228,413.3
     - -135.8 at FF (-142.4 at SS)
     - not measured
     - not measured
     - the clean run's layout
   * - :doc:`tile_vt_recovery`
     - gas_tile Vt recovery (5_vt) and finish; sign-off timing and power groups pass
     - +5.0 (sign-off: +5.0; +7.1 before)
     - 0
     - +0.2 (sign-off: +0.9 at FF)
     - 0 (routing unchanged)
     - not run (routing unchanged)
     - 31,314 cells, 0.8% SLVT and 76.9% RVT, 123.12 x 61.56 µm
   * - :doc:`top_scan_order`
     - gas_top scan stage, chains after the tiles; equiv and rtl on it
     - -366.7 (scan link, bounded from the clock tree on)
     - -25,077.5
     - +0.5
     - not routed
     - not routed
     - 48,963 cells, 583.20 x 291.60 µm
   * - :doc:`top_north_pins`
     - gas_top global route with the north pins spread and repair on the global routes (repair stopped)
     - -283.0 (global routes; -143.5 after the tree)
     - -81,374.4
     - -150.6
     - 0 after 21 iterations
     - not routed
     - 58,110 cells after the tree, 583.20 x 291.60 µm
   * - :doc:`tile_return_depth_9`
     - gas_tile at return depth 9 and the frozen outline, routed to GDS, Vt recovery, whole sign-off run: SIGNOFF FAIL (clocks, record)
     - +0.9 (sign-off)
     - 0.0
     - +2.2 (sign-off, FF)
     - not reported
     - 0 (router)
     - 32,343 cells, 5,041.8 µm², 123.12 x 61.56 µm
   * - :doc:`top_second_pass`
     - gas_top global route with the chains after the tiles, control pins at the middle and repair on the global routes
     - -393.3 (repaired global routes; -263.8 before repair)
     - -20,710.5
     - -67.6
     - 0 after 21 iterations
     - not routed
     - 60,591 cells, 583.20 x 291.60 µm
   * - :doc:`tile_hold_leftovers`
     - gas_tile with the hold leftovers lifted to 10 ps on the global routes, routed to GDS, Vt recovery, whole sign-off run (run B): SIGNOFF FAIL (electrical, record)
     - +5.0 (sign-off)
     - 0.0
     - +7.8 (sign-off, FF)
     - 0 after repair
     - 0 (router)
     - 32,355 cells, 4,932.9 µm², 123.12 x 61.56 µm
   * - :doc:`top_third_pass`
     - gas_top with the feeder window, the load word's copies and LVT ICGx3 clock gates, to the clock tree (run 3b); its global route did not clear its overflow
     - -45.7 (after the tree)
     - -2,862.0
     - +0.9
     - not cleared after 50 iterations
     - not routed
     - 62,841 cells after the tree, 583.20 x 291.60 µm
   * - :doc:`tile_scan_enable`
     - gas_tile with its scan enable tree built at 24 loads and 40 um a net, routed to GDS, Vt recovery, whole sign-off run with --record (run E): SIGNOFF PASS
     - +5.1 (sign-off)
     - 0.0
     - +7.9 (sign-off, FF)
     - 0 after repair
     - 0 (router)
     - 32,519 cells, 4,920.1 µm², 123.12 x 61.56 µm
   * - :doc:`top_fourth_pass`
     - gas_top, the third pass's design with the scan enable tree built apart and no M7 reserve for the global router (run 4a), repaired on its global routes; detailed routing not started, since the incremental route after the repair left setup far from met
     - -767.3 after the repair (-260.9 before it)
     - -79,318.3
     - -112.4 (-183.8 before)
     - 0 after 22 iterations
     - not routed
     - 63,385 cells after the tree, 583.20 x 291.60 µm
   * - :doc:`top_fourth_pass` (run 4b)
     - gas_top as run 4a with the wide clock leaves' registers dealt out again, repair_design's buffers kept and every net routed again after the repair, to its global routes
     - -335.7 (global routes before repair)
     - -67,566.9
     - -118.0
     - 0
     - not routed
     - 63,286 cells after the tree, 583.20 x 291.60 µm
   * - :doc:`top_fourth_pass` (run 4d)
     - gas_top as run 4b with the wide clock leaves cut into runs of at most 40 um and 24 leaves added, to its global routes
     - -321.7 (global routes before repair)
     - -63,979.4
     - -96.1
     - 0 after 26 iterations
     - not routed
     - 63,387 cells after the tree, 583.20 x 291.60 µm
   * - :doc:`top_fifth_pass` (run 4e)
     - gas_top, run 4d's tree through the whole global route stage: repaired on its routes, then every net routed again; detailed routing stopped after its first iteration
     - -466.6 after the stage (-19.2 in the repair's own table)
     - -54,511.5
     - -180.4
     - 0
     - 52,639 after the first iteration of the detailed route, stopped
     - 66,335 cells after the global route, 583.20 x 291.60 µm
   * - :doc:`top_fifth_pass` (probe)
     - run 4e's repaired netlist routed again with -critical_nets_percentage 10 -resistance_aware, 4 threads, no database saved
     - -85.0
     - -2,944.6
     - -9.5
     - 0
     - not routed
     - as run 4e
   * - :doc:`top_fifth_pass` (run 5a)
     - gas_top on the tile's signed-off views, clock leaves halved in two dimensions, to its global routes; repair_design stopped on DPL-0036
     - -323.2 (global routes before repair)
     - -122,167.6
     - -199.1
     - 0
     - not routed
     - synthesis 34,584 cells, 583.20 x 291.60 µm
   * - :doc:`top_fifth_pass` (run 5b)
     - gas_top as run 5a with every bank unit's cells fenced, critical nets routed first on the least resistive layers and no long-wire buffering on the global routes; first global route, before its repair
     - -96.1 (global routes before repair)
     - -9,158.0
     - -21.5
     - 0 after 16 iterations
     - not routed
     - 583.20 x 291.60 µm
   * - :doc:`top_sixth_pass` (run 5b)
     - run 5b's whole global route stage, every net routed again after the repair; then detailed routing, in iteration 2 at this record
     - -250.8 (global routes after the stage)
     - -21,452.7
     - -8.0
     - 0
     - 62,799 after iteration 0 of the detailed route, 35,482 after iteration 1
     - 64,912 cells after the global route, 583.20 x 291.60 µm
   * - :doc:`top_sixth_pass` (run 5c)
     - gas_top with parent buffers for the added clock leaves, whole global route stage, every net routed again after the repair
     - -163.0
     - -14,929.3
     - -0.2
     - 0
     - not routed
     - 64,889 cells, 583.20 x 291.60 µm
   * - :doc:`top_sixth_pass` (run 5d)
     - run 5c's tree, whole global route stage with only the changed nets routed after the repair; then detailed routing (:doc:`top_seventh_pass`), in iteration 2 at that record
     - -77.5
     - -2,909.3
     - -1.6
     - 0
     - 60,441 after iteration 0 of the detailed route, 35,057 after iteration 1
     - 64,889 cells, 583.20 x 291.60 µm
   * - :doc:`top_seventh_pass` (run 5f)
     - gas_top with the SRAM clocks hung 20 ps ahead and two setup rounds after the repair, whole global route stage
     - -28.5
     - -91.2
     - -5.3
     - 0
     - not routed
     - 66,038 cells, 583.20 x 291.60 µm
   * - :doc:`top_seventh_pass` (run 5h)
     - run 5f's flow with the clock gates put back after the tree builder, clock tree stage (stopped in its global route)
     - -87.9 (after the tree)
     - -3,851.6
     - -1.1
     - not routed
     - not routed
     - 65,082 cells, 583.20 x 291.60 µm
   * - :doc:`top_seventh_pass` (run 5i)
     - run 5f's flow with the clock gates held in place while the tree is built, clock tree stage (global route stage running at the record)
     - -63.3 (after the tree)
     - -5,348.7
     - +2.8
     - not routed
     - not routed
     - 65,356 cells, 583.20 x 291.60 µm
   * - :doc:`top_eighth_pass` (run 5i)
     - run 5i's whole global route stage, run again from its tree database; then detailed routing, stopped after iteration 1
     - -6.8
     - -11.9
     - -15.4
     - 0
     - 49,238 after iteration 0 of the detailed route, 21,946 after iteration 1
     - 66,190 cells, 583.20 x 291.60 µm
   * - :doc:`top_eighth_pass` (run 5j)
     - run 5i's flow placed at density 0.40, clock tree stage (stopped in its global route)
     - -58.6 (after the tree)
     - -5,511.1
     - -0.7
     - not routed
     - not routed
     - 64,746 cells, 583.20 x 291.60 µm
   * - :doc:`top_eighth_pass` (run 5k)
     - run 5j's flow with the hold cells trimmed after the hold repair, clock tree stage (stopped in its global route)
     - -58.8 (after the tree)
     - -5,526.9
     - -0.9
     - not routed
     - not routed
     - 64,810 cells, 583.20 x 291.60 µm
   * - :doc:`top_eighth_pass` (run 5l)
     - run 5k's flow with new cells joining their fences before each legalization, whole global route stage; then detailed routing, in iteration 2 at the record
     - +2.4
     - 0.0
     - +2.4
     - 0
     - 31,787 after iteration 0 of the detailed route (38 min), 8,505 after iteration 1 (53 min)
     - 65,522 cells, 583.20 x 291.60 µm
   * - :doc:`top_ninth_pass` (run 5m)
     - run 5l's flow rebuilt from synthesis on a new machine, whole global route stage; its detailed route stopped before iteration 0, since it could not end in the session
     - +3.3
     - 0.0
     - +2.1
     - 0
     - not routed in detail
     - 65,406 cells, 583.20 x 291.60 µm
   * - :doc:`timing_method` (run F)
     - gas_tile with hold judged at SS and FF in the flow and the ECO's margins kept by the Vt recovery, routed to GDS, Vt recovery, whole sign-off run: SIGNOFF PASS
     - +5.1 (sign-off)
     - 0.0
     - +16.7 (sign-off, SS), +7.9 (sign-off, FF)
     - 0 after repair
     - 0 (router)
     - 32,519 cells, 4,920.1 µm², 123.12 x 61.56 µm
   * - :doc:`timing_method` (run 5n)
     - gas_top with 22 ps of setup and 21 ps of hold uncertainty on the tiles' clock pins, hold judged at SS and FF, whole global route stage (+10.1 ps setup, +5.6 ps hold at SS, -1.1 ps at FF), the detailed route (setup -82.0, hold -33.8 at SS and -28.2 at FF on its extracted routes), the ECO, whose route laid every net again, the Vt recovery and the finish stage (figures in this row), whole sign-off run: SIGNOFF OPEN (slack, slew, clock slew, IR drop)
     - -95.7 (flow and sign-off)
     - -853.0
     - -6.1 (SS), -1.9 (FF), flow and sign-off
     - 0
     - 3 after the detailed route (router); 0 at sign-off's routing check after the ECO, whose router report (6,844) holds a stopped attempt's markers
     - 66,591 cells, 583.20 x 291.60 µm
