Clean make signoff of fc4bd35, stopped in the ECO's route
=========================================================

A fresh clone of ``fc4bd35`` ran ``make signoff NUM_CORES=12`` from an empty build folder, with the locked
limits beside it, from 11:36 UTC. It is the first clean run of the present design, and it did not finish. It
was stopped at 17:44, four minutes into the detailed route of the ECO, because that route and the cluster's
sign-off could not end within the session. No cluster figure below is signed off.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tile, synthesis to ``6_final``
     - from 11:36 to about 12:50, then the tile's views at three corners, each in a session of its own
   * - cluster, synthesis to the tree
     - 13:01 to 13:20; tree-stage timing on placement parasitics as in the working run of ``8e9c781``
   * - cluster, global route and repair
     - 13:20 to 13:47, no overflow
   * - cluster, detailed route
     - 13:55 to 17:18, with the tile's sign-off sharing the machine; 28,897, 4,680, 3,714, 178, 47, 21 ...
       violations by pass, the same sequence as the route stage of ``9c474eb`` in
       :doc:`signoff_working_8e9c781`
   * - cluster, final stage and ECO edit
     - 17:18 to 17:30

The router's sequence matches the earlier clean build of ``9c474eb`` pass by pass, as expected: the two
commits differ in nothing that a cluster stage before the ECO reads, and the runs use the same thread count.

ECO edit stage
--------------

The run's ECO edit stage, the first of the fixed ECO (constraints read again after the clock balance) on a
fresh build, repeated the trial on the copy of ``8e9c781``'s routed cluster exactly:

::

   Clock rebalance: 161 groups from -42.4 to +48.4 ps around the median 601.2 ps
   Clock rebalance: 28 delay buffers added, 32 removed
   [INFO RSZ-0032] Inserted 438 hold buffers.
   eco repaired: slow setup_wns 13.1 ps setup_tns 0.0 ps hold_wns 26.0 ps hold_tns 0.0 ps
   eco repaired: fast setup_wns 176.0 ps setup_tns 0.0 ps hold_wns 10.0 ps hold_tns 0.0 ps

Its whole route started at 17:30 and was stopped at 17:44.

A copy of the run's ``6_final`` then went through the edit stage with the new port-register step, at 2
threads. The balance left one port register on ``clk`` over the threshold, the head flop of chain 13, which
took four delay buffers. Its scan input's hold at SS then fell to -76.3 ps, which the hold repair mended:

.. list-table::
   :header-rows: 1

   * - edit stage
     - without the port-register step
     - with it
   * - head flop of chain 13 against the port registers' mean (SS, extracted)
     - -99.5 ps (not padded)
     - padded with 4 delay buffers, within 30.2 ps
   * - hold buffers
     - 438
     - 441
   * - setup at SS, hold at SS and FF after repair
     - +13.1, +26.0, +10.0 ps
     - +13.1, +26.7, +10.0 ps

Neither edit stage has been routed and signed off.

Sign-off
--------

``dfc_tile``: SIGNOFF PASS, 28 checks passed (lock, rebuilt, placement, size, structure, design, lvs, routing,
grid, equiv, crossings, electrical, parasitics, slack, corners, rtl, power, exceptions, constrained, clocks,
sdc, ir, coverage, bench, gatesim, drc on 36 of 100 windows, mutants, goals). Figures from its record line:

::

   synth_cells=26176 die_area_um2=8576.6 cell_area_um2=4620.9 wire_length_um=1.3435e+05 power_mw=7.7261
   period_ns=0.943 setup_slack_ns=0.013376 hold_slack_ns=0.008634 timed_endpoints=20990

These equal the tile figures of :doc:`signoff_working_8e9c781`, which took the tile's stages from the clean
run of ``5b2dbad``, so the tile now has a figure from a clean build of the present commit.

``dfc_cluster``: not run. The ECO's route, the cluster's sign-off and the project's checks were not reached.

What it decided
---------------

- The tile's build from an empty folder repeats its signed-off figures exactly at 12 threads.
- A clean ``make signoff`` takes longer than one working session on this machine: about 1 h 15 min for the
  tile and its views, 55 min from the cluster's synthesis to detailed routing, over 3 h of detailed routing
  while the tile's sign-off runs beside it, then about 2 h for the ECO and its whole route and 40 min of
  sign-off and checks. It must start at the beginning of a session, with nothing else changed under it.
