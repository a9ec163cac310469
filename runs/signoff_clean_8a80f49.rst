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
   * - tile views, three corners, each in a session of its own
     - 03:29 to 03:36
     -
   * - cluster synthesis to the tree
     - 03:33 to 03:50
     - tree stage setup -23.4 ps, hold -68.7 ps on placement parasitics (the trial at 4 threads read -29.0 and
       -75.2 ps)
   * - cluster global route and repair
     - 03:50 to 04:08
     - no overflow, 604,055 um; 693 buffers for slew and capacitance; setup repair ended at -61.5 ps on
       ``scan_out[13]``; 991 hold buffers
   * - cluster detailed route
     - from 04:08
     - 28,897, 4,680, 3,714, ... violations by pass

The setup miss at global route is the scan output of chain 13, whose port buffer had stayed at the south edge
while the chain's new last flop lay in the north band (:doc:`scan_out_ports`). The fix is in the next commit; this
run goes on with ``8a80f49`` as it is.
