Scan outputs beside their ports, scan links into a tile
======================================================

The clean run of ``8a80f49`` (:doc:`signoff_clean_8a80f49`) read setup -61.5 ps at global route in the flow's own
repair, and the worst path was the scan output of chain 13. The path, timed by ``sta`` on that run's
``5_1_grt.odb`` (flow constraints, slow corner, global-route parasitics):

::

   gen_deskew[2].u_deskew.read_data[57]  (295.6, 213.8)  clock 638.9 ps, QN 724.5 ps
   wire12665                             (283.1, 214.4)
   wire12664                             (276.0, 116.4)
   wire12663                             (269.0, 112.3)
   wire18679                             (216.5,  89.4)
   wire12662                             (261.3,  14.3)
   wire9640                              (255.6,  14.3)  slew at the port 304.4 ps, wire 101.0 ps
   scan_out[13]                          (230.4, 228.5)  arrival 1162.7 ps, required 1076.3 ps
   slack -86.3 ps

The scan output runs from the north band to the south edge and back: about 550 um of wire for a flop 80 um
from its port.

Cause
-----

The tree stage orders each top segment again by clock leaf and ends it with the flop nearest the port
(``flow/scripts/scan_order.tcl``). Where the port already had a buffer of its own, the script kept that buffer
and moved only its input to the new last flop, and the buffer stayed where placement had put it, beside the
segment's last flop before the tree. At placement, chain 13 ended on ``gen_deskew[6]`` in the south band, so its
port buffer ``wire9640`` stood at (255.7, 28.7); after the new order the chain ended on ``gen_deskew[2]`` in the
north band, and the design repair buffered the link from there down to the old buffer. On the same database 14 of
the 17 port buffers stood 117 to 251 um from their ports.

Fix
---

The kept buffer is now moved beside its port, as a new one always was. The design repair that follows the new
order then buffers the link from the last flop to the port.

Trial
-----

A copy of the run's placed cluster (``3_place.odb``, the same tile views) ran the tree stage and the global route
stage with the fix, straight through the flow's own steps at 3 threads (so its results are not bit for bit those
of a 12-thread run), beside the run's detailed route:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - run of ``8a80f49``
     - trial with the fix
   * - port buffers further than 3 um from their port
     - 14 of 17 (117 to 251 um)
     - 0 of 17
   * - tree stage, setup and hold (placement parasitics)
     - -23.4 ps, -68.7 ps
     - -23.5 ps, -68.8 ps
   * - flow repair's final setup WNS (its 30 ps margin)
     - -61.5 ps, scan_out[13]
     - +25.6 ps
   * - hold buffers inserted at global route
     - 991
     - 1
   * - wire length
     - 604,055 um
     - 602,212 um
   * - global-route overflow
     - 0
     - 0
   * - ``sta``, flow constraints, slow corner: setup, hold
     - -86.3 ps (scan_out[13]), +4.6 ps
     - +3.8 ps (operand_south_out_valid[0]), -1.1 ps

The trial was not routed in detail. The fix is in the commit after ``8a80f49`` and needs a clean run.

Scan links back into a tile
---------------------------

The ECO's edit stage of the same run left 8 pins over their slew limit, one on each tile: ``scan_in[1]`` at 62.1
to 63.7 ps against the 60 ps that the tile's view sets on every input. Each tile's chain 0 continues into its
chain 1 by a net from the tile's ``scan_out[0]`` to its ``scan_in[1]``, about 1 um away on the same edge, and the
tile's view of ``a51835a`` gives that output pin 7.6 fF of its own (6.1 fF in the view before), so the edge at the
input follows the tile's weak drive into about 9.5 fF. Neither the route stage's design repair nor the ECO's
buffers a net that a tile drives. ``sta`` on the first trial's ``5_1_grt.odb`` read the same 8 pins at 63.3 to
64.4 ps (func mode, slow corner); chain 2's link into ``scan_in[3]`` reads 15.6 to 16.6 ps.

The tree stage now puts a buffer beside each tile scan input that a tile drives, as it does for the stall links
between tiles (16 buffers). The trial's tree and global-route stages, run again from the same placed database with
both fixes (3 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - first trial (port buffers only)
     - second trial (with the scan link buffers)
   * - ``scan_in[1]`` of the eight tiles (sta, func, slow)
     - 63.3 to 64.4 ps, all 8 over 60 ps
     - 19.8 to 21.3 ps
   * - slew and capacitance violators (sta, func, slow)
     - 8
     - 0
   * - flow repair's final setup WNS (its 30 ps margin), hold buffers
     - +25.6 ps, 1
     - +25.5 ps, 1
   * - ``sta``, func, slow corner: setup, hold
     - +3.8 ps, +14.8 ps
     - +8.4 ps, +15.2 ps
   * - wire length, overflow
     - 602,212 um, 0
     - 602,357 um, 0

Not routed in detail.
