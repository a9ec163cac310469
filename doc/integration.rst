Kumquat-DFC integration notes
=============================

The Kumquat-DFC cluster is delivered as one hardened block, ``dfc_cluster``,
with its eight ``dfc_tile`` instances inside. The accelerator places 48 of
them, joins neighbors through their operand and stall ports, and threads all
48 on one register ring. Ports and registers are specified in the Kumquat-DFC
interface, and the derivations behind the numbers below are in the
Kumquat-DFC specification.

Hand-off views
--------------

``make views`` builds the views of both levels from their signed-off
databases into ``build/views/dfc_cluster`` and ``build/views/dfc_tile``. The
tile's views come from its routed database (``6_final``). The cluster's come
from its ECO stage (``7_eco``), which takes the routed cluster, balances its
clock tree again and repairs slew, setup and hold on the routed database's
own extraction, and then routes the nets that the repair changed. With
``CLUSTER_VIEW_STAGE=6_final`` the cluster's views are written from the routed
cluster without the ECO. The chip takes the cluster's set. You need the tile's
set only where you read the cluster's netlist, which instantiates ``dfc_tile``
eight times. The tile's LEF and Liberty views are also committed in
``views/dfc_tile``, and the tile's sign-off compares them with the built ones.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - File
     - Contents
     - Use
   * - ``dfc_cluster.gds``
     - layout, with the tiles merged in
     - chip layout, DRC and LVS
   * - ``dfc_cluster.lef``
     - outline, signal and supply pins, blockages
     - placement and chip routing
   * - ``dfc_cluster_slow.lib``, ``dfc_cluster_typical.lib``,
       ``dfc_cluster_fast.lib``
     - timing model at SS, TT and FF, with the clock insertion on each clock
       pin
     - chip timing with the block as one cell
   * - ``dfc_cluster.v``
     - netlist without supply pins, with the eight ``dfc_tile`` instances
     - chip netlist, and timing through the block
   * - ``dfc_cluster_pg.v``
     - netlist with supply pins and every tap, filler and decap
     - LVS
   * - ``dfc_cluster.spef``
     - parasitics of the top's nets, up to the tile pins
     - timing through the block
   * - ``dfc_cluster_func.sdc``, ``dfc_cluster_shift.sdc``
     - the block's constraints in the ``func`` and ``shift`` modes, with every
       port budget resolved
     - port budgets and mode settings for the chip's constraints
   * - ``dfc_tile.gds``, ``dfc_tile.lef``, ``dfc_tile_*.lib``,
       ``dfc_tile.v``, ``dfc_tile_pg.v``, ``dfc_tile.spef``,
       ``dfc_tile_*.sdc``
     - the same set for the tile
     - timing through the cluster's netlist

To time through the block rather than with its Liberty view, read
``dfc_cluster.v`` and ``dfc_cluster.spef`` with the tile's Liberty view of the
same corner. For timing down to every tile flop, link ``dfc_tile.v`` as well
and read ``dfc_tile.spef`` on each of the eight tile instances. The project's
flat timing across both levels is run that way.

Placing the cluster
-------------------

The outline is 430.002 x 228.690 µm, as built with the signed-off tile. The
LEF view of the cluster is the reference. Place each cluster in R0, because
the pin order and the rail of each bump assume it.

The cluster routes its signals on M2 to M7 and uses M8 and M9 for its supply
mesh only. Its LEF blocks every layer from M1 to M9 over the whole outline,
so no chip signal or supply strap may cross it. On M8 and M9 the mesh takes
most of each layer, in straps 1.5 µm wide and 1.0 µm apart, a ``VDD`` and
``VSS`` pair every 5 µm. The cluster takes its supply from the bumps above it
and from nothing else (section Bumps and supply mesh). In the LEF, ``VDD`` and
``VSS`` are pins on the cluster's own grid, up to the M9 straps that the bumps
land on.

Pins
~~~~

