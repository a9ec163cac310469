Tile signed off
===============

``signoff run signoff/dfc_tile.toml --record`` ran on the rebuilt tile (``6_final`` of
:doc:`tile_rebuild_frozen`) at 4 threads, from commit 085799d, whose testbench is the one that catches the
mutant survivors of three draws. It took 22 minutes and ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 488 s
   PASS  slack        30 of 30 items passed, 490 s
   PASS  rtl          5 of 5 items passed, 922 s
   PASS  drc          3 of 3 items passed, 1245 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
           note: 11807 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1291 s
   SIGNOFF PASS dfc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A run of the same database a few minutes earlier, before the stale rows for slack, slew and the RTL had left
``signoff/pending``, passed every check but failed on those rows alone ("nothing fails under the pending
row"), so the rows were removed and the run repeated with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run (201a367)
     - This run (085799d)
   * - Cells at synthesis
     - 31,037
     - 26,176
   * - Die
     - 9,553 um2 (97.74 um square)
     - 8,577 um2 (92.61 um square)
   * - Cell area
     - 4,689 um2
     - 4,621 um2
   * - Setup slack, SS
     - -3.6 ps
     - +13.4 ps
   * - Hold slack, FF
     - -4.3 ps
     - +8.6 ps
   * - Worst slew, scan enable
     - 0.349 ns against 0.32 ns
     - within the limit
   * - Power at the workload (TT)
     - 9.54 mW
     - 7.73 mW
   * - Verdict
     - SIGNOFF FAIL, 7 checks
     - SIGNOFF PASS

Five mutants survive the draw of this run (four of 30 and one of 20 in control logic), within the bars.
They are listed in the run's notes, among them a constant bit of the FIFO write enables and the reset of the
south FIFO's overflow flag, and are left for better tests.

Not checked
-----------

The deck ran on 36 of the tile's 100 windows, as sign-off draws them. The tile is tested through the
cluster's testbench, and a hold margin of 4 to 6 ps is lost inside a block in flat timing, which the
cluster's flat timing run will show. The tile's own drop maps (``make ir-map``) were not rerun.
