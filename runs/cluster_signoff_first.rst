First whole sign-off of the cluster
===================================

``signoff run signoff/dfc_cluster.toml`` ran on the routed cluster of :doc:`cluster_route_second`
(``6_final``, final stamp 38e6630e27b3220f) at 6 threads, from commit e0d40d9, with the views of the
signed-off tile (:doc:`tile_signoff_second`). The project's own checks ran beside it on the same databases.

Sign-off
--------

It took 56 minutes and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3333 s
           note: the deck ran on 203 of the die's 1012 windows; --seed draws others
           note: 160226 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR ir           0 of 2 items passed, 1136 s
           error drop/VDD: power.sources: ['M9', 18.75, 18.75] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 16.25, 66.25] lies on no wire of VSS
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dfc_cluster (not signed off): 25 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The pending list the run read still held the rows of the unrouted cluster, so the failing items below were not
yet listed. They are now, so the next run can end SIGNOFF OPEN if nothing else fails.

The drop check could not run. ``scripts/bump_sources.py`` computes where the M8 and M9 straps cross under each
pad, and its points lie off the straps that pdngen drew: the VDD straps on M9 run at 104.75 to 106.25 um,
109.75 to 111.25 um and so on (centres at 5 k + 0.5 um), while the script put VDD points at x = 18.75 um. The
project's own drop map snaps each feed point to the nearest grid node, so it did not show the offset. The
record check fails because ``runs/signoff.csv`` has no row for the cluster until a whole run takes
``--record``.

Figures of the run:

.. code-block:: text

   figures: synth_cells=35111 die_area_um2=98337 cell_area_um2=9924.6 wire_length_um=5.7559e+05 power_mw=85.173 period_ns=0.943 setup_slack_ns=-0.10068 hold_slack_ns=-0.14871 timed_endpoints=62614

Function, logic, crossings, routing, LVS and the grid pass at the first attempt on the whole cluster:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 122 s
           note: listed with a reason, and not verified: other/rst_n
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  lvs          7 of 7 items passed, 729 s
   PASS  bench        16 of 16 items passed, 854 s
   PASS  routing      6 of 6 items passed, 1058 s
   PASS  rtl          6 of 6 items passed, 1132 s
   PASS  power        4 of 4 items passed, 1135 s
   PASS  gatesim      24 of 24 items passed, 1612 s

Timing, electrical and clock checks fail:

.. code-block:: text

   fail setup/func/SS: -0.10068 ns (at least 0), gen_deskew[2].u_deskew.read_pointer[3]$_SDFFE_PN0P_/QN to gen_deskew[2].u_deskew.read_data[4]$_DFF_P_/D; 1775 of 30429 endpoints miss, by 29.36 ns in all
   fail output_setup/func/SS: -0.084646 ns (at least 0), u_clock_control.active_marker$_SDFF_PN0_/QN to operand_south_out_valid[2]; 3 of 874 endpoints miss, by 0.173 ns in all
   fail hold/func/FF: -0.10942 ns (at least 0), gen_deskew[10].u_deskew.gen_word[10].storage[48]$_DFF_P_/QN to gen_deskew[10].u_deskew.read_pointer[0]$_SDFFE_PN0P_/SI; 3023 of 30379 endpoints miss, by 43.36 ns in all
   fail hold/func/SS: -0.14871 ns (at least 0), u_config_bus.north_read[30]$_DFFE_PP_/QN to u_stall_tree.tile_cause[3]$_SDFF_PN0_/SI; 826 of 30379 endpoints miss, by 17.12 ns in all
   fail setup/shift/SS: -0.026174 ns (at least 0), u_core_reset_synchronizer.release_second$_DFF_P_/QN to u_ring_crossing.u_ring_synchronizer.sync_first[2]$_DFF_P_/D; 1 of 30429 endpoints miss, by 0.02617 ns in all
   fail slew/func/SS: 331 pins over; worst fanout9028/A 0.7037 ns (at most 0.32), clone9745/A 0.7027 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.076862 ns (at most 0.04715), gen_deskew[10].u_deskew.stall$_SDFF_PN1_/CLK at 0.7662, mean 0.6894; 554 of 12585 port registers over
   fail slew/func/TT: 126.27 ps (at most 60), u_config_bus.south_read[14]$_DFFE_PP_/CLK; 25 of 13890 pins over

Diagnosis
---------

- Hold. Almost every miss is on a scan input, in the functional mode too, since the scan input pin is timed
  whatever the enable. The top's segments were stitched by location before the tree, so neighbouring flops on
  different clock branches follow each other. :doc:`cluster_route_second` shows that an order by clock leaf
  takes 70% of the failing scan inputs away.
- Setup. The worst paths run from a deskew buffer's read pointer through its 16-to-1 read multiplexer into
  the read register (-100.7 ps), from the active marker through the valid gating to the south operand
  outputs (-84.6 ps), and from the core reset into the ring crossing's synchronizer under its maximum delay of
  one core period (-26.2 ps, the reset tree's leaf).
- Slew and port skew. The flow's repair after global routing was skipped (:doc:`cluster_route_second`), so
  331 pins are left with the slew of the estimate before it, and the register tree's spread (port registers up
  to 77 ps from the mean) exceeds the 5% of the period that port registers are held to.

Project checks on the routed databases
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - ``make cluster-check FLOORPLAN_CHECK_STAGE=6_final``
     - pass
     - SLVT 10.3%, channels 8.91 and 9.77 um, 17 chains hold all 13,886 scan flops
   * - ``make scan-shift-cluster`` on both ``6_final`` databases
     - pass
     - 17 chains, ``scan_shift: PASS``
   * - ``make power-ratio CHECK_STAGE=6_final``
     - pass
     - idle 11.24 mW against 148.37 mW at full load, 7.58% (limit 15%)
   * - ``make ir-map CHECK_STAGE=6_final``
     - fail
     - tile 0.767% VDD and 0.751% VSS (0.75%), top 3.64% VDD and 4.41% VSS (2.25%), at 1.25 x peak
   * - ``make flat-timing CHECK_STAGE=6_final``
     - fail
     - slow setup -819.7 ps and hold -690.4 ps, see below

The power-ratio run first stopped because its script read the tile's Liberty from ``build/dfc_tile/views``,
which the flow no longer writes. The script now takes the views that the cluster read
(``build/cluster_tile_views``), and the power was computed again from the dumps of that first run, which had
passed its netlist simulation.

The drop map at the top is worst along the north band and over the east column of tiles. The bump lattice
ends at x = 375 um, since a 20 um pad at 425 um would cross the 430 um outline, so the 55 um strip along the
east edge is fed from the west. With the workload's own activity the top draws more than the placed estimate
that chose the grid (148 mW against 95 mW at full load).

.. image:: ir_dfc_cluster_6_final_VSS.png
   :width: 100%

Flat timing read 4,371 drivers without parasitics, and its worst paths are the boundary ports
(``operand_south_out_valid[2]`` at -819.7 ps), whose output delay it counted from a clock edge at 0 rather
than from the mean register arrival that the SDC refers to, about 750 ps later. Its port paths are therefore
not valid, and neither figure stands as a flat result until the script takes the same reference.

Not checked
-----------

Sign-off's drop check did not run (above). The deck ran on 203 of the cluster's 1,012 windows, as sign-off
draws them. Antenna rules are not judged for the kit.
