Clean make signoff of 8a80f49
=============================

A fresh clone of ``8a80f49`` ran ``make signoff NUM_CORES=12 SIGNOFF_TILE_JOBS=5`` from an empty build folder,
with the locked limits beside it, from 02:41 UTC on 2026-12-23. It is the first run of the tile's M5 straps every
2.7 um with the slew repair after its route stage (``a51835a``), the cluster pack fix (``a8a5f30``) and the ECO's
larger margins (``f832d0e``) together. ``signoff/pending`` is empty at this commit, so any check that fails reads
as a failure.

A run of ``5c7189d`` started at 02:26 was stopped after 15 minutes, in the tile's detailed route: its pending list
still held the rows of the misses of ``da37206``, and the command fails a check whose pending row no longer fails,
so that commit could not read SIGNOFF PASS even with every check passing.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - figure
   * - tile, synthesis to ``6_final``
     - 02:41 to 03:29
     - detailed route 9,112, 1,036, 707, 12, 4, 4, 0 violations by pass; ``6_final.odb`` byte for byte the trial of
       ``a51835a`` (:doc:`tile_grid_pitch`, section Clock root)
   * - tile views, three corners, each in a session of its own, and the tile's sign-off (5 jobs)
     - 03:29 to 04:00
     - SIGNOFF PASS (below)
   * - cluster synthesis to the tree
     - 03:33 to 03:50
     - tree stage setup -23.4 ps, hold -68.7 ps on placement parasitics (the trial at 4 threads read -29.0 and
       -75.2 ps)
   * - cluster global route and repair
     - 03:50 to 04:08
     - no overflow, 604,055 um; 693 buffers for slew and capacitance; setup repair ended at -61.5 ps on
       ``scan_out[13]``; 991 hold buffers
   * - cluster detailed route
     - 04:08 to 06:08 (1 h 59 min)
     - 29,456, 4,526, 3,519, 163, 23, 15, 15, 0 violations by pass
   * - cluster final stage, ECO edit
     - 06:08 to 06:19
     - see below
   * - ECO whole route, extraction and timing
     - 06:19 to 08:27
     - one try, 1 h 53 min of detailed route: 29,639, 4,691, 3,655, 138, 4, 2, 2, 0 violations by pass; the ECO's
       own timing of the extraction: setup -15.3 ps at SS, hold -14.2 ps at SS and -17.5 ps at FF
   * - cluster sign-off (10 jobs) beside the project's checks
     - 08:27 to 08:53
     - SIGNOFF FAIL, 27 checks passed (below)

Nothing else ran on the machine beside it but the two trials of :doc:`scan_out_ports` (3 threads) and two CI runs.

ECO edit stage
--------------

::

   Clock rebalance: 160 groups from -40.4 to +49.8 ps around the median 600.5 ps
   Clock rebalance: 25 delay buffers added, 26 removed
   Port registers: 12611 on clk at a mean late arrival of 599.2 ps, 0 padded, 0 later than 30.2 ps
   Port registers: 162 on ring_clk at a mean late arrival of 141.9 ps, 0 padded, 0 later than 233.0 ps
   eco designed: slow setup_wns -61.3 ps setup_tns -63.6 ps hold_wns -7.8 ps hold_tns -7.8 ps
   eco designed: 8 slew and capacitance violations
   [INFO RSZ-0032] Inserted 55 hold buffers.
   eco repaired: slow setup_wns -1.2 ps setup_tns -1.2 ps hold_wns 24.3 ps hold_tns 0.0 ps
   eco repaired: fast setup_wns 101.5 ps setup_tns 0.0 ps hold_wns 10.0 ps hold_tns 0.0 ps
   eco repaired: 8 slew and capacitance violations
   eco: 46465 nets, 610 unrouted for the ECO

The setup repair took ``scan_out[13]`` from -61.3 ps to -1.2 ps and could go no further (:doc:`scan_out_ports`).
The 8 violations left are ``scan_in[1]`` of the eight tiles, 62.1 to 63.7 ps against 60 ps, which the design
repair does not buffer because a tile drives them (same record, section Scan links back into a tile). The whole
route then took out 31 buffers left without a load and unrouted 45,107 signal nets.

Sign-off
--------

``dfc_tile``: SIGNOFF PASS, 28 checks passed: setup +16.8 ps, hold +8.5 ps, 7.76 mW at the workload, drop 0.184%
(VDD) and 0.184% (VSS) against 0.6%, mutants 93.3% with survivors 12, 22 and 94 as before, the committed
abstracts equal to the rebuilt ones.

``dfc_cluster`` at ``7_eco``: SIGNOFF FAIL, 27 checks passed (lock, placement, size, structure, grid, design,
crossings, equiv, macros, bench, parasitics, corners, rtl, coverage, lvs, routing, power, clocks, constrained,
exceptions, sdc, gatesim, ir, drc, mutants, levels, goals). Its record line:

::

   synth_cells=29267 die_area_um2=98337 core_area_um2=96919 cell_area_um2=8904 wire_length_um=5.0983e+05
   power_mw=80.822 period_ns=0.943 setup_slack_ns=-0.009532 hold_slack_ns=-0.004648 timed_endpoints=63594
   exceptions=21 excepted_endpoints=396

