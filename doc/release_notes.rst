Release notes
=============

Release 1.0
-----------

Kumquat-DFC 1.0 hands off ``dfc_cluster``, a 2 x 4 array of the hardened core tile ``dfc_tile`` under a top
level of its own logic, in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C). Each tile has four 64-bit neighbor
ports with staging FIFOs, a 32-entry route table that sets a 5 x 5 crossbar in every cycle, and a row of 16 INT8
multiply-accumulate lanes. The top holds the stall tree, twelve deskew buffers, the register ring node and the
root clock-gate control.

The design is not signed off. ``dfc_tile`` passes sign-off, also with the release bars (``--release``), and
``dfc_cluster`` does not. This release is made from the best routed cluster, its ECO stage (``7_eco``) in the
working ``make signoff`` of commit ``8e9c781`` at 12 threads (:doc:`../runs/signoff_working_8e9c781`). That run
is not a clean one. The tile's stages were taken by their content hashes from the clean run of ``5b2dbad``, and
the cluster's stages up to ``6_final`` from the clean run of ``9c474eb``, whose inputs to those stages are the
same. The ECO, both sign-off runs and the project's checks ran anew. Commits after ``8e9c781`` change the ECO
script, the sign-off configuration's crossing list, the flat-timing script, the records and the documents, and
none of them has been through a whole run. A clean ``make signoff`` of ``fc4bd35`` from an empty build folder
repeated the tile's sign-off figures exactly and was stopped in the ECO's route
(:doc:`../runs/signoff_clean_fc4bd35`). Every check that fails stands in ``signoff/pending`` with its figure and cause, and the
section Open items below repeats them.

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
own checks. From an empty build folder it takes about one hour for the tile and six for the cluster at 12
threads, most of it in the two detailed routes of the cluster. ``make views`` then writes the views from the
same databases. A stage is redone only when the content of its inputs changes.

Figures against the targets
---------------------------

Every figure comes from the working run of ``8e9c781`` unless named otherwise.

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
     - setup -103.1 ps at SS on 12,556 of 30,918 endpoints, hold -2.0 ps at FF on 1 endpoint
   * - Port-register skew
     - 47.15 ps at SS
     - 89.6 ps, 1 of 12,606 registers over (the head flop of chain 13); every deskew storage register within
   * - Slew
     - 0.32 ns
     - no pin over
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
     - tile 8.4%, cluster 7.7%
   * - Static drop in sign-off, at the workload
     - tile 0.6%, top 1.8%
     - passes at both levels
   * - Static drop at 1.25 x peak
     - stack 3.0%, top 2.25%, tile 0.75%
     - stack 2.481% VDD and 2.656% VSS, top 1.714% and 1.905%, tile 0.767% and 0.751% (over)
   * - Idle power
     - at most 15% of full load
     - 6.94% (9.891 mW against 142.561 mW, TT, extracted)
   * - Power at the workload
     -
     - tile 7.73 mW, cluster 81.68 mW (TT)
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
     - -103.1 ps at SS on 12,556 endpoints, port inputs into deskew storage
     - the ECO read its constraints before its clock balance moved the register that the port budgets count
       from, and its hold repair padded the port paths with 1,832 buffers
     - ``d33a477`` reads them again after the balance. Its edit stage on a copy of the routed cluster leaves
       setup +13.1 ps and FF hold +10.0 ps with 438 hold buffers, not yet routed
   * - ``dfc_cluster`` hold
     - -2.0 ps at FF on one scan link inside a deskew buffer
     - repaired against the same stale reference
     - as setup
   * - ``dfc_cluster`` port skew
     - the head flop of chain 13, 89.6 ps before the mean at SS
     - its scan input is a port, and its clock leaf lies outside the groups that the ECO balances
     - none yet
   * - ``dfc_cluster`` crossings
     - 16 unlisted crossings from ``scan_in`` into the tiles' scan inputs
     - the functional false path makes sign-off take those inputs as asynchronous
     - a ``static`` entry (``d33a477``) passes the crossings check on this run's layout
   * - flat timing (the project's check)
     - -297.8 ps at SS from ``scan_in[12]`` into a tile
     - the false path names the tiles' pins with ``-to``, which a flat netlist does not treat as endpoints
     - none yet
   * - drop map (the project's check)
     - tile 0.767% VDD and 0.751% VSS at 1.25 x peak against its 0.75% share
     - the tile's clock delay buffers
     - none yet

The release is signed off only when one clean ``make signoff`` gives SIGNOFF PASS at both levels, followed by
``signoff run --release`` at each, and the project's own checks pass.
