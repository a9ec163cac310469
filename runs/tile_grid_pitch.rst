Tile strap pitch from its peak current
======================================

The first tile grid had M5 and M6 straps at a 10.8 um pitch, to leave the most tracks to the 64-bit
buses. A power estimate of the placed tile (typical corner, every input and register toggling at 0.5,
estimated parasitics, no clock tree yet) read:

.. code-block:: text

   Sequential           1.1186e-02 1.7650e-03 1.3205e-05 1.2965e-02  49.0%
   Combinational        5.2859e-03 6.7174e-03 3.1711e-05 1.2035e-02  45.5%
   Clock                9.7246e-05 1.3581e-03 1.7314e-08 1.4554e-03   5.5%
   Total                1.6569e-02 9.8406e-03 4.4929e-05 2.6455e-02 100.0%

With about 9 mW more for the clock tree and repair, the peak is taken as 35 mW, or 50 mA at 0.7 V over the
8,230 um2 core (6.1 uA per um2). The tile's share of the drop is 0.6%, or 4.2 mV, from its M6 pins down to
the rails. With the current drawn evenly and each strap fed from both ends, the drop along a strap of pitch
p, resistance r per um, carrying i per um, is r i p\ :sup:`2` / 8:

.. list-table::
   :header-rows: 1

   * - Grid (M5 / M6 pitch)
     - M1 and M2 rails
     - M5 straps
     - Total
   * - 10.8 / 10.8 um
     - 1.3 mV
     - 3.7 mV
     - 5.0 mV (0.71%)
   * - 5.4 / 10.8 um
     - 0.3 mV
     - 1.9 mV
     - 2.2 mV (0.31%)
   * - 5.4 / 5.4 um
     - 0.3 mV
     - 0.5 mV
     - 0.8 mV (0.11%)

The rails were taken as M1 and M2 in parallel (28 ohm per um), the M5 strap at 0.12 um wide as 3.9 ohm per
um. The first grid misses the share, so the M5 pitch was halved to 5.4 um and M6 kept at 10.8 um. The M5
pairs then take 5.8% of the M5 tracks and the M6 pairs 6.2% of M6, and the estimate leaves about half of
the share in hand for the vias and for activity above the estimate.

This is a hand estimate. The sign-off drop check on the routed tile, with the workload's activity, has not
been run yet.

Clock root
----------

The working and clean runs of the routed tile (placement stamp ``8559e567``, 5.4 um M5 pitch) read 0.767% (VDD)
and 0.751% (VSS) in the project's drop map at 1.25 times the workload, over the tile's share of 0.75%, while
99% of its cells stood within 0.55%. The even current of the estimate above is not what the tile draws: the
clock tree's root and delay buffers, BUFx24 cells of about 20 uW each at 1.25 times, stand together beside
the clock pin in the middle of the north edge, around (66, 88) um, and their current runs along the M1 and M2
rails to the nearest M5 strap, up to 2.7 um away.

``make tile-ir-study`` (``scripts/tile_ir_study.tcl``) solves the tile alone, without the cluster's workload
dump: every input toggles at 0.2 and the activity propagates, each cell draws 1.25 times its own power, and
the grid is fed at every node of its M6 straps, as in the project's map. On the clean run of ``da37206``
(extracted, 18.4 mW in all) it read 0.757% (VDD) and 0.694% (VSS), with the worst cell
``clkbuf_1_0__f_clk_regs`` at (66.3, 88.8) um, so it finds the same spot as the workload's map.

Two causes could be worked on: the buffers' grouping and the rails' length. Studies on copies of the routed
and placed tile, solved the same way, gave the figures below. The copies were made by short scratch scripts,
not kept: ``set_placement_padding -masters`` and ``detailed_placement`` for the padding, and ``pdngen -ripup``
followed by the tile's grid script with the other pitch for the redrawn grid.

.. list-table::
   :header-rows: 1

   * - Change (study on a copy)
     - VDD
     - VSS
   * - none, routed copy with fillers removed, placement estimates
     - 0.78%
     - 0.72%
   * - BUFx24 padded by 20 sites each side and legalized, routed copy, placement estimates
     - 0.68%
     - 0.68%
   * - BUFx24 padded by 40 sites each side (more cells displaced into new groups)
     - 0.72%
     - 0.69%
   * - none, tree stage ``4_cts``, placement estimates
     - 0.72%
     - 0.72%
   * - M5 pitch 2.7 um, grid redrawn on ``4_cts``, placement estimates
     - 0.40%
     - 0.38%

