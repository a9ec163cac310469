Kumquat-DFC integration notes
=============================

The Kumquat-DFC cluster is delivered as one hardened block, ``dfc_cluster``,
with its eight ``dfc_tile`` instances inside. The accelerator places 48 of
them, joins neighbors through their operand and stall ports, and threads all
48 on one register ring. These notes give what you need to place and connect
the block, to drive it from a ring controller and to compile schedules for
it. Ports and registers are specified in the Kumquat-DFC interface, and the
derivations behind the numbers below are in the Kumquat-DFC specification.

Placing the cluster
-------------------

The outline is 430.002 x 228.690 µm, as built with the signed-off tile. The LEF
view of the cluster is the reference. Place each cluster in R0, because the pin order and the rail of each
bump assume it.

The cluster routes signals on M1 to M7 and uses M8 and M9 for power only, so
no chip signal may cross it. Operand and stall pins for each boundary stream
sit on the die edge in front of the tile that owns the stream. The clock,
reset, ring and test pins sit together in the middle of the north edge. Pins
of opposite edges are in matching positions. ``operand_south_out`` of one
cluster lies at the same x as ``operand_north_in`` of a cluster placed
directly below it, and ``operand_east_out`` at the same y as
``operand_west_in`` of a cluster placed directly to its east.

Bumps
-----

The cluster expects a bump at every point of a 50 µm lattice that starts
25 µm in from its lower-left corner, with VDD and VSS alternating in both
directions and VDD at (25, 25) µm, wherever a 20 µm pad fits inside the
outline. With the outline above that is 8 columns and 4 rows, 16 bumps per
rail. Coordinates are from the cluster's lower-left corner.

========= ===== ===== ====== ====== ====== ====== ====== ======
y \\ x    25    75    125    175    225    275    325    375
========= ===== ===== ====== ====== ====== ====== ====== ======
175       VSS   VDD   VSS    VDD    VSS    VDD    VSS    VDD
125       VDD   VSS   VDD    VSS    VDD    VSS    VDD    VSS
75        VSS   VDD   VSS    VDD    VSS    VDD    VSS    VDD
25        VDD   VSS   VDD    VSS    VDD    VSS    VDD    VSS
========= ===== ===== ====== ====== ====== ====== ====== ======

Because the outline is not a multiple of the bump pitch, neighboring clusters
do not continue one regular lattice. When two clusters abut, the bumps across
the seam are 80.0 µm apart in x (430.002 + 25 - 375) and 78.7 µm apart in y
(228.690 + 25 - 175), which keeps the 50 µm minimum. The lattice has an even
number of columns and of rows, so the rails alternate across both seams.
The cluster's IR analysis takes these bumps as its only sources
and allows 1.8% of the supply from the bumps to the tile pins. The drop above
the bumps belongs to the package.

Port budgets
------------

Every operand and stall port is launched and captured by a register on
``clk``, and the ring ports by registers on ``ring_clk``. Times are counted
from the mean clock arrival at the registers, with the 28 ps setup
uncertainty inside each budget.

================== ================================================ ========
Cluster ports      Path in the neighbor                             Budget
================== ================================================ ========
``operand_*_in``   from its clock to the pin                        535 ps
``operand_*_out``  from the pin to its register, setup included     380 ps
``stall_*_in``     from its clock to the pin                        490 ps
``stall_*_out``    from the pin to its register, setup included     425 ps
``ring_in_*``      from its clock to the pin                        2.5 ns
``ring_out_*``     from the pin to its register, setup included     2.5 ns
================== ================================================ ========

For the core ports these budgets add up to a full cycle (535 + 380 = 490 +
425 = 943 - 28 = 915 ps). They leave no time for a wire between two clusters,
nor for clock skew between them. The inside paths are usually shorter than
their budgets, since each input pin feeds a register in the band beside it,
but you must confirm each connection between clusters in chip-level timing
with the cluster's Liberty views and the real wire and clock arrival. The
same holds for a block that is not a cluster, such as a memory interface at
the edge of the array.

Clocks and resets
-----------------

``clk`` is 943 ps and ``ring_clk`` 5 ns, and the two are asynchronous. Clusters
that exchange streams need ``clk`` with the same mean arrival at their
registers. Every cluster has the same insertion delay, given in its Liberty
view. Balancing the arrival at the ``clk`` pins of the clusters is therefore
enough.

Each reset is active low and asynchronous, and must be held low for at least
four ``ring_clk`` cycles (20 ns). Assert both resets together at power-up. A
core reset alone is how you recover from a schedule error (``STATUS.overfill``).
It keeps the route tables but returns the other registers to their reset
values. Write ``SCHEDULE_LAST``, ``DESKEW_ENABLE`` and ``STALL_ENABLE`` again
and restart the schedule. A
ring reset alone leaves the wavefront running. While a cluster's core reset
lasts, its stall outputs are high and its valid outputs low. Its neighbors
then stop sending to it and see nothing from it.

Stall protocol
--------------

A word is marked by its valid bit in exactly one cycle. A cycle with nothing
to send carries no word, and a word is not repeated. The order of the words
in a stream is their meaning.

As a receiver, the cluster accepts each word that arrives, stalled or not.
It raises the ``stall_*_out`` bit of a stream when that stream's deskew buffer
reaches 12 words (``SKEW_HIGH``), with the timing given in the Kumquat-DFC
interface, section Operand streams. A sender that samples the stall high at
edge t may still deliver words at edges t, t+1 and t+2, and must deliver none
from t+3 until it has sampled the stall low. A sender that breaks this rule
overflows the buffer, and the lost word is recorded in ``STATUS``.

