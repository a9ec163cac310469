Release notes
=============

Release 1.0
-----------

Kumquat-DFC 1.0 hands off ``dfc_cluster``, a 2 x 4 array of the hardened core tile ``dfc_tile`` under a top
level of its own logic, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). Each tile has four 64-bit neighbor
ports with staging FIFOs, a 32-entry route table that sets a 5 x 5 crossbar in every cycle, and a row of 16 INT8
multiply-accumulate lanes. The top holds the stall tree, twelve deskew buffers, the register ring node and the
root clock-gate control.

The design is not signed off. ``dfc_tile`` passes sign-off and ``dfc_cluster`` does not. This release is made
from the clean ``make signoff`` of commit ``8a80f49``: a fresh clone, an empty build folder, 12 threads and the
locked limits beside it (:doc:`../runs/signoff_clean_8a80f49`). Its cluster, at the ECO stage (``7_eco``),
misses setup by 9.5 ps on one scan output, hold by 3.2 to 4.6 ps on one stall input, and the slew limit on 12
pins; two input ports lack their buffer. Every project check passes but flat timing, which fails with the same
two paths. Commits after ``8a80f49`` fix the scan output and the tiles' scan links at their cause (judged at
global route, not yet routed); the two port buffers and one tile-driven net are still open. The section Open
items below gives each miss with its figure and cause. ``signoff/pending`` is empty, so a sign-off run reads
SIGNOFF FAIL rather than OPEN.

What is delivered
-----------------

``make views`` writes the hand-off views of each level into ``build/views/dfc_tile`` and
``build/views/dfc_cluster``. The tile's views come from its routed database (``6_final``) and the cluster's from
its ECO stage (``7_eco``), which balances the clock tree again, repairs slew, setup and hold on the routed
cluster's extraction and then routes the whole cluster again.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``dfc_tile`` or ``dfc_cluster``)
     - Contents
   * - ``LEVEL.gds``
     - layout, with the tiles merged into the cluster's
   * - ``LEVEL.lef``
     - abstract, with every layer that the level uses blocked over its outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF, with the clock insertion on each clock pin
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without power pins, and with power pins and every tap, filler and decap
   * - ``LEVEL.spef``
     - parasitics from the flow's single extraction corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, with each port budget tied to a reference register of the same build

The tile's LEF and its three Liberty views are also committed in ``views/dfc_tile``, written by ``make
tile-abstracts``, and the tile's sign-off compares them with the built views. The release also holds the RTL
and its testbench, the constraints of each mode, the flow and sign-off configuration and the documents. How
you place, power, clock, constrain and test the cluster is in the Kumquat-DFC integration notes.

Rebuilding
----------

Every result is rebuilt from the checkout and the installed tools. ``make signoff NUM_CORES=12`` builds both
levels to GDS, the cluster's ECO included, runs ``signoff run --record`` at each level and then the project's
own checks. From an empty build folder it took 6 h 12 min at 12 threads for ``8a80f49``, with two 3-thread trials
beside it, most of it in the two detailed routes of the cluster (about 2 hours each). ``make views`` then writes the views from the
same databases. A stage is redone only when the content of its inputs changes.

Figures against the targets
---------------------------

Every figure comes from the clean run of ``8a80f49`` unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock, tile
     - 943 ps at SS, hold at FF
     - setup +16.8 ps, hold +8.5 ps
   * - Core clock, cluster
     - 943 ps at SS, hold at every corner
     - setup -9.5 ps at SS on 1 of 874 output endpoints; hold -3.2 ps (SS), -4.6 ps (TT), -3.6 ps (FF) on 1 or 2
       of 30,861 endpoints
   * - Port-register skew
     - 47.15 ps at SS
     - 31.1 ps; every port register within the limit
   * - Slew
     - 0.32 ns, and 60 ps at the tile's inputs
     - tile: no pin over; cluster: 12 pins over at SS (worst 353.3 ps; the tiles' ``scan_in[1]`` at 62.0 to 63.6 ps)
   * - Throughput
     - 128 MACs per cycle, 1 word per port per cycle
     - 128 MACs per cycle, 1.0 word per port per cycle (bench, both levels' goals pass)
   * - Die area
     - at most 98,400 µm²
     - 98,337 µm²
   * - Channels
     - at most 10 µm
     - 8.910 and 9.774 µm
   * - SLVT share
     - at most 35% of cells at each level
     - tile 8.4%, cluster 8.5%
   * - Static drop in sign-off, at the workload
     - tile 0.6%, top 1.8%
     - tile 0.184%, cluster 1.062%
   * - Static drop at 1.25 x peak
     - stack 3.0%, top 2.25%, tile 0.75%
     - stack 2.032% VDD and 2.127% VSS, top 1.619% and 1.698%, tile 0.413% and 0.429%
   * - Idle power
     - at most 15% of full load
     - 6.93% (9.825 mW against 141.865 mW, TT, extracted)
   * - Power at the workload
     -
     - tile 7.76 mW, cluster 80.82 mW (TT)
   * - LVS, DRC, routing, parasitics, gate simulation, rtl, equiv, clocks
     - pass
     - pass

Open items
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - Fix and its trial
   * - ``dfc_cluster`` setup, flat timing
     - -9.5 ps at SS on ``scan_out[13]`` (1 endpoint)
     - the scan order after the tree kept the output's port buffer at the south edge beside the chain's old last
       flop, while the chain now ended in the north band; the ECO recovered it only to -1.2 ps
     - ``97273be`` places that buffer beside its port: +25.6 ps in the flow's repair at global route, 1 hold
       buffer against 991, not routed (:doc:`../runs/scan_out_ports`)
   * - ``dfc_cluster`` hold, flat timing
     - -3.2 to -4.6 ps on ``stall_south_in[0]`` to ``u_stall_south.enabled_stall[0]`` at every corner
     - the port has no input buffer (next row), so its short wire meets a late capture clock, and the whole
       re-route took the path below the ECO's 10 ps hold margin
     - open
   * - ``dfc_cluster`` electrical, port buffers
     - ``stall_south_in[0]`` and ``stall_north_in[3]`` meet logic directly
     - both lost their port buffer within the global placement stage, where the pack of ``a8a5f30`` takes out the
       timing-driven placement's ``wire*`` buffers (its ``remove_buffers`` on 2,230 names reported 9,121
       removed); nothing restores it
     - open
   * - ``dfc_cluster`` slew
     - 12 pins over at SS: behind ``stall_north_in[3]`` (353.3 ps), on ``tile_error[5]`` (340.8 ps), the eight
       tiles' ``scan_in[1]`` (62.0 to 63.6 ps against 60 ps), one buffer input (321.1 ps)
     - unbuffered port and tile-driven nets: OpenROAD's design repair does not buffer a net that a tile drives,
       and the pack removed the buffers that had stood on ``tile_error[5]``; chain 0's output pin carries 7.6 fF
       in the current tile's view
     - ``ae97b8f`` buffers each tile scan input that a tile drives (19.8 to 21.3 ps at global route, not routed);
       the port and ``tile_error[5]`` are open

The release is signed off only when one clean ``make signoff`` gives SIGNOFF PASS at both levels, followed by
``signoff run --release`` at each, and the project's own checks pass.