The operand and stall pins of each boundary stream sit on the die edge in
front of the tile that owns the stream, in one group of 132 pins for each
tile edge. The clock, reset, ring and test pins sit together in the middle of
the north edge, above the centre channel. Every pin is a rectangle 0.024 µm
wide and 0.24 µm deep at the die edge, on the 0.048 µm track grid of its
layer. The table lists each group in order of rising x on the north and south
edges and of rising y on the west and east edges, for column c or row r.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 22 14

   * - Edge
     - Layer
     - Pins in order
     - Group centre
     - Pitch
   * - north
     - M5
     - ``operand_north_in_data[64c]`` to ``[64c+63]``,
       ``operand_north_in_valid[c]``, ``stall_north_out[c]``, then
       ``operand_north_out_data[64c]`` to ``[64c+63]``,
       ``operand_north_out_valid[c]``, ``stall_north_in[c]``
     - x = 61.43, 163.81, 266.19 and 368.58 µm for columns 0 to 3
     - 5 tracks (0.24 µm)
   * - south
     - M5
     - ``operand_south_out_data[64c]`` to ``[64c+63]``,
       ``operand_south_out_valid[c]``, ``stall_south_in[c]``, then
       ``operand_south_in_data[64c]`` to ``[64c+63]``,
       ``operand_south_in_valid[c]``, ``stall_south_out[c]``
     - as north
     - 5 tracks
   * - west
     - M4
     - ``operand_west_in_data[64r]`` to ``[64r+63]``,
       ``operand_west_in_valid[r]``, ``stall_west_out[r]``, then
       ``operand_west_out_data[64r]`` to ``[64r+63]``,
       ``operand_west_out_valid[r]``, ``stall_west_in[r]``
     - y = 165.11 µm for row 0 and 63.59 µm for row 1
     - 5 tracks
   * - east
     - M4
     - ``operand_east_out_data[64r]`` to ``[64r+63]``,
       ``operand_east_out_valid[r]``, ``stall_east_in[r]``, then
       ``operand_east_in_data[64r]`` to ``[64r+63]``,
       ``operand_east_in_valid[r]``, ``stall_east_out[r]``
     - as west
     - 5 tracks
   * - north
     - M5
     - every other pin (clocks, resets, ring, scan and test), sorted by name
     - x = 215.00 µm
     - 4 tracks (0.192 µm)

A stream group spans 31.44 µm. The north and west edges list their inputs
first and the south and east edges their outputs first, so every stream pin
meets its partner on the opposite edge of an abutted cluster.
``operand_south_out_data[k]`` of one cluster lies at the same x as
``operand_north_in_data[k]`` of the cluster placed directly below it, and
``stall_south_in[c]`` at the x of that cluster's ``stall_north_out[c]``. In
the same way ``operand_east_out_data[k]`` lies at the same y as
``operand_west_in_data[k]`` of the cluster placed directly to its east. The
group centres follow the tile positions, so they move with the tile size.

The tile's LEF is laid out the same way one level down. Its north and south
groups lie on M5 every fifth track, skipping the tracks under its M5 straps,
its west and east groups lie on M4 every fifth track, and its clock,
control, configuration and scan pins follow east of the north group every
fourth track. Its supply pins are its M6 straps. It blocks M1 to M6 over its
outline, so the cluster's M7 straps cross the tiles and land on those pins.

Bumps and supply mesh
---------------------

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

Under the pads the cluster has a mesh of VDD and VSS pairs on M8
(horizontal) and M9 (vertical). Each pair is two 1.5 µm straps 1.0 µm apart,
and the pairs repeat every 5.0 µm, ten to a bump pitch. On both layers the
VSS straps are centred on 5k + 3.0 µm and the VDD straps on 5k + 5.5 µm from
the cluster's lower-left corner. A 20 µm pad therefore covers three whole
straps of its rail on each layer over a VDD bump and four over a VSS
bump. Straps of the other rail lie under every pad too, so connect each pad
to the straps of its own rail only. The mesh reaches the tiles through the
cluster's M7 straps, which land on the tiles' M6 supply pins.

Because the outline is not a multiple of the bump pitch, neighboring clusters
do not continue one regular lattice. When two clusters abut, the bumps across
the seam are 80.0 µm apart in x (430.002 + 25 - 375) and 78.7 µm apart in y
(228.690 + 25 - 175), which keeps the 50 µm minimum. The lattice has an even
number of columns and of rows, so the rails alternate across both seams.
The cluster's IR analysis takes these bumps as its only sources. Below the
bumps the static drop may reach 2.4% of the supply at the peak workload, which
is 3% at 1.25 times its power. The top takes 1.8% from the bumps to the tile
pins, and each tile 0.6% from its pins to its rails. The drop above the bumps
belongs to the package.

Timing views
------------

Each Liberty view goes with the ASAP7 standard-cell libraries of the same
corner, because it was written with only that corner loaded.

========================= ===================== ================
View                      Corner                Checks
========================= ===================== ================
``LEVEL_slow.lib``        SS, 0.63 V, 100 C     setup and hold
``LEVEL_typical.lib``     TT, 0.70 V, 25 C      hold
``LEVEL_fast.lib``        FF, 0.77 V, 0 C       hold
========================= ===================== ================

