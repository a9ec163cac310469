Scan shift through the cluster chains
=====================================

``make scan-shift-cluster`` shifted a pattern through all 17 chains of the trial cluster after its clock
tree (``4_cts.odb`` of ``build/cluster_try``, see :doc:`cluster_cts_trial`), with the netlist of the
rebuilt tile's ``6_final.odb`` (:doc:`tile_rebuild_frozen`) as the model of all eight tiles. The tile
views of that trial come from the same tile build, so the tile chain list matches. The chains were built
from the top's segments and the tile's four chains of 1,263 flops:

.. code-block:: text

   scan_shift: chain 0 through u_tile_r0_c0 chains 0 and 1, top segment of 858: length 3384 inverting 0
   scan_shift: chain 1 through u_tile_r0_c0 chains 2 and 3, top segment of 857: length 3383 inverting 1
   scan_shift: chain 16 through top segment of 171: length 171 inverting 1
   scan_shift: 17 chains, longest 3384 flops

The first attempt shifted random data through every flop and was stopped after 1,600 of 3,448 cycles. It
slowed from 0.24 s a cycle to 0.8 s a cycle as random data filled the chains, which projects to about
50 minutes. Only 65 bits of the longest chain's pattern reach its output in the run, so each pattern now
holds its last output bit for the rest of the run. Every flop still shifts all the compared bits, and the
rest of the design stays quiet. The first complete run, with this pattern, took 12 minutes and failed on
three chains:

.. code-block:: text

   scan_shift: chain 3 length 3383 inverting 1 FAILED, 29 wrong bits
   scan_shift: chain 4 length 3384 inverting 0 FAILED, 38 wrong bits
   scan_shift: chain 12 length 3383 inverting 1 FAILED, 34 wrong bits
   scan_shift: FAIL, 3 of 17 chains wrong

A second run recorded every scan output. Chains 3, 4 and 12 returned the pattern without error at 3,381,
3,383 and 3,382 cycles, so they were two, one and one flop short, but with the parity of the listed length.
A flop missing from a chain would have changed the parity. Tracing each top segment in the netlist from
``scan_out[N]`` back to the tile's chain output found the listed flops in the listed order, and the same
tile chains passed in the other tiles. The lost stages were therefore races in the simulation. The cell
models have no delay, so a flop deep in the clock tree sees the edge some delta cycles after its
predecessor has already changed its output.

The script now delays every scan flop output by 1 ps in its copy of the netlist (13,886 flops in the top
and 5,052 in the tile), so every flop samples the value from before the edge. Shift timing itself is left
to the sign-off timing of the ``shift`` mode. With the delay, every chain passed:

.. code-block:: text

   scan_shift: chain 0 length 3384 inverting 0 passed
   scan_shift: chain 3 length 3383 inverting 1 passed
   scan_shift: chain 16 length 171 inverting 1 passed
   scan_shift: PASS
   elapsed 716.84 s, max rss 4913156 kB

.. list-table::
   :header-rows: 1

   * - Run
     - Pattern
     - Flop outputs
     - Chains passed
     - Time
   * - first attempt
     - random in every bit
     - no delay
     - stopped
     - about 50 min (projected)
   * - first complete run
     - held after the compared bits
     - no delay
     - 14 of 17
     - 12 min
   * - after the fix
     - held after the compared bits
     - 1 ps delay
     - 17 of 17
     - 12 min

``make scan-shift-cluster-selftest`` lengthened top segment 0 by one flop and flipped the parity of segment
16, and the check failed on exactly these chains (14.6 minutes):

.. code-block:: text

   scan_shift: chain 0 length 3385 inverting 0 FAILED, 27 wrong bits
   scan_shift: chain 16 length 171 inverting 0 FAILED, 3279 wrong bits
   scan_shift: FAIL, 2 of 17 chains wrong

``make scan-shift-tile`` was run again with the same script on the tile's ``6_final`` and ``3_place``
databases. All four chains passed, on ``6_final`` in 26 seconds instead of the 92 that the random pattern
took, and the selftest on ``6_final`` failed all four flipped chains.

With its defaults, ``make scan-shift-cluster`` then shifted the placed databases of the main build
(``3_place.odb`` of both levels), and all 17 chains passed in 12.5 minutes:

.. code-block:: text

   scan_shift: chain 16 length 171 inverting 1 passed
   scan_shift: PASS
   elapsed 750.53 s, max rss 4562200 kB

Not run: the cluster's ``6_final`` database, which ``make signoff`` passes, because the cluster is not
routed yet. The run is zero-delay and says nothing about shift timing.