As a sender, the cluster keeps the same rule. After it samples a
``stall_*_in`` bit high at edge t, its words reach you at edges t, t+1 and
t+2 at the latest. A receiver that is not a cluster must therefore raise its
stall with room for four more words, the one arriving at the edge its stall
register rises and the three that follow. Its stall output must be a register.

A boundary that has no neighbor is tied off: ``operand_*_in_valid`` low and
``stall_*_in`` low, with the stream's bits clear in ``DESKEW_ENABLE`` and
``STALL_ENABLE``.

Schedule rules
--------------

The compiler must keep these rules. Of them, the hardware detects only a
full staging FIFO (``STATUS.overfill``) and a second ring request (``BUSY``).

#. A stream between two clusters that depend on each other must send each
   boundary word at least ``LOOKAHEAD`` = 6 slots before the slot in which
   the other cluster reads it, throughout the schedule. Otherwise both
   clusters can freeze each other for good. Slots are counted from the start
   of each schedule.
#. A staging FIFO between tiles must never hold ``FIFO_HIGH`` = 4 words. Up
   to three words can wait in one.
#. A slot that reads a result word must come at least 3 slots after the
   drain that fills it.
#. ``SCHEDULE_CONTROL`` is written only while ``RUN_CONTROL.run`` is 0.
#. The ring controller keeps one request on the ring at a time.

Rule 1 makes sure that the clusters start, but one word per cycle needs a
lead of at least ``LOOKAHEAD`` + 1 = 7 slots, and the compiler must keep it on
every stream that is to run at full rate. A boundary word must be written into
the reader's deskew buffer no later than the edge at which its pop enters the
look-ahead window, and it takes one edge to cross. The testbench run
``test=loopback`` returns each word from a neighbor 4 cycles after it leaves,
and its loop holds one word per cycle with a round-trip lead of 11 slots
(4 + 7) but carries only 132 words in 200 cycles with 10.

A word takes 2 cycles from one tile's input port to the next tile's, and 4
cycles across a cluster edge into an empty deskew buffer. Up to 11 words can
wait in a deskew buffer for alignment. A 12th raises the stall and slows the
sending cluster.

Why the lead is six slots
~~~~~~~~~~~~~~~~~~~~~~~~~

A frozen cluster whose next slot is N holds the entries of slots N to N+5 in
its look-ahead window, and a shortfall on any pop among them keeps it frozen.
Suppose clusters A and B are frozen, each waiting for a word from the other,
with A's next slot N\ :sub:`A` and B's next slot N\ :sub:`B`. The word that A
waits for is read by A no later than N\ :sub:`A` + 5, and B has not sent it,
so it is sent in a slot of B no earlier than N\ :sub:`B`. With a lead of 6,
N\ :sub:`B` <= N\ :sub:`A` + 5 - 6 = N\ :sub:`A` - 1. The same argument for
B gives N\ :sub:`A` <= N\ :sub:`B` - 1, and both cannot hold, so at least one
of them runs.

Here is a case that fails with a lead of 4. Clusters A and B lie side by
side. Each sends a word to the other in slot 10 and reads the other's word in
slot 14. A stall from a third cluster, or a stop over the ring, freezes both
while slot 10 is next in each. Both windows then hold slots 10 to 15, so each
deficit counts the pop of slot 14, and neither deskew buffer holds that word
because slot 10 has not run in either cluster. When the outside cause clears,
both shortfalls remain. Neither cluster runs slot 10, and ``FREEZE_CAUSE``
shows a shortfall in both for good. With the reads in slot 16 or later, the
pops are outside the windows while slot 10 is next. Both clusters run slot
10, and each word reaches the other cluster before its read is due.

At the start of a schedule the same failure appears with a lead of 2 or less.
The window fills with slots 0 to 5 before slot 0 runs, and a read in slot 2 or
earlier freezes the cluster before its own send in slot 0.

Register ring
-------------

The ring is a chain of the 48 cluster nodes and the controller, on
``ring_clk``. Each node registers every word it passes, so a word moves one
node per cycle. A request names its cluster by the number of nodes it must
pass first. Number the clusters from 0, starting with the node that takes the
controller's output, and set ``hops`` to that number (0 to 47, in a 6-bit
field). Each node that passes a request decrements ``hops``, and the node
that receives it with ``hops`` at 0 takes it off the ring. The response
travels on through the remaining nodes, with bit 63 set so that no later node
takes it as a request. It reaches the controller after about 48 ring cycles
in all, plus the clock crossing for a ``DONE`` response.

=============================================================== ===========================
Access                                                          Ring word
=============================================================== ===========================
Write 1 to ``RUN_CONTROL`` of cluster 5 (hops 5, target 15)     ``0x45F0_0000_0000_0001``
The response, with status ``DONE``                              ``0xC0F0_0000_0000_0001``
=============================================================== ===========================

Target 8 writes all eight tiles of a cluster at the same edge, and target 15
is the top. A controller should time out a request that gets no response,
because a ring reset in any node drops the words passing it. Sending the same
write again is safe, since each writable register takes a value and a second
restart while stopped has the same effect as the first. A ``NOT_READY``
response means that the cluster's core domain was in reset, and nothing was
applied.

Deliverable views
-----------------

The repository's Makefile builds these views from the routed databases.

============ ============================================================
View         Contents
============ ============================================================
GDS          ``dfc_cluster`` with the tiles merged in
LEF          abstract of ``dfc_cluster``, and of ``dfc_tile`` for the
             cluster's own use
Liberty      timing models of both levels at SS (0.63 V, 100 C), TT
             (0.70 V, 25 C) and FF (0.77 V, 0 C)
Netlist      Verilog, hierarchical, with the eight ``dfc_tile`` instances
SPEF         parasitics of each level at each corner
SDC          constraints of both levels in the ``func`` and ``shift``
             modes, with the port delays above
============ ============================================================