The clock insertion of a level, from its clock pin to the registers behind
it, is given on the pin in each view. The timing group of type
``max_clock_tree_path`` gives the latest register and ``min_clock_tree_path``
the earliest, and their ``cell_rise`` values are for the rising edge, which is
the active one. These figures leave out the 5% OCV derates. The tile's
figures are taken from its views as committed in ``views/dfc_tile``
(``dfc_tile_slow.lib``, ``dfc_tile_typical.lib`` and ``dfc_tile_fast.lib``):

====== ========================= =========================
Corner ``max_clock_tree_path``   ``min_clock_tree_path``
====== ========================= =========================
SS     380.8 ps                  305.7 ps
TT     285.1 ps                  228.8 ps
FF     231.2 ps                  185.2 ps
====== ========================= =========================

The cluster's view gives the insertion of ``clk`` and of ``ring_clk``. The
insertion of ``clk`` is measured through the tiles' trees and written over the
model's figure, because the tool that writes the model stops at a tile's clock
pin. The last cluster view was written in the clean ``make signoff`` of
commit ``7906282`` and read 737.2 ps at SS to the latest register. The top's
clock tree has been laid out anew since then, and the ECO balances it again on
the extraction, so take the figure from the view that comes with the block.

The tile's view states a contract for its inputs, and the cluster keeps it.
Every input's setup check is measured with a 60 ps edge at the pin and the
input carries a ``max_transition`` of 60 ps. Its hold check is measured with
the sharp edge of a ``BUFx4_ASAP7_75t_R``. Both checks include the 5% OCV
derates. The clock pin is characterized with a 30 ps edge, which the
cluster's tree delivers. Each check is one figure rather than a table over
the edge, so it holds only within the 60 ps limit, and the cluster's repair
keeps every tile pin within it. The cluster's view has no such contract
(section What the views leave out).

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

For the core ports these budgets add up to a full cycle less the setup
uncertainty (535 + 380 = 490 + 425 = 943 - 28 = 915 ps). They leave no time
for a wire between two clusters, nor for clock skew between them. The inside paths are usually shorter than
their budgets, since each input pin feeds a register in the band beside it,
but you must confirm each connection between clusters in chip-level timing
with the cluster's Liberty views and the real wire and clock arrival. The
same holds for a block that is not a cluster, such as a memory interface at
the edge of the array.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF in both modes, and every path is timed with 5% OCV derates on cells and
wires. A stronger driver or a heavier load at the chip level must be checked
against these conditions. The scan ports get half of their chain's clock
period on each side (471.5 ps for chains 0 to 15 and 2.5 ns for chain 16 in
``func``, and 5 ns in ``shift``). In ``func`` the paths from the inputs of
chains 0 to 15 into the tiles' scan inputs are false, because ``scan_en`` then
holds every scan flop on its functional input (``make scan-false-path`` proves
it on the netlists). The
reset ports have no budget against a
clock, and the block keeps the wire from each reset pin to its synchronizer
within one period of that reset's clock (943 ps for ``rst_n`` and 5 ns for
``ring_rst_n``).

The budgets count from the registers' clock, not from the ``clk`` pin. The
cluster's registers see the edge later than its ``clk`` pin by the cluster's
insertion, which its Liberty view gives, so your clock tree must take that
insertion at the pin, as for any hard block, and land the pin early by it
against the registers of the block on the other side. Inside the cluster the
same is done one level down. The top's tree lands each tile's ``clk`` pin
early by the tile's latest insertion at SS, read from the tile's slow view
(section Timing views), so that the tile flops and the top's registers see the
same edge. A tile's ``clk`` pin therefore sees the edge well before the top's
registers.

Clocks and resets
-----------------

``clk`` is 943 ps and ``ring_clk`` 5 ns, and the two are asynchronous. Clusters
that exchange streams need ``clk`` with the same mean arrival at their
registers. Every cluster has the same insertion delay, given in its Liberty
view (section Timing views). Balancing the arrival at the ``clk`` pins of the
clusters is therefore enough.

Each reset is active low and asynchronous, and must be held low for at least
four ``ring_clk`` cycles (20 ns). Assert both resets together at power-up. A
core reset alone is how you recover from a schedule error (``STATUS.overfill``).
It keeps the route tables but returns the other registers to their reset
values. Write ``SCHEDULE_LAST``, ``DESKEW_ENABLE`` and ``STALL_ENABLE`` again
and restart the schedule. A ring reset alone leaves the wavefront running.
While a cluster's core reset lasts, its stall outputs are high and its valid
outputs low. Its neighbors then stop sending to it and see nothing from it.

Scan test
---------