Every clock item passes: port-register skew 31.1 ps at SS on ``clk`` (limit 47.15 ps) and 51.1 ps on ``ring_clk``
(limit 250 ps), clock slew 34.0 ps at TT. The drop at the workload reads 1.062% against 1.8%. Failed:

- slack, setup: -9.5 ps at SS in the functional mode on 1 of 874 output endpoints,
  ``gen_deskew[2].u_deskew.read_data[57]`` to ``scan_out[13]``: the scan output that ran down the die and back
  (:doc:`scan_out_ports`). The shift mode passes setup (+474.8 ps).
- slack, hold: -3.2 ps (SS), -4.6 ps (TT), -3.6 ps (FF) in both modes on 1 or 2 of 30,861 endpoints,
  ``stall_south_in[0]`` to ``u_stall_south.enabled_stall[0]``. The port has no input buffer (next item), so its
  wire to the register is short and the register's clock, 48.6 ps after the port reference at FF in the ECO's
  timing, comes late against it.
- electrical, port buffers: ``stall_north_in[3]`` and ``stall_south_in[0]`` meet logic with no buffer between.
  Both had a buffer in the run of ``da37206`` (``wire6574`` and a hold buffer behind the port's own). Here neither
  has one from the global placement stage on, in which the flow buffers every port and the pack of ``a8a5f30``
  then takes out the timing-driven placement's ``wire*`` buffers: its ``remove_buffers`` on 2,230 names reported
  9,121 buffers removed.
- electrical, slew: 12 pins over at SS and 1 at TT, in both modes. ``_31524_/B`` 353.3 ps, the NAND2 that
  ``stall_north_in[3]`` drives without its buffer; ``_30310_/D`` and ``_30273_/A`` 340.8 ps, on
  ``tile_error[5]``, which ``u_tile_r1_c1`` drives from the south row to the control block at the north edge with
  no buffer (the same removal took the ``wire*`` buffers off it, and no later design repair buffers a net that
  a tile drives); the eight tiles' ``scan_in[1]`` at 62.0 to 63.6 ps against 60 ps; ``wire9824/A`` 321.1 ps.

Flat timing agrees with the sign-off to the tenth of a picosecond: slow setup -9.5 ps (``scan_out[13]``), hold
-3.2 ps (``stall_south_in[0]``); fast setup +98.1 ps, hold -3.6 ps on the same path; into a tile setup +79.9 ps
slow, hold inside a tile +8.5 ps fast.

Project's checks
----------------

On the same databases: four-state run, scan shift of both levels (4 tile chains of 1,263; 17 cluster chains of
872 to 873 and 171), the scan false-path proof at both levels, both floorplan checks (SLVT 8.4% and 8.5%,
channels 8.910 and 9.774 um) and the abstract check pass. Flat timing fails with the sign-off's two paths.
The power ratio passes: full load 141.865 mW, idle 9.825 mW, 6.93% against 15% (typical corner, extracted).
The drop maps at 1.25 times peak pass at every level, the tile's share for the first time:

::

   ir_map: dfc_cluster VDD 1.619% is within its 2.25% at 1.25 times peak
   ir_map: dfc_cluster VSS 1.698% is within its 2.25% at 1.25 times peak
   ir_map: dfc_tile VDD 0.413% is within its 0.75% at 1.25 times peak
   ir_map: dfc_tile VSS 0.429% is within its 0.75% at 1.25 times peak
   ir_map: VDD stack 2.032% against 3.0%
   ir_map: VSS stack 2.127% against 3.0%

Maps: ``runs/ir_dfc_cluster_7_eco_VDD.png`` and ``_VSS.png``, ``runs/ir_dfc_tile_6_final_VDD.png`` and ``_VSS.png``
(this run). ``make signoff`` ended with status 2 at 08:53 UTC, as its failing checks require: 6 h 12 min in all.

What it decided
---------------

- The tile's new grid holds at the cluster: the tile signs off with the run and its drop share at 1.25 times peak falls from 0.767% to 0.413% (VDD) and 0.751% to 0.429%
  (VSS) within 0.75%; the stack reads 2.032% and 2.127% against 3%.
- Every miss of the cluster has a cause in the flow's handling of nets at the boundary of the top, not in the
  clock tree or the ECO: a scan output's port buffer left at the old end of its chain (fixed in ``97273be``), the
  tiles' own scan links with a heavy output pin (fixed in ``ae97b8f``), and two port buffers and a tile-driven net's
  buffers taken out with the timing-driven placement's buffers by the pack fix (open; the pack must keep a
  port's buffer and buffer what a tile drives over a distance).
- The whole re-route again cost setup on the worst path (-1.2 ps at the edit stage to -9.5 ps signed off), and
  moved the hold on the unbuffered port by more than the hold repair's 10 ps margin.

After the run
-------------

``make views NUM_CORES=12`` in the run's clone, 08:53 to 08:57, reused every stage (the same thread count) and
wrote the hand-off views of both levels: for ``dfc_tile`` and ``dfc_cluster`` each, ``LEVEL.gds``, ``.lef``,
``.spef``, ``.v``, ``_pg.v``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``_func.sdc`` and ``_shift.sdc``. The
cluster's timing views give ``clk`` an insertion of 373.3 ps (rise) and 393.0 ps (fall) with the tiles' own trees at
the fast corner. ``runs/dfc_cluster_7_eco.png`` shows this run's routed cluster, units by colour. Nothing of the
cluster's views is committed.
