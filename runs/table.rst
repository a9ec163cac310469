Runs
====

Each row is one run of the flow that decided something. :doc:`tile_grid_pitch` records the strap pitch
chosen from the tile's power estimate. Slack is at the slow corner (SS, 0.63 V, 100 C) in the
functional mode with 5% OCV and 28 ps setup uncertainty, hold at the fast corner. Before the clock tree, clocks are
ideal and hold is not yet repaired. Overflow is the global placer's final figure. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Utilization
     - Commit
   * - :doc:`tile_place_first`
     - dfc_tile
     - placement
     - +16.0
     - 0
     - -0.3
     - 0.193
     - not routed
     - 3961
     - 48.1% placed, 56.7% planned
     - ab3841a
   * - :doc:`cluster_place_first`
     - dfc_cluster
     - placement
     - -340.5
     - -21199
     - +1.3
     - 0.193
     - not routed
     - 7244 (top cells)
     - 47.6% of the bands
     - 65dec09
   * - :doc:`tile_cts_first`
     - dfc_tile
     - clock tree, first
     - -157.6
     - -1304
     - +9.6
     - 
     - not routed
     - 3588 at synthesis
     - 56.7% planned
     - b62c4ce
   * - :doc:`tile_cts_first`
     - dfc_tile
     - clock tree, FIFO ungated
     - -6.7
     - -396
     - +6.0
     - 
     - not routed
     - 3999 at synthesis
     - 56.9% planned
     - 9e8bea4
   * - :doc:`tile_route_first`
     - dfc_tile
     - detailed routing, stopped in pass 2
     - 
     - 
     - 
     - 0 (global route)
     - 910 at stop
     - 
     - 
     - 9e8bea4
   * - :doc:`flat_timing_placed`
     - dfc_cluster flat, with eight dfc_tile netlists
     - placement, structural timing without parasitics
     - +31.6
     - 0
     - -0.5 (fast)
     - 
     - not routed
     - 
     - 
     - 0f73310
   * - :doc:`tile_route_first`
     - dfc_tile
     - detailed routing, second, complete
     - +0.06 (estimated, flow constraints)
     - 
     - 
     - 0 (global route)
     - 0 (router)
     - 
     - 
     - 5d66106
   * - :doc:`tile_route_first`
     - dfc_tile
     - final, extracted
     - -11.6
     - -33.8
     - -7.3
     - 0
     - 0 (router), deck not run
     - 3999 at synthesis
     - 51.5% after the tree
     - 6d1e521
   * - :doc:`cluster_place_packed`
     - dfc_cluster
     - placement, units packed, reset as a tree
     - -366.2
     - -28251
     - -47.0 (fast, before repair)
     - 0.099
     - not routed
     - 7526 (top cells)
     - 41.1% of the bands
     - 2f3ac71
   * - :doc:`tile_signoff_first`
     - dfc_tile
     - final, whole sign-off run
     - -3.6
     - -3.6
     - -4.3 (FF)
     - 0 (global route)
     - 0
     - 4689
     - 51.7%
     - 201a367
   * - :doc:`cluster_route_first`
     - dfc_cluster
     - clock tree, tiles balanced, enable and reset tapped early
     - -72.3
     - -15773
     - -103.4
     - 
     - not routed
     - 
     - 
     - 2f3ac71
   * - :doc:`cluster_route_first`
     - dfc_cluster
     - global route, stopped on overflow
     - 
     - 
     - 
     - 16 (global route)
     - not routed
     - 
     - 
     - 2f3ac71
   * - :doc:`tile_eco_first`
     - dfc_tile
     - timing ECO on the final database, stopped in setup repair (RSZ-0074)
     - -11.6 (unchanged)
     - -33.8
     - -4.3 (SPEF per corner)
     - 
     - 0 (router, final database unchanged)
     - 3999 at synthesis
     - 51.5% after the tree
     - d89fafa
   * - :doc:`tile_rebuild_frozen`
     - dfc_tile
     - clock tree, frozen RTL, FIFO flops gated
     - -10.7
     - -70.2
     - +11.8
     - 
     - not routed
     - 3579 at synthesis
     - 57% after the tree
     - c6f1ef8
   * - :doc:`tile_rebuild_frozen`
     - dfc_tile
     - final, extracted
     - +11.2
     - 0
     - +3.8
     - 0 (global route)
     - 0 (router)
     - 4655
     - 57%
     - c6f1ef8
   * - :doc:`cluster_cts_trial`
     - dfc_cluster
     - clock tree, trial on the rebuilt tile's tree views
     - -112.8
     - -54581
     - -216.2
     - 
     - not routed
     - 
     - 
     - c6f1ef8
   * - :doc:`tile_signoff_second`
     - dfc_tile
     - final, whole sign-off run, SIGNOFF PASS
     - +13.4
     - 0
     - +8.6 (FF)
     - 0 (global route)
     - 0
     - 4621
     - 57%
     - 085799d
   * - :doc:`cluster_route_second`
     - dfc_cluster
     - clock tree, enable and reset taps by bisection
     - -73.6
     - -8643
     - -147.5
     - 
     - not routed
     - 35111 cells at synthesis
     - 40.3% of the bands
     - 2264c9d
   * - :doc:`cluster_route_second`
     - dfc_cluster
     - global route (repair after it stopped, then skipped)
     - -54.7 (in repair)
     - -2635
     - -91.0
     - 0 (global route)
     - 
     - 
     - 
     - 2264c9d
   * - :doc:`cluster_route_second`
     - dfc_cluster
     - final, extracted (route stage without repair)
     - -109.6
     - -11106
     - -148.7
     - 0 (global route)
     - 0 (router)
     - 10173 (top cells)
     - 
     - e0d40d9
   * - :doc:`cluster_signoff_first`
     - dfc_cluster
     - final, whole sign-off run
     - -100.7
     - -29360
     - -148.7 (SS)
     - 0 (global route)
     - 0 (router)
     - 10173 (top cells)
     - 
     - e0d40d9
   * - :doc:`flat_timing_routed`
     - both levels, flat
     - final, extracted, flat timing
     - -174.9
     - 
     - -109.4
     - 
     - 
     - 
     - 
     - f8e69b2
   * - :doc:`cluster_eco_first`
     - dfc_cluster
     - ECO edits on the final database (placement estimates)
     - -51.6
     - -6659
     - -75.6
     - 
     - 
     - 
     - 
     - 6d38f63
   * - :doc:`cluster_eco_first`
     - dfc_cluster
     - clock tree with the scan order by clock leaf (trial)
     - -73.2
     - -25602
     - -94.3 (worst corner)
     - 0 (global route)
     - not routed
     - 
     - 
     - 6d38f63
   * - :doc:`ir_top_signoff`
     - dfc_cluster
     - global route with M5 and M6 straps at 5.4 um (trial)
     - -87.4 (tree)
     - -24427 (tree)
     - -344.8 (tree)
     - 0 (global route)
     - not routed
     - 
     - 
     - 6d38f63
   * - :doc:`signoff_clean_first`
     - dfc_tile
     - make signoff from a clean checkout, sign-off
     - +13.4
     - 0
     - +8.6
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 4621
     - 56.9% planned
     - 7906282
   * - :doc:`signoff_clean_first`
     - dfc_cluster
     - make signoff from a clean checkout, sign-off
     - -114.8
     - -47110
     - -93.3 (SS), -81.9 (FF)
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 9301 (top cells)
     - 
     - 7906282
   * - :doc:`cluster_reset_copies`
     - dfc_cluster
     - clock tree with the reset copies, the two-step register read, M5 and M6 at 5.4 um and the leaf balance (trial)
     - -67.9
     - -7725
     - -166.9 (SS)
     - 
     - not routed
     - 
     - 
     - the commit that adds this row
   * - :doc:`cluster_reset_copies`
     - dfc_cluster
     - global route of the committed flow with repair of slew and setup (trial)
     - -57.9
     - -4684
     - -166.9 (tree)
     - 0 (global route)
     - not routed
     - 
     - 
     - 3b490b8
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - clock tree laid out from the floorplan and balanced on its leaves and tiles, from the placed database of 3b490b8 (trial)
     - -56.9
     - -1728
     - -25.5 (FF), -2.9 (SS)
     - 
     - not routed
     - 
     - 
     - the commit that adds this row
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - global route of the same trial with repair of slew and setup
     - -53.7
     - -797 (endpoints)
     - -25.5 (tree)
     - 0 (global route)
     - not routed
     - 
     - 
     - the commit that adds this row
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - clock tree stage of the whole committed flow from synthesis (designed tree, enable copy, new tile views, abutting pins), trial s5
     - -32.0
     - -332
     - -35.0 (FF), -16.5 (SS)
     - 
     - not routed
     - 
     - 
     - c9cc6e4
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - global route of trial s5 with repair of slew and setup
     - -116.9
     - -277 (endpoints)
     - -35.0 (tree)
     - 0 (global route)
     - not routed
     - 
     - 
     - c9cc6e4
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - clock tree stage with head flops on the scan chains, trial s6
     - -30.0
     - -80
     - -78.6 (FF), -40.1 (SS)
     - 
     - not routed
     - 
     - 
     - a309fc8
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - global route of trial s6 with repair of slew and setup
     - -8.8
     - -198 (endpoints)
     - -78.6 (tree)
     - 0 (global route)
     - not routed
     - 
     - 
     - a309fc8
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - clock tree stage with clock gate copies, trial s7
     - -13.1
     - -29
     - -27.0 (FF), -34.4 (SS)
     - 
     - not routed
     - 
     - 
     - 56850ac
   * - :doc:`cluster_clock_tree`
     - dfc_cluster
     - global route of trial s7 with repair of slew and setup
     - -8.3
     - -113
     - -29.5 (FF), -59.5 (SS)
     - 0 (global route)
     - not routed
     - 
     - 
     - 56850ac
   * - :doc:`signoff_clean_second`
     - dfc_cluster
     - global route of the clean run, repair with hold
     - -8.3
     - -115
     - 0.0 (FF), +0.7 (SS)
     - 0 (global route)
     - not routed
     - 
     - 
     - 5b2dbad
   * - :doc:`signoff_clean_second`
     - dfc_tile
     - make signoff from a clean checkout, sign-off
     - +13.4
     - 0
     - +8.6
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 4621
     - 56.9% planned
     - 5b2dbad
   * - :doc:`signoff_clean_second`
     - dfc_cluster
     - make signoff from a clean checkout, sign-off (844 clock nets unannotated)
     - -61.1
     - -2266
     - -8.6 (FF), -4.4 (SS)
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 9262 (top cells)
     - 
     - 5b2dbad
   * - :doc:`cluster_route_margins`
     - dfc_cluster
     - routed database of the clean run read three ways: extracted, global-route and placement parasitics
     - -61.1, -8.3, -34.1
     - 
     - -16.5, 0.0, -6.5 (both corners in one session)
     - 
     - 345, 55 and 10 slew pins
     - 
     - 
     - 5b2dbad
   * - :doc:`signoff_working_d41f019`
     - dfc_cluster
     - clock tree of the working run
     - -147.9
     - 
     - -57.1
     - 
     - not routed
     - 
     - 
     - d41f019
   * - :doc:`signoff_working_d41f019`
     - dfc_cluster
     - global route of the working run, repair at 30% slew, 30 ps setup, 10 ps hold margin
     - -120.7
     - -169
     - -0.08
     - 0 (global route)
     - not routed
     - 
     - 
     - d41f019
   * - :doc:`signoff_working_d41f019`
     - dfc_tile
     - working make signoff (tile stages reused by content hash from 5b2dbad), sign-off: SIGNOFF PASS
     - +13.4
     - 0
     - +8.6
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 4621
     - 56.9% planned
     - d41f019
   * - :doc:`signoff_working_d41f019`
     - dfc_cluster
     - working make signoff, sign-off
     - -103.8
     - -146
     - -10.4 (FF), -1.0 (TT), SS passes
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 8864 (top cells)
     - 
     - d41f019
   * - :doc:`cluster_pack_gates`
     - dfc_cluster
     - clock tree, trials 2 to 4 of the packing of gates between a port and one box
     - -209.0, -200.2, -40.2
     - 
     - -41.2, -49.1, -47.4
     - 
     - not routed
     - 
     - 
     - d41f019 netlist
   * - :doc:`cluster_pack_gates`
     - dfc_cluster
     - global route of trial 4, repair at 30% slew, 30 ps setup, 10 ps hold margin
     - +23.2
     - 0
     - -6.2
     - 0 (global route)
     - not routed
     - 
     - 
     - d41f019 netlist, 1fafe47 flow
   * - :doc:`cluster_eco_second`
     - dfc_cluster
     - ECO edit stage on extraction, copy of the routed cluster of 5b2dbad
     - +10.2
     - 0
     - +10.0 (FF), +17.1 (SS)
     - 
     - not routed
     - 
     - 
     - 5990054 on 5b2dbad
   * - :doc:`cluster_eco_second`
     - dfc_cluster
     - ECO edit stage with clock balance on extraction, copy of the routed cluster of d41f019
     - -151.5 (stall path only), -2.6 next
     - 
     - +10.0 (FF), +22.1 (SS)
     - 
     - not routed
     - 
     - 
     - 9072042 on d41f019

   * - :doc:`cluster_scan_input_budget`
     - dfc_cluster
     - clean make signoff stopped at global route; tree-stage database read again with the new scan input budget
     - -97.7 at the tree stage, -116.5 at global route (30 ps margin); +127.9 on the scan input paths with the
       quarter-period budget
     - -1487 (tree stage)
     - -75.1 (tree stage), -28.4 at global route
     - 
     - not routed
     - 
     - 
     - 8dfbfe5, 9c474eb constraints
   * - :doc:`signoff_working_8e9c781`
     - dfc_cluster
     - working make signoff with the ECO (7_eco), sign-off
     - -103.1
     - -510900
     - -2.0 (FF)
     - 0 (global route)
     - 0 router violations, sign-off DRC passes
     - 9188 (top cells)
     - 
     - 8e9c781
   * - :doc:`signoff_working_8e9c781`
     - dfc_cluster
     - ECO edit stage with the constraints read again after the balance, copy of that run's routed cluster
     - +13.1
     - 0
     - +10.0 (FF)
     - 
     - not routed
     - 
     - 
     - d33a477 on 8e9c781
   * - :doc:`signoff_clean_fc4bd35`
     - dfc_tile, dfc_cluster
     - clean make signoff from an empty build, stopped in the ECO's detailed route, which could not end within the session
     - tile +13.4
     - 0
     - tile +8.6 (FF)
     - 0 (global route)
     - cluster not finished
     - 
     - 
     - fc4bd35
   * - :doc:`tile_grid_pitch` (section Clock root)
     - dfc_tile
     - final, whole sign-off run in a work folder of its own, SIGNOFF PASS; M5 pitch 2.7 um, slew repair after the route stage's timing repair
     - +16.8
     - 0
     - +8.5 (SS)
     - 0 (global route)
     - 0
     - 4606
     - 57%
     - a51835a
   * - :doc:`signoff_clean_da37206`
     - dfc_tile, dfc_cluster
     - clean make signoff from an empty build; tile SIGNOFF PASS, cluster SIGNOFF FAIL (26 passed: setup, 2 slew pins)
     - cluster -4.7, tile +13.4
     - cluster -4.7
     - cluster +3.3 (FF), tile +8.6 (FF)
     - 0 (global route)
     - 0
     - 8912 (top)
     - 
     - da37206
   * - :doc:`signoff_clean_8a80f49`
     - dfc_tile, dfc_cluster
     - clean make signoff from an empty build; tile SIGNOFF PASS, cluster SIGNOFF FAIL (27 passed: setup on scan_out[13], hold and slew behind two unbuffered ports, tile scan links)
     - cluster -9.5, tile +16.8
     - cluster -9.5
     - cluster -4.6 (TT), tile +8.5 (FF)
     - 0 (global route)
     - 0
     - 8904 (top)
     -
     - 8a80f49
   * - :doc:`scan_out_ports`
     - dfc_cluster
     - global route on a copy of the placed cluster of 8a80f49, 3 threads, scan port buffers moved beside their ports
     - +25.6 (flow repair), +3.8 (sta)
     - 0
     - -1.1 (sta, SS)
     - 0 (global route)
     - not routed
     -
     -
     - after 8a80f49
   * - :doc:`scan_out_ports` (section Scan links back into a tile)
     - dfc_cluster
     - global route on the same copy, 3 threads, with the port buffers beside their ports and a buffer on each tile-to-tile scan input
     - +25.5 (flow repair), +8.4 (sta)
     - 0
     - +15.2 (sta, SS)
     - 0 (global route)
     - not routed
     -
     -
     - after 8a80f49
   * - :doc:`cluster_pack_ports` (first trial)
     - dfc_cluster
     - global route; placement and tree at 12 threads from the run of 8a80f49's 3_2_place_iop, global route at 3 threads; port buffers restored, tile outputs buffered
     - +1.6 (flow repair), -2.0 (sta)
     - not read
     - +18.4 (sta, SS)
     - 0 (global route)
     - not routed
     -
     -
     - 1df0d9c
   * - :doc:`cluster_pack_ports` (second trial)
     - dfc_cluster
     - global route; every cluster stage from placement at 12 threads on a copy of the run of 8a80f49's build; edge read registers in their stall groups
     - -1.2 (flow repair), +3.4 (sta)
     - 0 (sta)
     - +17.4 (sta, SS)
     - 0 (global route)
     - routing
     -
     -
     - e66d4fb
   * - :doc:`cluster_pack_ports` (second trial, after its ECO)
     - dfc_cluster
     - sign-off at 7_eco: SIGNOFF FAIL, 27 checks passed
     - -4.2 (config_address[1] into u_tile_r0_c3)
     - -4.2
     - +4.4
     - 0 (global route)
     - 0 (drc passed)
     -
     -
     - e66d4fb
   * - :doc:`signoff_continued_aa504e0` (clean run of b6abc08 to its final stage)
     - dfc_tile, dfc_cluster
     - tile SIGNOFF PASS; cluster routed (6_final byte for byte the second pack trial's), stopped as its ECO began
     - tile +16.8
     - 0
     - tile +8.5
     - 0 (global route)
     - 0 (detailed route)
     -
     -
     - b6abc08
   * - :doc:`signoff_continued_aa504e0` (ECO continued on that build)
     - dfc_cluster
     - ECO edit at a 10 ps hold margin; its route, keeping the untouched nets' wires, stopped with DRT-1231 in pass 2 of its first try
     - +21.4 (edit stage)
     - 0 (edit stage)
     - +8.1 (edit stage, FF)
     - 0 (global route)
     - not routed
     -
     -
     - aa504e0
   * - :doc:`lanes_constant_650539c` (build of 2dc7a7c, continued at dab87ed)
     - dfc_cluster
     - ECO route within the route stage's guides; SIGNOFF PASS at 650539c on these databases
     - +0.4
     - 0
     - +3.4
     - 0 (global route)
     - 0
     -
     -
     - dab87ed
