Clean make signoff of da37206
=============================

A fresh clone of ``da37206`` ran ``make signoff NUM_CORES=12 SIGNOFF_TILE_JOBS=5`` from an empty build folder,
with the locked limits beside it, from 19:06 UTC on 2026-12-22. It is the clean run of the design with the fixed
ECO (constraints read again after the clock balance, ``d33a477``), the port-register step of the ECO
(``f137c80``) and the flat form of the scan-input false path (``49bcc0a``). This session's machine was faster
than the last one: the tile with its views took 51 minutes, where the run of ``fc4bd35`` took about 75.

While the cluster was routed, two tile builds of the next change (:doc:`tile_grid_pitch`, section Clock root)
ran beside it at 12 threads, which slowed both detailed routes.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
     - figure
   * - tile, synthesis to ``6_final``
     - 19:06 to 19:47
     - detailed route 8,027, 859, 542, 31, 5, 5, 0 violations by pass; final stage stamp ``8559e567``, the same
       as every tile build since ``7906282``
   * - tile views, three corners, each in a session of its own
     - 19:47 to 19:57
     -
   * - tile sign-off (5 jobs, beside the cluster's build)
     - 19:57 to 20:10
     - SIGNOFF PASS, 28 checks (below)
   * - cluster synthesis to the tree
     - 19:52 to 20:03
     - tree stage setup -8.6 ps, hold -58.1 ps on placement parasitics, as before
   * - cluster global route and repair
     - 20:03 to 20:19
     - no overflow, 605,348 um; 631 buffers for slew and capacitance, 188 hold buffers
   * - cluster detailed route
     - 20:19 to 22:29 (7,907 s)
     - 28,897, 4,680, 3,714, 178, 47, 21, 3, 3, 0 violations by pass, the same sequence as the clean runs of
       ``9c474eb`` and ``fc4bd35``
   * - cluster final stage
     - 22:29 to 22:33
     -
   * - ECO edit
     - 22:33 to 22:42
     - see below
   * - ECO whole route, extraction and timing
     - 22:42 to about 00:38
     - one try; 29,021, 4,775, 3,420, 214, 27, ..., 2, 0 violations by pass; routed setup -4.7 ps at SS, hold
       +18.1 ps at SS and +1.7 ps at FF (the ECO's own timing of the extraction)
   * - cluster sign-off (10 jobs) beside the project's checks
     - about 00:40 to 01:05
     - SIGNOFF FAIL, 26 checks passed (below)

ECO edit stage
--------------

The edit stage repeated the trial on the copy of ``fc4bd35``'s routed cluster exactly:

::

   Clock rebalance: 28 delay buffers added, 32 removed
   Port registers: u_config_bus.north_read[26]$_DFFE_PP_/CLK -99.5 ps before the mean, 4 delay buffers
   Port registers: 12608 on clk at a mean late arrival of 600.9 ps, 1 padded, 0 later than 30.2 ps
   Port registers: 162 on ring_clk at a mean late arrival of 143.7 ps, 0 padded, 0 later than 233.0 ps
   [INFO RSZ-0032] Inserted 441 hold buffers.
   eco repaired: slow setup_wns 13.1 ps setup_tns 0.0 ps hold_wns 26.7 ps hold_tns 0.0 ps
   eco repaired: fast setup_wns 176.0 ps setup_tns 0.0 ps hold_wns 10.0 ps hold_tns 0.0 ps
   eco: 46614 nets, 800 unrouted for the ECO

The whole route then took out 55 buffers left without a load and unrouted 44,748 signal nets.

Sign-off
--------

``dfc_tile``: SIGNOFF PASS, 28 checks passed, with the figures of every earlier tile build: setup +13.4 ps, hold
+8.6 ps, 7.73 mW, drop 0.330% (VDD) and 0.351% (VSS) against 0.6%, mutants with survivors 12, 22 and 94 as
before.

``dfc_cluster`` at ``7_eco``: SIGNOFF FAIL, 26 checks passed (lock, placement, size, structure, design, lvs,
routing, grid, equiv, crossings, parasitics, corners, rtl, power, exceptions, constrained, sdc, ir, coverage,
bench, gatesim, drc on 203 of 1,012 windows, mutants, levels, goals and the rest of clocks and slack). Its
record line:

::

   synth_cells=29267 die_area_um2=98337 core_area_um2=96919 cell_area_um2=8912 wire_length_um=5.0944e+05
   power_mw=80.423 period_ns=0.943 setup_slack_ns=-0.004722 hold_slack_ns=0.003268 timed_endpoints=63608
   exceptions=21 excepted_endpoints=396

Failed:

- slack: setup -4.7 ps at SS on 1 of 30,918 endpoints, ``u_config_bus.config_address[1]`` to
  ``u_top_registers.south_read[3]``. The ECO's edit stage had left every setup path at +13.1 ps or more on the
  extraction of the first route, so the whole re-route cost this path at least 17.8 ps. The check also failed
  its pending row for hold, which no longer fails: hold is +3.3 ps at FF.
- electrical: 2 pins over the 320 ps slew limit in every mode and corner, ``wire9328/A`` 347.4 ps and
  ``wire9349/A`` 331.7 ps at SS. The edit stage repaired slew with 10% in hand (288 ps) on the first route's
  extraction; the re-route grew these nets' slew by up to 20%.
- clocks: every clock item passes, port skew included; the check failed only its pending row for port skew,
  which no longer fails.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - working run of ``8e9c781``
     - clean run of ``da37206``
   * - 1 port-register skew
     - 1 register over (89.6 ps against 47.15 ps)
     - passes; the head flop of chain 13 took 4 delay buffers in the ECO
   * - 3 setup at SS
     - -103.1 ps on 12,556 endpoints
     - -4.7 ps on 1 endpoint
   * - 4 hold (FF), slew
     - -2.0 ps on 1 endpoint; no slew pin over
     - +3.3 ps; 2 slew pins over (347.4 and 331.7 ps)
   * - 5 flat timing
     - slow setup -297.8 ps through the scan-input false path
     - slow setup -4.7 ps, the same path and figure as sign-off; fast setup +175.7 ps, hold +3.3 ps; the
       scan-input false path holds in the flat form
   * - 7 ECO stage
     - whole re-route in one try
     - whole re-route in one try
   * - cluster power at the workload
     - 81.68 mW
     - 80.42 mW

ECO margins from this run
-------------------------

The two misses are the whole re-route's drift from the edit stage's figures, and the edit stage kept too
little in hand for it: 10% of slew and 10 ps of setup. Three edit stages on a copy of this run's routed
cluster (4 threads, the same tile views) chose new margins:

.. list-table::
   :header-rows: 1

   * - slew margin, setup margin, hold repair's setup margin
     - setup at SS
     - hold at SS, FF
     - hold buffers
   * - 10%, 10 ps, 10 ps (this run)
     - +13.1 ps
     - +26.7, +10.0 ps
     - 441
   * - 25%, 25 ps, 25 ps
     - +26.1 ps
     - +21.7, -0.9 ps
     - 65
   * - 25%, 25 ps, 10 ps
     - +13.1 ps
     - +26.7, +10.0 ps
     - 436
   * - 25%, 25 ps, 20 ps
     - +22.4 ps
     - +26.7, +10.0 ps
     - 514

All three left no slew or capacitance miss at their margin. The last is taken
(``ECO_SLEW_MARGIN=25 ECO_SETUP_MARGIN=25 ECO_HOLD_SETUP_MARGIN=20``): it keeps 22.4 ps of setup in hand
against the 17.8 ps that the re-route cost, and slew 25% under the limit against a growth of 20%. None of the
three has been routed.

Project's checks
----------------

On the same databases: four-state run, scan shift of both levels (4 tile chains of 1,263, 17 cluster chains),
the scan false-path proof, both floorplan checks and the abstract check pass. Flat timing fails at the slow
corner with the sign-off path and figure (-4.7 ps) and passes at the fast one. The power ratio passes: full
load 141.3 mW, idle 9.9 mW, 7.00% against 15% (typical corner, extracted, 100% of pins from the dump). The
drop maps at 1.25 times peak fail on the tile alone:

::

   ir_map: dfc_cluster VDD 1.683% is within its 2.25% at 1.25 times peak
   ir_map: dfc_cluster VSS 1.873% is within its 2.25% at 1.25 times peak
   ir_map: dfc_tile VDD 0.767% is over its 0.75% at 1.25 times peak
   ir_map: dfc_tile VSS 0.751% is over its 0.75% at 1.25 times peak
   ir_map: VDD stack 2.449% against 3.0%
   ir_map: VSS stack 2.624% against 3.0%

The tile's figure is the one that ``a51835a`` addresses (:doc:`tile_grid_pitch`, section Clock root). Maps:
``runs/ir_dfc_cluster_7_eco_VDD.png`` and ``_VSS.png`` (this run), ``runs/ir_dfc_tile_6_final_VDD.png`` and
``_VSS.png`` (unchanged, the same tile). ``runs/dfc_cluster_7_eco.png`` shows this run's routed cluster, units
by colour.

``make signoff`` ended with status 2 at 01:14 UTC, as its failing checks require: 6 h 8 min in all, with two
tile builds and several trials sharing the machine.

What it decided
---------------

- The fixed ECO works on a clean build: port skew and hold close, setup goes from -103.1 ps on 12,556
  endpoints to -4.7 ps on one, and flat timing agrees with sign-off to the picosecond.
- What is left is the whole re-route's drift from the edit stage (a few picoseconds of setup, two slew pins);
  the ECO's margins now allow for it.
- The tile's drop share is the last open item of the project's own checks; its fix changes the tile and so
  needs the next clean run.

After the run
-------------

- ``signoff run signoff/dfc_cluster.toml -D stage=7_eco --only electrical,slack,clocks`` with the updated
  ``signoff/pending`` on the same databases: electrical and slack OPEN, each failing item under its pending row,
  and clocks PASS (16 items) with the port-skew row gone.
- ``make views-cluster NUM_CORES=4`` in the run's clone began to rebuild the cluster from synthesis, because
  the thread count is part of every stage's hash, and was stopped in its global placement. It overwrote the
  run's stages up to ``3_3_place_gp`` and their stamps, not ``6_final`` or ``7_eco``, so the cluster's views were
  not written this session. Views must be written at the run's own thread count.