Spreading the buffers gains little and moves their neighbours into new groups, so the rails are the cause:
the drop along a rail grows with the square of the distance between straps. The M5 pitch is halved to 2.7 um
(``TILE_M5_STRAP`` in the tile's configuration). The pairs then take 11.6% of M5, where the routed tile uses
about 11% of the layer's capacity for signals. The north and south pins skip the tracks under the straps, so
347 of the 631 pins move along their edges; the south group still repeats the north group's x positions.

The tile was then built from the RTL to its views at 12 threads in a work folder of its own, with the new
pitch, and signed off there (``signoff run signoff/dfc_tile.toml``, 29 checks). The first such build failed
sign-off's electrical check: 69 scan-enable pins over the slew limit, the worst at 520 ps (FF 548 ps) against
320 ps. The global route stage's setup repair, working on the test-mode paths into the root clock gates, had
taken two buffers out of the scan-enable tree after the stage's design repair had run, and one buffer was left
driving 80 scan-enable pins (471 ps at the far pins already on global-route parasitics). The same removal
happens at 5.4 um, where it took one buffer out and left 52 pins at 177 ps. The route stage now repairs slew
and capacitance once more after its timing repair (``flow/scripts/tile_route_repair.tcl``), which mended that
net with one buffer. The build with both changes:

.. list-table::
   :header-rows: 1

   * - dfc_tile
     - 5.4 um M5 pitch (clean run of ``da37206``)
     - 2.7 um M5 pitch and the repair after timing repair
   * - sign-off verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (the record check ran too)
   * - setup and hold slack (SS)
     - +13.4 ps, +8.6 ps
     - +16.8 ps, +8.5 ps
   * - worst slew (SS)
     - 281 ps
     - 289 ps
   * - sign-off drop at the workload (ideal M6 supplies)
     - 0.330% (VDD), 0.351% (VSS), at ``delaybuf_29_clk`` and ``delaybuf_30_clk``
     - 0.184% (VDD and VSS), at ``delaybuf_32_clk`` and ``clkbuf_0_clk_regs``
   * - ``make tile-ir-study`` at 1.25 times, inputs at 0.2
     - 0.757% (VDD), 0.694% (VSS)
     - 0.357% (VDD), 0.365% (VSS)
   * - detailed route violations by pass
     - 8,027, 859, 542, 31, 5, 5, 0
     - 9,112, 1,036, 707, 12, 4, 4, 0
   * - power (TT, workload), cell area
     - 7.73 mW, 4,620.9 um2
     - 7.76 mW, 4,606.0 um2

The committed tile abstracts (``views/dfc_tile``) are this build's, written by ``make tile-abstracts``
(commit ``a51835a``). The project's drop map at 1.25 times the workload needs the cluster's workload dump and is
not yet run on the new tile.

Cluster on the new tile
-----------------------

The cluster was then built on the new tile's views in the same work folder: to the tree stage at 3 threads, and
to placement once more at 12 threads. The floorplan check passes on the placed cluster (pins on their edges,
the facing tile pins aligned, 17 chains holding all 14,135 scan flops). The tree stage, however, read setup
-492.8 ps at SS (placement parasitics, ``make cluster-timing CLUSTER_REPORT_STAGE=4_cts``), where the clean
run of ``da37206`` read -8.6 ps, and its hold repair put in 5,660 buffers against 113:

::

   Startpoint: stall_west_in[1] (input port clocked by clk)
   Endpoint: u_stall_west.stall_group$_SDFF_PN0_
      input902/Y (BUFx12f)            (11.1, 193.3) um
      wire11083, wire11081 (BUFx16f)  to (295.0, 113.9) um    186.9 ps
      _31510_/Y (AO22x2)              (414.8, 113.7) um
      wire9409, wire9407              back west               104.8 ps
      _31512_/Y (AO21x1)              (6.0, 114.8) um         182.9 ps
   slack -492.8 ps

The AO22 gate that combines the west group's two stall inputs with two row enables stands at the east edge,
beside the two INVx5 enable drivers ``_27660_`` and ``_27740_`` at (416, 114) um, 409 um from its only load.
On the clean run of ``da37206`` the same gate sat at (5.5, 114.5) um, beside its register. The 12-thread
placement puts it at the east edge as well, so the cause lies in the new tile's views, not in the thread
count. ``cluster_pack.tcl`` pulls a gate whose loads all lie in one box into that box; why it left this gate
with the placer, or the placer took it back, is not yet known. Until it is found, the cluster's build on
``a51835a`` is expected to miss setup on this path.

The cause lies in ``cluster_pack.tcl``, not in the tile. Its two premises no longer hold with this OpenROAD:

- It takes out the timing-driven placement's buffers before packing, by the name ``place*``, so that a gate
  that drives one is seen to serve its box. This OpenROAD names them ``wire*`` (1,529 on the placed cluster),
  so none was taken out, and the re-buffering from the packed places with a fanout limit of 24 never ran
  (``Pack: N placement buffers replaced`` is missing from every build log of this version).
- It keeps gates on a port with the placer, judged by the port on the gate's own net. The ports are buffered
  before the first global placement (``input*`` and ``output*``), so a gate on a port saw only a buffer's net,
  and once the buffers in front of it were gone, the AO22 joined the east stall group's box through its two
  enable drivers, whose other loads lie there.

With the new tile's views the global placement happened to pull the gate east, and on the old tile it
happened to leave it west. The pack now takes out ``place*`` and ``wire*`` buffers and names every net that
reaches a port directly or through a port buffer. The cluster's placement on the new tile at 4 threads then
put the AO22 at (5.6, 114.5) um beside its inputs and its load, the west and east stall boxes hold 19 and 21
cells (16 and 90 before), 2,230 placement buffers were replaced, the floorplan check passes, and the tree
stage reads:

.. list-table::
   :header-rows: 1

   * - tree stage (SS, placement parasitics)
     - old tile, clean run of ``da37206``
     - new tile, pack as before
     - new tile, pack fixed (4 threads)
   * - setup
     - -8.6 ps
     - -492.8 ps (stall_west_in[1])
     - -29.0 ps (``u_config_bus.tile_config_valid``)
   * - hold (SS)
     - -58.1 ps
     - -51.7 ps
     - -75.2 ps
   * - hold buffers of the tree stage
     - 113
     - 5,660
     - 4

Neither cluster build on the new tile has been routed.
