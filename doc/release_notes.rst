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
from the clean ``make signoff`` of commit ``da37206``: a fresh clone, an empty build folder, 12 threads and the
locked limits beside it (:doc:`../runs/signoff_clean_da37206`). Its cluster, at the ECO stage (``7_eco``),
misses setup by 4.7 ps on one endpoint and the slew limit on two pins, and the tile misses its share of the
drop in the project's own map. Commits after ``da37206`` change the tile's power grid, the cluster's unit
packing and the ECO's margins to fix these, and none of them has been through a whole run. Every check that
fails stands in ``signoff/pending`` with its figure and cause, and the section Open items below repeats them.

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
own checks. From an empty build folder it took 6 h 8 min at 12 threads for ``da37206``, with other work sharing the
machine, most of it in the two detailed routes of the cluster. ``make views`` then writes the views from the
same databases. A stage is redone only when the content of its inputs changes.

Figures against the targets
---------------------------

Every figure comes from the clean run of ``da37206`` unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock, tile
     - 943 ps at SS, hold at FF
     - setup +13.4 ps, hold +8.6 ps
   * - Core clock, cluster
     - 943 ps at SS, hold at FF
     - setup -4.7 ps at SS on 1 of 30,918 endpoints, hold +3.3 ps at FF
   * - Port-register skew
     - 47.15 ps at SS
     - every port register within the limit
   * - Slew
     - 0.32 ns
     - tile: no pin over; cluster: 2 pins over (347.4 and 331.7 ps at SS)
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
     - tile 8.4%, cluster 8.4%
   * - Static drop in sign-off, at the workload
     - tile 0.6%, top 1.8%
     - passes at both levels
   * - Static drop at 1.25 x peak
     - stack 3.0%, top 2.25%, tile 0.75%
     - stack 2.449% VDD and 2.624% VSS, top 1.683% and 1.873%, tile 0.767% and 0.751% (over)
   * - Idle power
     - at most 15% of full load
     - 7.00% (9.897 mW against 141.294 mW, TT, extracted)
   * - Power at the workload
     -
     - tile 7.73 mW, cluster 80.42 mW (TT)
   * - LVS, DRC, routing, parasitics, gate simulation, rtl, equiv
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
   * - ``dfc_cluster`` setup
     - -4.7 ps at SS on 1 endpoint (``u_config_bus.config_address[1]`` to ``u_top_registers.south_read[3]``)
     - the ECO's whole re-route cost the path at least 17.8 ps against its edit stage's +13.1 ps
     - the ECO keeps 25 ps of setup in hand (hold repair down to 20 ps); its edit stage on a copy of the routed
       cluster leaves +22.4 ps, not yet routed
   * - ``dfc_cluster`` slew
     - 2 pins over 320 ps (347.4 and 331.7 ps at SS)
     - the same re-route grew their nets' slew by up to 20% over the edit stage's 10% margin
     - the ECO keeps 25% of slew in hand, not yet routed
   * - flat timing (the project's check)
     - -4.7 ps at SS, the sign-off path above
     - as setup
     - as setup
   * - drop map (the project's check)
     - tile 0.767% VDD and 0.751% VSS at 1.25 x peak against its 0.75% share
     - the tile's clock root buffers beside its clock pin, whose current runs up to 2.7 um along the M1 and M2
       rails to an M5 strap
     - ``a51835a`` puts the tile's M5 straps every 2.7 um: the tile's own study falls from 0.757% to 0.357% and
       the tile signs off; the cluster on the new tile needed the pack fix of ``a8a5f30`` (tree stage -29.0 ps),
       neither routed

The release is signed off only when one clean ``make signoff`` gives SIGNOFF PASS at both levels, followed by
``signoff run --release`` at each, and the project's own checks pass.