The cluster has full scan in 17 chains. Chains 0 to 15 are on ``clk`` and
chain 16 on ``ring_clk``. Chain N of the first 16 runs from ``scan_in[N]``
through a head flop beside the control pins, two of the four chains of tile
N/2 (``u_tile_r0_c0`` to ``u_tile_r1_c3`` in row order) and a segment of the
top's own flops, to ``scan_out[N]``. Chain 16 holds the ring node. The flow's
chain lists give each chain's length and order (``scan_chains.txt`` of the
tile and ``7_eco_scan_chains.txt`` of the cluster, in each level's results
folder).

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets inactive,
and run both clock ports at 10 ns (100 MHz). ``test_mode`` holds every clock
gate open. Every scan flop passes on its value inverted, so a chain of odd
length returns the complement of what was shifted in. Change ``scan_en`` and
``test_mode`` only while both clocks are stopped. The scan-enable tree
reaches about 14,000 flops of the top, and the flow gives both signals a whole
clock period. In ``func`` both are held at 0.

The block is constrained and signed off in ``func`` and ``shift`` only. A
capture cycle with ``scan_en`` low and ``test_mode`` high has no constraints
of its own, and the project writes no test patterns.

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
#. Of the streams that one cluster sends to another, no lead may exceed the
   shortest by ``SKEW_HIGH`` = 12 slots or more. Otherwise both clusters
   freeze for good.
#. A slot that reads the head of a FIFO fed by a deskew buffer must pop it.
   A slot that sends the head before the slot that pops it finds no word
   whenever that word comes late, so the same schedule would send different
   words depending on arrival time. Every destination can take the head in its
   popping slot.

Rule 1 makes sure that the clusters start, but one word per cycle needs a
lead of at least ``LOOKAHEAD`` + 1 = 7 slots, and the compiler must keep it on
every stream that is to run at full rate. A boundary word must be written into
the reader's deskew buffer no later than the edge at which its pop enters the
look-ahead window, and it takes one edge to cross. The testbench run
``test=loopback`` returns each word from a neighbor 4 cycles after it leaves,
and its loop holds one word per cycle with a round-trip lead of 11 slots
(4 + 7) but carries only 132 words in 200 cycles with 10.

A word takes 2 cycles from one tile's input port to the next tile's, and 4
cycles across a cluster edge into an empty deskew buffer.

A receiving cluster is paced by the stream with the shortest lead, whose
buffer holds about ``LOOKAHEAD`` + 1 = 7 words in steady state. A stream whose
lead is longer by d slots holds about d + 7 words, and its buffer raises the
stall at ``SKEW_HIGH`` = 12. The difference of leads between streams that one
cluster sends to another must therefore be at most 4 slots for one word per
cycle, beside the least lead of 7. From 5 to 11 slots the longer stream's
buffer stalls the sending cluster, and both clusters slow down. From 12 slots
(rule 6) the buffer reaches ``SKEW_HIGH`` at any rate. Its stall freezes the
whole sending cluster, so the other streams stop too, the receiver then
freezes on a shortfall within its window, and neither cluster runs again.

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

What the views leave out
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Left out
   * - GDS
     - Pads and bump openings. You place them on the lattice of section Bumps
       and supply mesh.
   * - LEF
     - Everything inside the outline except the pins. Every layer from M1 to
       M9 is blocked over the whole outline, so no chip wire can use a track
       that the cluster leaves free.
   * - Liberty
     - The 5% OCV derates on the clock-to-output tables and on the clock
       insertion, at both levels. This is a known weakness of the views. A
       path timed with them is optimistic by the derate on the block's side,
       so time a path with little margin through the netlist and SPEF. The
       cluster's setup and hold checks are also written without the derates,
       with a ``BUFx4_ASAP7_75t_R`` driving each input and no
       ``max_transition`` on the inputs. The views model the ``func`` mode
       only, so ``scan_en`` and ``test_mode`` have no arcs, and shift timing
       is checked with ``LEVEL_shift.sdc`` on the netlist. They carry no
       power data. The tile's view lists ``VDD`` and ``VSS`` as plain inputs,
       and the cluster's leaves them out.
   * - Netlists
     - ``LEVEL.v`` leaves out the supply pins and the taps, fillers and
       decaps, which ``LEVEL_pg.v`` keeps. The cluster's netlists hold
       ``dfc_tile`` as an instance only, defined in the tile's netlists. The
       chain list (length, inversion and order of each scan chain) is not
       part of the views. It stays with the database in the flow's results.
   * - SPEF
     - Every corner but one. The platform has a single extraction rule set,
       so one file goes with all three Liberty corners. The cluster's file
       stops at the tile pins, and the nets inside the tiles are in
       ``dfc_tile.spef``.
   * - SDC
     - Any other build. Each port delay is tied to one register of its build
       by ``-reference_pin``, so the file applies only to the netlist and
       SPEF written with it. The budgets also leave no time for the wire
       between two blocks or for clock skew between them (section Port
       budgets).
