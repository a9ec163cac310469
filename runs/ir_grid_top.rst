Top grid from the bumps to the tile pins
========================================

The cluster's grid feeds the eight tiles from the bumps through M9 and M8, which carry power only, down to
the M7 straps that land on the tiles' M6 pins, and feeds the band logic through M7, M6, M5 and the M1 and
M2 rails. The first grid had one VDD and VSS pair of 1.6 um straps on M8 and on M9 for each 50 um bump
pitch. The drop maps of the placed estimate (:doc:`ir_map_placed`) read 9.38% (VDD) and 7.75% (VSS) at the
top, against the specification's 2.25% at 1.25 times the peak workload.

The grid now has ten VDD and VSS pairs on M8 and on M9 in each bump pitch (1.5 um wide, 1.0 um apart,
5.0 um pitch), with a pair still centred under every row and column of the bump lattice. Each 20 um pad
covers four straps of its own rail on each layer, and its current enters at the 16 crossings of those
straps. M5, M6 and M7 keep their widths and pitches, and only the M5 offset moved (2.7 to 0.5 um). No
strap was added below M8.

How it was measured
-------------------

The cluster was built in a work folder of its own from the tile views of placement stamp 60951a1792b5c355
and placed with the new grid (placement stamp ab8b3f85c53f35b4, outline 430.0 x 228.7 um, 16 bumps a rail).
The old grid was measured on the placement before it (stamp c93b91e74d196e8f), and grid candidates were
rebuilt on copies of it in scratch sessions (``pdngen -ripup``, the candidate script, ``pdngen``). Every
figure uses the solver, layer resistances and feed points of ``make ir-map``. There is no workload dump of
these databases, so the currents take the totals of the placed power run (:doc:`power_ratio_placed`) at
1.25 times: 12.1 mW for each tile and 21.6 mW for the top's own cells. The top's share goes to its cells in
proportion to their STA power at a low default activity, which weights flops and clock gates.

Cause
-----

Two things in the grid and two in the script's model made up the 9.4%.

- M8 and M9. With one 1.6 um pair a pitch, each rail's mesh on the two layers acts as a sheet of about
  11 ohm a square (0.36 ohm a square over 3% of the area), and each bump's 11.7 mA crossed up to 50 um of
  it. Replacing them alone took the worst drop from 5.94% to 2.69% (with 21.2 mW in the top).
- West and east band rails. The rows there stop at the tile halo, so the M5 pair at x = 14.7 um, inside
  the halo, met no rail, and the rows beside the west tiles were fed from one end over 9.2 um of M1 and M2.
  The new offset puts two M5 pairs inside the west band's rows and one in the middle of the east band's.
- The script gave every cell 2.25 times its power, not 1.25. ``analyze_power_grid`` adds a power set by
  ``set_pdnsim_inst_power`` to the cell's own STA power. On the placed tile, setting every cell to its own
  power doubled the drop while the reported total stayed the same:

  .. code-block:: text

     Total power      : 5.37e-03 W
     Worstcase IR drop: 5.17e-03 V
     Percentage drop  : 0.82 %
     sta total 0.0053717032242180385
     Total power      : 5.37e-03 W
     Worstcase IR drop: 1.03e-02 V
     Percentage drop  : 1.64 %

- The solver draws a block's current at the middle of each of its pin shapes. Each tile's 19 mA therefore
  ran along its 90 um M6 pin straps to their centres. With the new M8 and M9 and only the tiles drawing, the
  worst drop was 1.78%, and 0.27% with M6 set near zero resistance. Inside the tile the current is drawn all
  along the straps by the tile's M5 grid.

``scripts/ir_map.tcl`` now gives each cell the difference between 1.25 times its power and its own power,
and places small load cells (0.4 um of M6 pin each) along every tile supply strap at the tile's 5.4 um M5
pitch, which share the tile's current while the tile instance draws nothing. The instance check now
counts a cell with any supply pin left open. ``scripts/ir_map.py`` takes the cluster's work folder and the
tile views as options (``--cluster-work``, ``--tile-views``), and ``scripts/bump_sources.py`` lists the
crossings under each pad for the new straps (256 points a rail), which ``signoff/dfc_cluster.toml`` now
holds.

Results
-------

.. code-block:: text

   Worstcase IR drop: 3.81e-02 V     (old grid, VDD)
   Worstcase IR drop: 3.47e-02 V     (old grid, VSS)
   Worstcase IR drop: 1.41e-02 V     (new grid, VDD)
   Worstcase IR drop: 1.25e-02 V     (new grid, VSS)

.. list-table::
   :header-rows: 1

   * - Grid and model
     - VDD worst
     - VSS worst
     - Cells, 99th percentile (VDD)
     - Tile pins, worst (VDD)
   * - Old grid, old model, earlier outline (:doc:`ir_map_placed`)
     - 9.38%
     - 7.75%
     - 7.05%
     - n/a
   * - Old grid, corrected model
     - 6.05%
     - 5.50%
     - 4.79%
     - 4.72%
   * - New M8 and M9 only, M5 offset 2.7 um
     - 2.69%
     - 2.76%
     - 1.32%
     - 0.92%
   * - New grid, rebuilt on the old placement
     - 1.90%
     - 1.83%
     - 1.35%
     - 0.92%
   * - New grid, placed by the flow
     - 2.24%
     - 1.98%
     - 1.10%
     - 0.88%

The two middle rows were taken with 21.2 mW in the top's cells, the others with 21.6 mW. The limit is
2.25% at 1.25 times peak.

.. image:: ir_grid_top_VDD.png
   :width: 100%

The tiles now read under 1.2% at their pins, and the worst spot is a group of deskew flops and clock
gates in the east band at x = 417.6 um, y = 110.4 um, beside the channel. The east band's rows are 12 um
long with one M5 pair in their middle, and setting M1 and M2 near zero resistance took that spot from
2.16% to 0.91% (21.2 mW in the top), so the margin of 0.01 points rests on the rail length in that band.
One more M5 pair running the height of the east band (x = 417.3 um), rebuilt on the same placement, read
1.50% on VDD. It is left out because it adds M5 strap density, which the routing of the bands may not
afford.

Not checked
-----------

``make ir-map`` was not run end to end, because ``make power-ratio`` copies and simulates the databases of
``build/dfc_tile`` and ``build/dfc_cluster`` and there is no power run of this database. The new
``scripts/ir_map.tcl`` was run on the flow-built database with an activity dump that annotates nothing, so
each top cell took the default activity (38.6 mW in all at 1.25 times, 1.8 times the workload's). It read
3.95% (VDD) and 3.45% (VSS), with the worst at the same east band spot, which shows how much that spot
depends on the band's activity. The same run on the old grid read 9.68% (VDD).

The new straps follow the deck's width and spacing rules for M8 and M9 (at most 2 um wide, 1 um apart) and
use the same via rules as the first grid, but neither the router's checker nor sign-off's DRC has seen
them. The moved M5 straps have not been through global routing. Current density, the clock tree, repair
buffers and routed wires are not in these figures, and sign-off's own drop check needs the routed
cluster. The tile level was not run again, although its cells were also counted at 2.25 times their power
in the earlier record.
