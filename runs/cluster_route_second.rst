Cluster routed on the rebuilt tile
==================================

This run took the cluster from synthesis to GDS in ``build/dfc_cluster`` with the views of the signed-off
tile (``build/cluster_tile_views``, from its ``6_final``), at 8 threads. It carries the lessons of
:doc:`cluster_route_first` and :doc:`cluster_cts_trial`: north and south bands of 17.28 um and deskew boxes at
half density, global-route reserves of 0.30 (M2) down to 0.10 (M6 and M7), the M8 and M9 mesh of
:doc:`ir_grid_top`, supply connections for repair buffers, and early taps for the enable register and the
reset synchronizer chosen by bisection.

Placement and clock tree
------------------------

.. code-block:: text

   Cluster: tile 92.610 x 92.610 um, step 102.384 x 101.520 um, channels 9.774 and 8.910 um, die 430.002 x 228.690 um
   Pack deskew_1      2701 cells   581.4 um2 in  109.94  212.49  199.66  225.45, 50% full
   Pack deskew_2      2664 cells   577.5 um2 in  223.86  212.49  312.99  225.45, 50% full
   Pack control        590 cells   100.9 um2 in  207.22  212.49  222.78  225.45, 50% full
   Clock balance: tile insertion 372.0 ps at the slow corner
   Clock balance after the tree: registers at 750.9 ps, tile flops -45 -30 -46 -41 -31 -40 -31 -15 ps
   Clock balance balanced: registers at 750.7 ps, tile flops +14 +4 +13 -7 +4 +6 -8 +20 ps
   Clock balance: enable register tapped on delaynet_171_clk, input slack -148.5 ps, output slack -112.3 ps
   Clock balance: reset synchronizer tapped on delaynet_164_clk, input slack 205.8 ps, output slack 81.4 ps

The deskew boxes no longer overlap (``make cluster-check``: bands 17.28 and 15.12 um, channels 8.91 and
9.77 um, SLVT 13.3%, 17 chains holding all 13,886 scan flops). The slacks printed by the taps come before
any repair. The first attempt at this stage tapped the reset synchronizer on the clock port, 685 ps ahead of
the registers, because its path into the ring crossing lies under a maximum delay without clock latency and
held its output slack near 7 ps at every tap. It was stopped, and the taps are now judged on the ``clk``
path group alone. After the tree's repair, ``make cluster-timing CLUSTER_REPORT_STAGE=4_cts`` read:

.. code-block:: text

   4_cts slow setup_wns -73.6 ps setup_tns -8643.2 ps hold_wns -147.5 ps
   4_cts fast setup_wns 59.8 ps setup_tns 0.0 ps hold_wns -110.2 ps

   u_ring_crossing.u_ring_synchronizer.sync_first[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  901.4  975.0  -73.6 (VIOLATED)
   u_tile_r0_c3/clock_enable (dfc_tile) 1175.1 1239.1  -64.0 (VIOLATED)
   gen_deskew[1].u_deskew.write_slot[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1586.4 1645.5  -59.1 (VIOLATED)
   u_tile_r1_c3/scan_in[0] (dfc_tile)   1425.3 1482.9  -57.6 (VIOLATED)

The worst path is the core reset into the ring crossing's synchronizer, under its maximum delay of one core
period. The enable to the far tile's ``clock_enable`` pin misses by 64 ps against 113 ps in the trial, and
the deskew write sides lose about 55 ps to hold buffers on their operand inputs. The tree's hold repair
stopped at 302 buffers (RSZ-0064) with most of its 23,647 misses on scan links between flops of different
clock branches.

Global route
------------

Global routing ended with no overflow, against 16 on the first cluster:

.. code-block:: text

   M2              701816        217728           31.02%             0 /  0 /  0
   M3             1047341        323751           30.91%             0 /  0 /  0
   M4              795187        240958           30.30%             0 /  0 /  0
   M5              863445        134578           15.59%             0 /  0 /  0
   M6              670596         86453           12.89%             0 /  0 /  0
   M7              628560         10870            1.73%             0 /  0 /  0
   Total          4706945       1014338           21.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 688640 um

The flow's repair after global routing then took setup from -73.6 ps to -54.7 ps in 1,200 passes (2,485
endpoints, TNS -2.6 ns), and began on 9,501 hold misses at about 100 endpoints a minute. It was stopped after
4,050 of them, with hold TNS down from -82 ns to -23 ns and the worst hold miss unchanged at -91 ps, on a
scan input of a west deskew buffer. The route stage now skips that repair (``CLUSTER_ROUTE_REPAIR``), and the
stage was run again from the tree's database.

Detailed routing
----------------

The router's passes at 8 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
     - Time
   * - 0
     - 26,536
     - 43 min
   * - 1
     - 4,661
     - 58 min
   * - 2
     - 3,297
     - 42 min
   * - 3
     - 156
     - 25 min
   * - 4
     - 20
     - 7 min
   * - 5 and 6
     - 3
     - 
   * - 7
     - 0
     - 3 min

Detailed routing took 2 h 58 min in all and ended with no violation and 575,585 um of wire, against about
40 minutes for the tile. The first two passes held most of it, on a design whose global route used a fifth of
the resources, so the slow start is not congestion alone.

Scan order and hold
-------------------

Most of the hold misses that the tree's repair left are scan links between flops on different clock
branches, which sign-off's shift mode will see too. A probe on the tree's database (a scratch session,
nothing written back) reordered each top segment so that the flops of one clock leaf net follow each
other, with the same flops in each segment and so the same length and parity:

.. code-block:: text

   restitch before: hold wns -110.2 tns -34477.9, SI pins failing 2302
   restitch: 12354 of 13715 scan inputs moved
   restitch after: hold wns -336.7 tns -12974.1, SI pins failing 683

The order by clock leaf takes 70% of the failing scan inputs away. The worse worst case is a link from one
of the two early-tapped registers into another branch, so those two registers belong at a chain's end or
outside the chains. Stitching the top's segments again after the tree, in this order, is the next change
to the cluster flow.

``make cluster-timing CLUSTER_REPORT_STAGE=6_final`` reads the extracted parasitics (one SPEF for both
corners):

.. code-block:: text

   6_final slow setup_wns -109.6 ps setup_tns -11105.7 ps hold_wns -148.7 ps
   6_final fast setup_wns 60.4 ps setup_tns 0.0 ps hold_wns -106.6 ps

Sign-off's reading is in :doc:`cluster_signoff_first`.

.. image:: dfc_cluster_4_cts.png
   :width: 100%

The cluster after its clock tree: the eight tiles in dark grey, one colour for each deskew buffer in the
bands, and the control block above the centre channel. Routing moved no cell.

.. image:: dfc_cluster_6_final_routing.png
   :width: 100%

The routed cluster, from the flow's final report: signal routing in the bands and channels and over the
tiles' edges.
