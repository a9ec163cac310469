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
   * - ECO whole route
     - from 22:42
     - 29,021, 4,775, 3,420 ... violations by pass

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
