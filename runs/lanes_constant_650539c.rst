Lane count of both levels, and the ECO route within the route stage's guides
===========================================================================

Cause and fix
-------------

The cluster instantiated its eight tiles without a parameter override, so a cluster built at 8 or 24 lanes
held 16-lane tiles and only ``IDENTITY`` followed its ``LANES``. ``2dc7a7c`` gave each tile instance
``#(.LANES(LANES))``. That override breaks the tile's sign-off, because the cluster's RTL is the bench through
which the tile is tested, and the hardened tile's netlist has no such parameter. The tile's sign-off run on the
build below, at ``dab87ed``, read:

::

   FAIL  design       13 of 14 items passed
           fail bench/parameters: 8 overrides of the design's parameters: rtl/cluster/dfc_cluster.v:389 dfc_tile #, ...
   ERROR power        the bench does not build: %Error-PINNOTFOUND: rtl/cluster/dfc_cluster.v:389:17: Parameter not found: 'LANES'
   ERROR gatesim      (same), ERROR mutants (same), ERROR ir (same)

``650539c`` makes ``LANES`` a constant of both levels instead: ``dfc_tile`` and ``dfc_cluster`` take it as a
localparam from the macro ``DFC_LANES`` (``rtl/common/dfc_lanes.v``, 16 unless defined), so one setting decides
both levels and neither can be set apart. The flow's ``LANES`` defines it for both levels' synthesis. The lock and
design checks of both levels pass on that tree.

Equivalence at 16 lanes
-----------------------

Synthesis of each commit at 16 lanes, the cluster against the committed tile views, at 12 threads:

.. list-table::
   :header-rows: 1

   * - database
     - ``af51be6`` (before the fix)
     - ``2dc7a7c`` (instance override)
     - ``650539c`` (``DFC_LANES``)
   * - tile ``1_synth.odb`` (SHA-1)
     - not rebuilt; tile RTL as at ``2dc7a7c``
     - ``9893f2f55558b97be279``
     - ``9893f2f55558b97be279``
   * - cluster ``1_synth.odb`` (SHA-1)
     - ``90258b79419ec87881b9``
     - ``90258b79419ec87881b9``
     - ``7989cb9afc91f00e372f``
   * - cluster ``1_2_yosys.v``
     - reference
     - differs only in the source positions of the eight tile instances
     - differs only in source positions (``src`` attributes); identical once they are removed

The tile's synthesized database is the same at every commit, so its routed database of the build below is the
one that ``650539c`` builds. The cluster's netlist is the same cell for cell and net for net; its database differs
in the source positions that it stores, and no byte comparison of the later stages of ``650539c`` was run. The
sign-off command's own ``equiv`` and ``rtl`` checks judge the routed netlist against the RTL of ``650539c``
(section Sign-off).

At 8 lanes the same flow synthesizes the tile to 19,696 cells (26,176 at 16) and the cluster's top to 29,289
(29,267); ``make lanes-bench`` checks the cluster at 8, 16 and 24 lanes in simulation.

Build
-----

A fresh clone of ``2dc7a7c`` built the tile to ``6_final``, the cluster's tile views and the cluster through its ECO
edit stage (``make tile-final``, ``make cluster-tile-views``, ``make cluster-eco``, ``NUM_CORES=12``) from an empty
build folder, from 08:37 UTC on 2026-12-24. The chain was stopped as the ECO edit stage began, the clone was moved to
``dab87ed`` and ``make signoff NUM_CORES=12 SIGNOFF_TILE_JOBS=3`` ran on the same build folder from 12:17; every stage
through the cluster's final stage was skipped on unchanged stamps.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - tile, synthesis to ``6_final``
     - detailed route 9,112, 1,036, 707, 12, 4, 4, 0 violations by pass (40 min 52 s), as in the runs of
       ``8a80f49`` and ``b6abc08``
   * - cluster detailed route
     - 27,623, 4,417, 3,250, 142, 4, 2, 2, 0 violations by pass, as in the run of ``b6abc08``
   * - ECO edit stage (``dab87ed``)
     - 519 hold buffers; slow setup +21.4 ps, hold +18.3 ps, fast hold +8.1 ps, 0 slew and capacitance
       violations, as at ``aa504e0``
   * - ECO route (``dab87ed``)
     - 26 buffers without a load removed; 44,703 signal nets keep their 521,542 guides, 1,320 get new ones; the
       detailed router read 536,439 guides and ended its first pass at 27,940 violations

