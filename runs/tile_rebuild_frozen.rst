Tile rebuilt from the frozen RTL
================================

The first routed tile (:doc:`tile_route_first`) predated the last tile RTL change, so sign-off's rtl check
failed on it, and its FIFO flops sat outside the inferred clock gates. Since the RTL freeze the staging FIFO
entry enables come from the write count register, so ``CLOCK_GATE_EXCLUDE`` was dropped and every FIFO
entry shares a gate again. The repair margins were raised by what sign-off had found beyond the flow on the
first tile: hold margin 12 ps (was 6), setup margin 5 ps (was 0) and a slew margin of 15%, since sign-off
read 0.35 to 0.37 ns on one scan enable branch that the flow had held to 0.32 ns.

The run is commit c6f1ef8, at 8 threads, from synthesis to GDS in one ``make tile-final``.

Results
-------

.. code-block:: text

   logic 21047
   flops 5052
   clock_gates 77
   total 26176
   Tile: 3578.6 um2 synthesized, 4652.1 um2 planned, core 90.450 um square, die 92.610 um, 56.9% planned utilization

Placement read +77.6 ps of setup at the slow corner with ideal clocks. After the tree and its repair the
worst setup endpoint was the test enable of the wavefront gate (``u_wavefront_gate.u_icg/SE``, -15.5 ps at
global route), which only the flow times, because sign-off holds ``test_mode`` at 0 in the functional mode
and at 1 in shift. Global routing had no overflow:

.. code-block:: text

   M2              135313         62782           46.40%             0 /  0 /  0
   M3              225809         88915           39.38%             0 /  0 /  0
   M4              228330         56140           24.59%             0 /  0 /  0
   M5              242928         24452           10.07%             0 /  0 /  0
   M6              168878          1887            1.12%             0 /  0 /  0
   Total          1001258        234176           23.39%             0 /  0 /  0

Detailed routing took 56 minutes and ended clean (8,027, 859, 542 and 31 violations after the first four
passes, then 0). ``make tile-timing TILE_REPORT_STAGE=6_final`` reads the extracted ``6_final.spef``:

.. code-block:: text

   6_final slow setup_wns 11.2 ps setup_tns 0.0 ps hold_wns 25.3 ps
   6_final fast setup_wns 188.2 ps setup_tns 0.0 ps hold_wns 3.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed tile (201a367)
     - Rebuilt tile (c6f1ef8)
   * - Cells at synthesis
     - 31,037
     - 26,176
   * - Die
     - 97.74 um
     - 92.61 um
   * - Cell area after routing
     - 4,689 um2 (51.7%)
     - 4,655 um2 (57%)
   * - Router violations
     - 0
     - 0
   * - Setup WNS, slow, flow's reading of the SPEF
     - -11.6 ps
     - +11.2 ps
   * - Hold WNS, fast, flow's reading of the SPEF
     - -7.3 ps
     - +3.8 ps

.. image:: dfc_tile_6_final.png
   :width: 60%

The routed tile, one colour for each unit: the staging FIFOs against their own edges, the MAC row across
the middle and the route table and schedule at the north-east corner, beside the control pins.

Not checked here
----------------

The flow's reading above loads both corners with one SPEF. Sign-off's whole run on this database is
recorded in :doc:`tile_signoff_second`.
