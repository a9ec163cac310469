Cluster clock tree on the rebuilt tile
======================================

This trial took the cluster from synthesis to its clock tree in a work folder of its own
(``build/cluster_try``), with the views of the rebuilt tile's clock tree stage (:doc:`tile_rebuild_frozen`,
tree stamp 5b1bb9289a4dfd77), the north and south bands at 17.28 um and the deskew boxes at half density. It
was run to judge the tree before the real run, and stopped there.

.. code-block:: text

   Cluster: tile 92.610 x 92.610 um, step 102.384 x 101.520 um, channels 9.774 and 8.910 um, die 430.002 x 228.690 um
   logic 21010
   flops 13890
   clock_gates 211
   total 35111

What the tree did
-----------------

The tree builder put the eight tile clock pins and the 211 clock gates on one tree and balanced it with
the tile's insertion (375.2 ps at the slow corner) and each gate's own subtree:

.. code-block:: text

   Clock balance: tile insertion 375.2 ps at the slow corner
   Clock balance after the tree: registers at 782.8 ps, tile flops -74 -43 -39 -62 -3 -34 -26 -11 ps
   Clock balance balanced: registers at 782.7 ps, tile flops +7 -7 +15 -3 -2 +11 -4 +26 ps
   Clock balance: early tap taken back, its inputs would miss by -245.2 ps
   Clock balance: reset synchronizer tapped beside u_tile_r0_c1, input slack 426.0 ps

A probe of the tree's database read the tile pins at 404 to 435 ps, the clock gates at a median of 672 ps
and the top's 13,890 registers at a mean of 783 ps (slow corner). The tile pins are as late as the tree's
H-tree makes them, and every register then waits for the tile flops, so the top's insertion is the tile
pin's latency plus the tile's own.

After the repair the worst setup paths ran from the enable register to the tiles' ``clock_enable`` pins:

.. code-block:: text

                      724.2  724.2   clock network delay (propagated)
                18.5    0.0  724.2 ^ u_clock_control.wavefront_enable$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
               115.8   37.9 1309.0 ^ u_tile_r0_c3/clock_enable (dfc_tile)
                      357.2 1300.2   clock network delay (propagated)
                      -76.0 1196.2   library setup time
                            -112.8   slack (VIOLATED)

The enable reaches the far tiles 585 ps after its register's edge, and the tile pins see the edge 367 ps
before that register. The full early tap, on the nearest tile pin's net, had failed on the register's own
inputs from the stall tree registers at the die edges. The worst hold misses (-150 ps, fast corner) ran from
the early-tapped reset synchronizer to registers beside it, and the deskew write sides lost setup to hold
buffers on their operand inputs (-91 ps at ``gen_deskew[7]``):

.. code-block:: text

   worst slack max -112.80
   worst slack min -216.16
   tns max -54580.71

Fix for the real run
--------------------

``cluster_post_cts.tcl`` no longer tries the tile pin's net alone. It orders the nets on the register's own
clock path and on the nearest tile pin's path by arrival and bisects. The enable register takes the tap
where the setup slack at its data input equals the one on its outputs. The reset synchronizer's last stage
takes the latest tap whose outputs keep 20 ps, which keeps the early edge, and the hold repair it causes,
as small as setup allows. A probe of the repaired trial tree found the enable register's best tap at 618 ps,
where its inputs and its outputs both miss by 11 to 14 ps, against -113 ps before.

Not done
--------

The trial was not routed. The tile pins' own latency (about 400 ps on this tree) and the spread of the
top's register clocks (170 to 877 ps) were not changed: a short trunk to the tile pins, built apart from the
gate tree, would take about 290 ps off every register's insertion and the on-chip variation on it.