Sign-off
--------

A clone of ``650539c`` whose build folder links to this build's tile, cluster and view folders, with a sign-off
folder of its own, ran ``signoff run signoff/dfc_tile.toml --record -j 3`` from 13:19 to about 14:00:

::

   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS dfc_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Its figures (setup +16.8 ps, hold +8.5 ps, 7.76 mW at the workload) equal those in ``runs/signoff.csv``, which the
run rewrote without a change. The same databases failed the tile's sign-off at ``dab87ed`` (above), so the mend of
``650539c`` is what lets the tile pass.

ECO route
---------

The route ran from 12:25 to 14:16 at 12 threads. Its detailed router followed the route stage pass for pass and
ended with no violation:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - route stage
     - 27,623
     - 4,417
     - 3,250
     - 142
     - 4
     - 2
     - 2
     - 0
   * - ECO route
     - 27,940
     - 4,466
     - 3,462
     - 101
     - 6
     - 1
     - 1
     - 0

::

   eco routed: slow setup_wns 0.4 ps setup_tns 0.0 ps hold_wns 17.8 ps hold_tns 0.0 ps
   eco routed: fast setup_wns 178.5 ps setup_tns 0.0 ps hold_wns 3.4 ps hold_tns 0.0 ps

Against the edit stage (+21.4 ps setup, +8.1 ps fast hold) the route still cost 21.0 ps of setup and 4.7 ps of
fast hold in the flow's own timing, so the old guides did not keep the timed wires as they were.

Sign-off of the cluster
-----------------------

The same clone ran ``signoff run signoff/dfc_cluster.toml -D stage=7_eco --record -j 10`` from 14:16 to 14:56, and
``make signoff-own-checks NUM_CORES=12`` ran at ``dab87ed`` in the build's own clone beside it:

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS dfc_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run of ``8a80f49``
     - this build, sign-off at ``650539c``
   * - setup slack at SS
     - -9.5 ps
     - +0.4 ps
   * - hold slack
     - -4.6 ps
     - +3.4 ps
   * - power at the workload
     - 80.82 mW
     - 80.22 mW
   * - drop at the workload
     - 1.062%
     - 1.061%
   * - flat timing, slow setup and fast hold (own check)
     - -9.5 ps and -3.6 ps
     - +8.9 ps and +3.4 ps
   * - power ratio (own check)
     - 6.93%
     - 6.67%
   * - drop maps at 1.25 x peak, stack VDD and VSS (own check)
     - 2.032% and 2.127%
     - 2.111% and 2.095%

Every own check passed (``fourstate``, ``lanes-bench`` and its self-test, both scan shifts, the scan false path,
both floorplan checks, the abstracts, flat timing, the power ratio, the drop maps). The RTL simulations among them
ran at ``dab87ed``; CI ran them at ``5d4a610`` with the same result. ``make views`` of this build was not run. The
layout picture ``runs/dfc_cluster_7_eco.png`` is of this build's ``7_eco.odb``.

Release runs
------------

``signoff run ... --release`` of both levels at ``650539c`` on the same databases, from 15:00 (tile 4 jobs, cluster 9):

::

   SIGNOFF PASS dfc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS dfc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What it decided
---------------

- One constant for both levels passes the tile's sign-off, where the instance override failed it.
- The ECO route within the route stage's guides never stopped and converged as the route stage did, but it still
  cost 21 ps of setup, so the cluster passes with 0.4 ps.
- This is not a clean run of one commit from an empty folder; one of ``650539c`` or later is owed.
