Kumquat-DFC specification
=========================

Kumquat-DFC is one cluster of a spatial AI accelerator that holds 48 of them.
The cluster is a 2 x 4 array of the hardened core tile ``dfc_tile`` under the
top level ``dfc_cluster``, which adds logic of its own around the array. It is
built in ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with no macros.
Operand words stream between the tiles and across the cluster edge, a compiled
route table in each tile steers them cycle by cycle, and the whole cluster
runs as one wavefront that freezes and restarts at the same clock edge.

The ports and registers are specified in the Kumquat-DFC interface and are not
repeated here. Figures marked *estimate* are derived in this document and have
not been measured. Measured figures are recorded in ``runs/`` with the run
that made them.

Levels
------

============ ================ ================================== ==============================
Level        Module           Instances                          Planned cells (*estimate*)
============ ================ ================================== ==============================
Core tile    ``dfc_tile``     8, ``u_tile_r{row}_c{column}``, R0 24,000 each at 16 lanes
Cluster top  ``dfc_cluster``  1                                  28,000 of its own
============ ================ ================================== ==============================

Row 0 is the north row and column 0 the west column. The cluster then holds
about 8 x 24,000 + 28,000 = 220,000 cells (*estimate*). The top's figure is
restated from its contents in section Size of the top.

Core tile
---------

A tile has four neighbor ports (north, south, east and west). Each carries an
input stream and an output stream of 64-bit words with a valid bit, and a
stall return against each stream.

================== ===========================================================
Unit               Contents
================== ===========================================================
Staging FIFOs      one per input port, ``FIFO_DEPTH`` 8 words in two banks of
                   four flop words (even and odd entries), with a stall return
                   at ``FIFO_HIGH`` 4
Route table        32 entries of 27 bits, written over the configuration bus
Look-ahead pipe    the next ``LOOKAHEAD`` 6 entries, read ahead of the slots
                   that use them
Schedule counter   steps from slot 0 to ``SCHEDULE_LAST`` and wraps
Crossbar           5 x 5, from the four FIFO heads and the result word to the
                   four output registers and the MAC operand register
MAC row            ``LANES`` lanes (16), each an INT8 multiplier, a product
                   register and a 32-bit accumulator, with ``LANES`` weights
                   and a result buffer of ``LANES``/2 words
Stall logic        the FIFO stall returns, ``stall_request``, ``error`` and the
                   four deficits, on the free-running clock
Configuration      the request register, the tile registers and the route
                   table write port, under a clock gate of their own
================== ===========================================================

Operand pipeline
~~~~~~~~~~~~~~~~

A word takes three register stages inside the cluster. It is written into a
staging FIFO at edge k, leaves the FIFO head through the crossbar into an
output register at edge k+1, and is written into the neighbor tile's FIFO at
edge k+2. A hop between tiles is therefore 2 cycles.

Across a cluster edge there is no boundary output register. The word goes
from the edge tile's output register straight to the cluster port, is written
into the neighbor cluster's deskew buffer at edge k+2, is taken into the
deskew read register at edge k+3 and is written into the neighbor tile's FIFO
at edge k+4. That hop is 4 cycles, which is the bound,
so no stage can be added on this path. The time a word then waits in a deskew
buffer for its slot is alignment set by the compiled schedule, not part of the
hop.

MAC pipeline
~~~~~~~~~~~~

The MAC operand register takes its source at the slot's edge m, together with
the ``accumulate`` and ``drain`` bits. Each lane multiplies its activation
byte by its weight, and the product is registered at edge m+1. The
accumulator adds it at edge m+2, and a ``drain`` copies the accumulators into
the result buffer at that same edge and clears them. The result word can
therefore be sent from slot m+3 on, which is why a result read must follow
its drain by at least three slots.

Weights load from the north FIFO head, eight per load slot, and two load
slots fill the 16 weights. Accumulation goes on while the result buffer
is sent out through later route slots. At one activation word
per cycle the row performs ``LANES`` MACs per cycle, 16 per tile and 128 per
cluster.

Clock gates
~~~~~~~~~~~

The tile clock enters through two gates at the root of its tree. The
wavefront gate is enabled by the ``clock_enable`` pin and feeds everything
that moves with the wavefront. The configuration gate opens for an access to
this tile and lets you write route tables and registers while the wavefront
is frozen. Synthesis infers further gates on register enables below them. The
stall logic and the configuration request register sit on the free-running
clock, because they must see the freeze and the bus while the wavefront gate
is closed.

Cluster top
-----------

====================== ========================================================
Unit                   Contents
====================== ========================================================
Deskew buffers         12, one per boundary input stream (4 north, 4 south,
                       2 west, 2 east), each ``SKEW_DEPTH`` 16 words and a
                       read register, with a stall output at ``SKEW_HIGH`` 12
                       and an enable bit
Output valid gating    the active marker, ANDed into each of the 12 boundary
                       output valid bits
Stall tree             five tree registers: one in each edge's band, fed by
                       that edge's enabled stall inputs and deskew
                       shortfalls, and one at the root for the 8 tile stall
                       requests, ``overfill`` and the run control
Clock-gate control     the enable register, and an identical copy of it
                       that drives the 8 ``clock_enable`` wires
Register ring node     the slotted ring on ``ring_clk`` and its crossing into
                       ``clk``
Configuration bus      pipelined accesses from the crossing to the tiles and
                       top registers, on the free-running core clock
Top registers          run control, enables, status, freeze cause, identity
                       and deskew levels, read in two registered steps. One
                       register per cluster edge and one for the top's own
                       sources take the selected value at the first edge of
                       an access, and the bus holds their OR at the second,
                       so a response from the top leaves at the same edge
                       as one from a tile
Reset synchronizers    one per domain, and a synchronized copy of each reset
                       in the other domain. The core synchronizer's last
                       stage has one copy for each group of users
====================== ========================================================

The deskew write side takes every valid word that arrives, frozen or not.
The read side moves only at active edges. At each active edge the read
register hands its word to the edge tile's FIFO. It takes the oldest stored
word if the stall return for that port was low before the edge and the
storage holds a word, and goes empty otherwise. A disabled deskew buffer
still passes its words but does not request a freeze. An unused edge
therefore cannot stop the cluster.

The configuration bus, the top registers, the deskew write sides and the
stall, deficit and error flops are not behind the freeze. The deskew read
sides and the active marker take the enable register, and the tile clock gates
take its copy. Both registers load ``~|stall_tree`` at every edge and are set
by the same reset, so they hold the same value at every edge, and the top and
the tiles agree on which edges were active. The copy exists only for its
clock, which it takes from a tile clock pin (section Tile ports).

Clocks, resets and modes
------------------------

================ ============== ======== =============================================
Clock            Port           Period   Use
================ ============== ======== =============================================
Core clock       ``clk``        943 ps   tiles and the top, except the ring node
Ring clock       ``ring_clk``   5 ns     ring node and the ring half of the crossing,
                                         asynchronous to ``clk``
================ ============== ======== =============================================

====== ============= ============ ==================================================
Mode   ``test_mode`` ``scan_en``  Clocks
====== ============= ============ ==================================================
func   0             0            as above
shift  1             1            both clock ports at 10 ns (100 MHz)
====== ============= ============ ==================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks in both
modes. Setup is met at SS (0.63 V, 100 C). Hold is met at SS, TT (0.70 V,
25 C) and FF (0.77 V, 0 C).

Resets
~~~~~~

Each domain has its own active-low reset port (``rst_n`` and ``ring_rst_n``).
A reset is asserted asynchronously into two synchronizer flops with an
asynchronous clear, and two plain flops follow them. All other flops and the
forced clock enables take the output of the plain flops as a synchronous
reset, because no ASAP7 scan flop has an asynchronous clear and an ICG enable
needs a signal timed to its clock. The tiles receive the synchronized core
reset on their ``rst_n`` pins.

A core reset alone empties the wavefront, the deskew buffers and the core half
of the ring crossing, and leaves the route tables, weights and result buffers
as they were. While it lasts the cluster refuses all transfers. Its stall
outputs are high, its output valid bits low, and arriving words are dropped. The
ring node goes on passing words for other clusters and answers requests for
this cluster with ``NOT_READY`` until the end of the reset has crossed into
the ring domain.

A ring reset alone clears the ring node and drops a request in flight without
a response. The core half of the crossing is cleared through a synchronized
copy of the ring reset, so a request is applied once or not at all. The
wavefront and the operand streams run on. The exact behaviour at the ports is
given in the Kumquat-DFC interface, section Clocks and resets.

Each reset must be held low for at least four ``ring_clk`` cycles (20 ns).
The ring node learns of a core reset by sampling the synchronized core reset
on ``ring_clk`` through two flops, and a pulse shorter than one ring cycle
could fall between two samples. Four cycles make sure that each domain sees
the other's reset, whatever the phase of the two clocks.

Starting a schedule
-------------------

After both resets ``RUN_CONTROL.run`` is 0 and the wavefront is frozen, while
the configuration bus runs. You start the cluster as follows:

#. Write the route tables and ``SCHEDULE_LAST`` of each tile. Entries that
   all tiles share can go as broadcast writes (target 8).
#. Write ``DESKEW_ENABLE`` and ``STALL_ENABLE`` for the boundary streams that
   the schedule uses.
#. Write ``SCHEDULE_CONTROL`` with the restart bit as a broadcast, so that all
   eight counters start at the same edge.
#. Write ``RUN_CONTROL.run`` to 1.

The tiles then fill the look-ahead pipe for six active edges and run slot 0
at the seventh. From there each port moves one word per cycle and each tile
performs ``LANES`` MACs per cycle, for as long as the schedule and the
neighbors allow.

A cluster that has been started but has not reached the first read of a
boundary stream keeps running and sends its own outputs, because a shortfall
is judged only against pops that are due. Two clusters that stream to each
other therefore start as long as their schedules keep the lead given in the
Kumquat-DFC integration notes, section Schedule rules.

Stall and freeze
----------------

Words inside the cluster are not in flight during a freeze, because all
tiles stop at the same edge and restart at the same edge. A word held in a
frozen output register is not taken twice, since its receiving tile is frozen
too and the boundary valid bits are gated by the active marker. Only the
deskew buffers meet words from clusters whose freeze differs from this one.

A freeze is requested by an enabled boundary stall input, a deskew shortfall,
a tile's ``stall_request`` (a staging FIFO between tiles at ``FIFO_HIGH``),
a set ``overfill`` bit, or a run control of 0. Every step of the chain is a
register: the source, the tree register, the enable register and the clock
gate. The table gives the chain edge by edge. Edge 0 of each column is the
edge at which its first register changes.

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 24 22

   * - Edge
     - Boundary stall (this cluster sends)
     - Interior FIFO at ``FIFO_HIGH``
     - Deskew shortfall
     - Release after a shortfall
   * - 0
     - The neighbor's deskew reaches ``SKEW_HIGH`` and its stall output
       rises. A word sent earlier is written there at this edge.
     - A write brings the FIFO level to 4.
     - The pop of slot P enters the look-ahead window while slot P-6 runs.
     - The late word is written into deskew storage.
   * - 1
     - The tree register samples ``stall_*_in``.
     - The FIFO stall return rises.
     - The deficit and the available count are registered (slot P-5).
     - The registered available count covers the deficit.
   * - 2
     - The enable register falls. Last active edge.
     - The sending tile's ``stall_request`` rises.
     - The tree register rises (slot P-4).
     - The tree register falls.
   * - 3
     - First frozen edge. The last word reaches the neighbor, and the
       active marker falls.
     - The tree register rises and ``STATUS.overfill`` is set.
     - The enable register falls. Last active edge (slot P-3).
     - The enable register rises.
   * - 4
     - No word reaches the neighbor.
     - The enable register falls. Last active edge.
     - First frozen edge.
     - First active edge. The read register takes the word (slot P-2).
   * - 5
     -
     - First frozen edge. The cluster stays frozen until a core reset.
     -
     - The staging FIFO writes the word (slot P-1).
   * - 6
     -
     -
     -
     - Slot P pops the word.

A stall from a cluster edge therefore freezes all tiles 3 edges after the
neighbor raises it, and an interior FIFO 5 edges after it reaches
``FIFO_HIGH``. Both are within the bound of 5 cycles. The
release of a boundary stall or of the run control takes the same steps as the
shortfall release, with the first active edge 3 edges after the source
register falls.

The stall tree does not need to know which source froze the cluster. A
boundary stall and a shortfall at the same time give one freeze, which ends
when both have cleared. ``FREEZE_CAUSE`` records the sources as last sampled,
which is how you tell them apart.

Staging FIFO depth and watermark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An interior FIFO that reaches ``FIFO_HIGH`` at edge k still takes the words
written at the active edges k+1 to k+4, and edge k+5 is frozen. It must hold
them without loss:

   ``FIFO_DEPTH`` = ``FIFO_HIGH`` + 4 = 4 + 4 = 8

``FIFO_HIGH`` is set by the edge FIFOs, whose stall return holds the deskew
read side. When that return falls after an edge at which the level was
``FIFO_HIGH`` - 1, the read register takes a word at the next edge and the FIFO
writes it at the edge after. Two pops can fall in that time, and the pop at
the edge of the write needs a word that was already there:

   ``FIFO_HIGH`` - 1 - 2 >= 1, so ``FIFO_HIGH`` >= 4

With ``FIFO_HIGH`` 3 a stream that pops in every slot would underflow each
time the edge FIFO released its stall. Between tiles the schedule must keep
each FIFO below ``FIFO_HIGH`` and can stage up to three words in one.

Deskew depth and watermark
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two round trips set the deskew buffer. The first is the words that the
neighbor still sends after this cluster's stall output rises, with the
cluster frozen and reading nothing. The stall output rises after an edge s at
which the level was ``SKEW_HIGH``. One word is written at edge s itself, and
the neighbor samples the stall at edge s+1, after which its sender rule lets
three more arrive at s+1, s+2 and s+3:

   ``SKEW_DEPTH`` = ``SKEW_HIGH`` + 1 + 3 = 12 + 4 = 16

The second is the words that this cluster still reads after it releases the
stall, before the neighbor's words return. The stall output falls after an
edge r at which the level was ``SKEW_HIGH`` - 1 = 11. The neighbor samples the
release at r+1, its first active edge is r+3, and its first word is written
here at r+4. Reads at r, r+1, r+2 and r+3 take four words, and the level falls
to 11 - 4 = 7 before it holds. A shortfall is raised only when the available
count is below the deficit, which is at most ``LOOKAHEAD`` = 6 pops, with the
staging FIFO empty. Since 7 >= 6 before the read register is counted, the
stream returns to one word per cycle without a second freeze.

``SKEW_HIGH`` 11 would just meet the second round trip (11 - 1 - 4 = 6), and
12 leaves one word of margin. Below ``SKEW_HIGH``, up to 11 words can wait in
a deskew buffer for alignment without raising its stall.

Look-ahead depth
~~~~~~~~~~~~~~~~

A pop that enters the look-ahead window at active edge a is seen as a
shortfall only through four registers: the deficit and the available count
(registered together at a+1), the tree register (a+2) and the enable register
(a+3). Three more slots therefore run before the freeze, P-5 to P-3 in the
table. After the release, the late word needs the read register and the
staging FIFO write before it can be popped:

   ``LOOKAHEAD`` = 3 + 2 + 1 = 6

The last 1 is the slot of the pop itself. The deficit and the available count
must be registered at the same edge. If they described different moments, the
comparison could miss a word by one edge and the pop would find the FIFO
empty. The available count includes the read register, because a word held
there during a freeze is no longer in storage and is not yet in the FIFO.

Special cases
-------------

A staging FIFO between tiles that reaches ``FIFO_HIGH`` is a schedule error.
The freeze it causes cannot end by itself, because the FIFO's reader is frozen
too. ``STATUS.overfill`` is set and held, ``FREEZE_CAUSE`` shows the tile, and
no word is lost. Only a core reset restarts the cluster.

A pop of an empty staging FIFO or a write into a full one sets that tile's
sticky ``error``, which ``STATUS`` shows, but does not freeze the cluster.

A deskew buffer overflows only if a neighbor breaks the sender rule. The word
is lost and the stream's sticky overflow bit is set.

Writing ``RUN_CONTROL.run`` to 0 freezes the cluster through the same chain.
While it is frozen you can read the status registers and rewrite route
tables, because the configuration bus is on the free-running clock. Entries
already in the look-ahead pipe keep the values they had. Follow a table
rewritten while stopped with a restart.

Floorplan
---------

Tile
~~~~

The tile is square at 57% utilization of its core. Its cells at synthesis are
about 3,400 µm² (*estimate*). Scan flops add about 10%, and the clock tree,
repair and hold buffers up to 20%, and the core is sized for 30% growth:

   3,400 x 1.30 = 4,420 µm², and 4,420 / 0.57 = 7,754 µm², a side of 88 µm

Taken as compound growth (1.10 x 1.20 = 1.32) the side would be 88.7 µm, at
58% utilization in an 88 µm core. The floorplan script sizes the core from the
synthesized area, rounds it up to whole rows and adds a margin of about 1 µm
round it. The tile outline is therefore taken from its LEF view, and the
cluster outline below moves with it.

As built from the frozen RTL, the tile synthesizes to 26,176 cells (21,047
logic cells, 5,052 flops and 77 clock gates) and 3,579 µm², with every
staging FIFO entry behind an inferred clock gate. The same rule gives a core
of 90.45 µm and a die of 92.61 µm, and the routed tile sits at 56.9%
utilization (run record of the frozen tile's rebuild).

Each neighbor port group holds 132 pins (65 in, 65 out and two stall
returns) and sits centered on its own edge, north and south on M5 and east and
west on M4. Pin positions match between opposite edges. ``south_out_*`` of
one tile lies at the same x as ``north_in_*`` of the tile below it, and
``east_out_*`` at the same y as ``west_in_*`` of the tile to its east. The
clock, control and configuration pins sit together on the north edge beside
the operand group. The tile routes on M1 to M6.

Inside the tile each staging FIFO lies against its own edge, the crossbar and
route table lie in the center, and the MAC row lies along the path of the
activations from west to east.

Cluster
~~~~~~~

The tiles are placed in 2 rows of 4 columns with 10 µm channels. Channels
carry wires, repeaters and clock buffers only. The top's logic lies in a band
around the array, 15 µm wide on the north and south edges and 10 µm on the
west and east edges:

   width = 4 x 88 + 3 x 10 + 2 x 10 = 402 µm

   height = 2 x 88 + 10 + 2 x 15 = 216 µm

As built, the west and east bands are 15.12 µm, because each of those edges
holds two deskew buffers of about 1,100 flops, which did not fit in 10 µm
beside their tiles, and the north and south bands are 17.28 µm, so that four
deskew buffers at half density and the control block fit side by side. With
the 92.61 µm tile and the tiles stepped on the cluster's track grid, the
outline is 430.002 x 228.690 µm and the channels are 9.77 µm and 8.91 µm.

======================================== ================================== ==========
Tiles                                    x of lower-left corner             y
======================================== ================================== ==========
``u_tile_r0_c0`` to ``u_tile_r0_c3``     15.12, 117.50, 219.89, 322.27 µm   118.80 µm
``u_tile_r1_c0`` to ``u_tile_r1_c3``     15.12, 117.50, 219.89, 322.27 µm   17.28 µm
======================================== ================================== ==========

Each deskew buffer and its valid gating sit in the band next to its own
tile's port group, with the cluster's operand and stall pins for that stream
on the die edge in front of them. The cluster pins keep the order of the tile
pins, which lets the pins of two abutted clusters meet. The control block (stall tree,
enable register, ring node, configuration bus and reset synchronizers) sits in
the middle of the north band above the center channel, with the clock, reset,
ring and test pins.

The bands hold 2 x 402 x 15 + 2 x 10 x 186 = 15,780 µm². The deskew storage
as scan flops (``SDFHx1_ASAP7_75t_R``, 0.3645 µm²) takes 12,288 x 0.3645 =
4,479 µm² of it, 28% before the read multiplexers (*estimate*). The west and
east bands are the densest, at 2 x 1,024 x 0.3645 / (10 x 186) = 40% from
storage alone, and their read multiplexers may need the corners of the north
and south bands.

Top clock tree
~~~~~~~~~~~~~~

The top's tree on ``clk`` is laid out from the floorplan rather than left to
the tree builder. A root buffer sits below the clock pin, and a trunk runs
along the north band and down the center channel to its crossing with the row
channel. From there one branch goes to each region. The regions are the twelve
deskew buffers, the four stall groups and the control block. A branch follows
the channels, turning into the channel nearest its region and away from the
middle where two are equally near, so that the outer deskew buffers, which are
farthest, are reached by branches of the same shape. Top registers outside
these regions join the nearest region within 40 µm, or take a branch of their
own. Inside a region, the clock gates and the registers are split into leaves
of at most 16 sinks within 30 µm, gates and registers apart. Buffers on the
trunk and branches are ``BUFx12f_ASAP7_75t_L`` every 60 µm, and leaves are
driven by ``BUFx6f_ASAP7_75t_L``. The tree builder then adds only the trees
below the deskew word gates, with its own latency balancing off.

Each tile clock pin has a branch of its own from the root by the shortest
channel route. The tile's flops see the edge I = 380.8 ps after their pin,
which is the ``max_clock_tree_path`` of the tile's slow Liberty view, written
with a 30 ps edge at the clock pin. The tree is therefore balanced on the
registers' edge and on each tile's pin plus I, so the tile's clock pin is
landed I early. Delay buffers (``BUFx4_ASAP7_75t_L``, about 23 ps each at SS)
go first in front of each region driver, by what all of its leaves need, then
in front of each leaf and each tile branch, until every group lies within
about half a buffer of the latest group. The clock-gated registers are the
latest, because the gate and the tree below it add about 170 ps, so the
registers on plain leaves and the near regions take most of the delay buffers.

The port registers' skew limit (47.15 ps at SS) and the hold margin on paths
between regions both follow from this balance. The tree stage estimates every
clock net as if it were routed on M5, while the long trunk and branch nets
are routed as high as M7. On the routed cluster the far groups therefore see
the edge early and the near ones late. The cluster's ECO balances the tree
again on the routed database's own extraction, by adding or removing delay
buffers towards the median group (physical flow guide, section
Cluster ECO). The figures measured on the built tree are in the run records.

Timing budgets
--------------

Cluster ports
~~~~~~~~~~~~~

The specification's port delays are 380 ps on operand ports, 425 ps on stall
ports and 2.5 ns on ring ports. Two clusters that each meet 380 ps on their
operand ports can still fail when connected, because the sending path may use
943 - 28 - 380 = 535 ps and the receiving path another 535 ps. The project
therefore tightens the input delays so that one cluster's output path and the
next cluster's input path fit in one cycle together. Port delays count from
the mean clock arrival at the registers. All ports are driven by
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

============ ============ ============ ============= ============= ================
Ports        Input delay  Inside,      Output delay  Inside,       Connected
                          input path                 output path   clusters
============ ============ ============ ============= ============= ================
operand      535 ps       380 ps       380 ps        535 ps        535 + 380 = 915
stall        490 ps       425 ps       425 ps        490 ps        490 + 425 = 915
ring         2.5 ns       2.472 ns     2.5 ns        2.472 ns      4.944 of 4.972
============ ============ ============ ============= ============= ================

The inside budget is the period less the delay and the 28 ps uncertainty (for
example 943 - 535 - 28 = 380 ps). For the core ports the two inside budgets
add up to 943 - 28 = 915 ps. The ring ports need no tightening, since
2 x 2.472 = 4.944 ns fits in 5.0 - 0.028 = 4.972 ns.

The stall input path runs from the die edge to the tree register of its own
edge, in the band beside the pin. The first placement, with one tree register
in the control block, put that register about 300 µm from a south corner pin
and missed by 166 ps (run record of the first cluster placement), so the
register was split by edge without adding a stage. The stall output leaves a register in the band beside its pin and
needs far less than its 490 ps.

Tile ports
~~~~~~~~~~

Every tile port except ``clock_enable`` and ``rst_n`` is launched or captured
by a tile register. Each side keeps its path between register and pin within
40% of the period, uncertainty included, and the channel takes the rest. The
tile's constraints therefore set 0.6 x 943 = 566 ps of input and output delay
on these ports:

   943 - 566 - 28 = 349 ps for the path inside each tile, and
   943 - 2 x 349 - 28 = 217 ps for the channel and the skew between tiles

The configuration ports have the same budget. ``rst_n`` gets half of the cycle
on each side, because both sides buffer a large fanout.

``clock_enable`` goes straight to the wavefront gate beside its pin. The gate
sees the clock about 310 ps before the registers that the budget counts from,
so the tile keeps 55% of the cycle for it and the constraints set 45% of the
period (424 ps) of input delay. The top's clock tree lands the tile clock pins
early by the tile's insertion delay I, taken from the tile's slow Liberty view
(380.8 ps), so that top flops and tile flops see the same edge (section Top
clock tree). The wavefront gates therefore see the edge I before the top's
registers.

The enable register's copy for the tiles is clocked from the clock pin of the
nearest tile, so it sees the edge together with the gates that it drives. Its
two paths then have these budgets at SS, with 28 ps of uncertainty:

   output: clock-to-output + wire to the farthest tile + the tile's
   ``clock_enable`` setup <= 943 - 28 = 915 ps

   input: clock-to-output of a stall tree register + wire from the farthest
   band + the NOR + setup <= 915 - I = 534 ps

The farthest tile pin lies about 280 µm of channel from the control block,
and the farthest stall tree register about 300 µm. A buffered wire of that
length takes about 150 ps at SS (*estimate*), so both paths keep several
hundred picoseconds. Hold is met with margin on both, because the output
path starts and ends at the same clock net and the input path starts I after
its capture edge. The top's own enable register keeps the registers' edge, so
the deskew read sides and the active marker need no hold padding against an
early launch. Flat timing across both levels checks the copy's paths into
the tiles.

Power grid and IR drop
----------------------

Bumps
~~~~~

A bump array at 50 µm pitch covers the cluster, with VDD and VSS alternating
in both directions. Each rail's bumps therefore lie on a diagonal lattice of
50 x √2 = 70.7 µm. The first bump sits 25 µm in from the die's lower-left
corner, which gives 8 columns (x = 25 to 375 µm) and 4 rows (y = 25 to
175 µm), 16 bumps per rail. Each tile then has four bumps over it, two of
each rail. Each bump is a source on the M9 straps under a 20 µm pad.
The rail of each bump is given in the Kumquat-DFC integration notes, section
Bumps and supply mesh.

IR budget
~~~~~~~~~

The whole stack may drop 3% per rail at 1.25 times the power of the peak
workload. Static drop scales with current, and the limit at the peak
workload itself is:

   3% / 1.25 = 2.4% = 0.6% (tile) + 1.8% (top)

The tile takes 0.6% from its M6 pins down to its rails, and the top 1.8% from
the bumps to the tile pins and the band rails. These are the ``ir_drop_pct``
limits of the two levels.

The tile grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are
its power pins. A VDD and VSS pair of 0.12 µm M5 straps 0.072 µm apart
repeats every 2.7 µm, and a pair of 0.288 µm M6 straps 0.096 µm apart every
10.8 µm. A pair covers 0.312 µm of M5 in each 2.7 µm and 0.672 µm of M6 in
each 10.8 µm, which leaves about 88% of M5 and 94% of M6 for the 64-bit buses
and the crossbar; the routed tile uses about 11% of M5 and 1% of M6.

The M5 pitch was first halved from 10.8 µm to 5.4 µm, after a hand estimate
with the current drawn evenly over the core gave about 0.71% of drop at
10.8 µm, over the tile's share, and 0.31% at 5.4 µm (run record of the tile's
strap pitch). The current is not drawn evenly, however. The clock tree's root
and delay buffers (BUFx24, about 20 µW each at 1.25 times the workload) stand
together beside the clock pin in the middle of the north edge, and their
current runs along the M1 and M2 rails to the nearest M5 strap. At a 5.4 µm
pitch the drop there, in the project's map at 1.25 times the workload, was
0.767% (VDD) and 0.751% (VSS), over the share of 0.75%, while 99% of the
cells stood within 0.55%. Since the drop along a rail grows with the square
of the distance between straps, the M5 pitch was halved again, to 2.7 µm.
On the routed tile, a study of the tile alone at 1.25 times its power with
every input toggling at 0.2 read 0.757% at 5.4 µm and 0.365% at 2.7 µm (run
record of the tile's strap pitch, section Clock root).

The top's grid has M1 and M2 rails and pairs of M5 and M6 straps in the
bands (0.12 µm on M5 and 0.288 µm on M6, both every 5.4 µm), which stop at the
tiles. Pairs of 0.544 µm M7 straps 0.192 µm apart repeat every 10.8 µm, cross
the tiles and land on their M6 pins. M8 and M9 carry power only, as a mesh of
VDD and VSS pairs of 1.5 µm straps 1.0 µm apart that repeats every 5.0 µm,
ten pairs in each bump pitch. A first grid with one pair of 1.6 µm straps in
each bump pitch covered about 3% of the two layers and acted as a sheet of
about 0.36 / 0.03, or 11 Ω per square. Each bump's current then crossed up to
50 µm of it, which made M8 and M9 the largest part of the top's drop on the
first placed estimate (run record of the top grid). The present mesh fills
both layers at the kit's least spacing between wide straps.

Scan
----

Full scan covers both clock domains. Each tile has four chains
(``scan_in[3:0]``), stitched by location inside the tile. The cluster has 16
chains on ``clk`` and one on ``ring_clk`` (``scan_in[16:0]``). Each core chain
starts at one of the top's flops beside the control pins, then passes through
two tile chains and a share of the top's own core flops, and chain 16 holds
the ring node. The head flop reaches its tile's scan input through a selector
on ``scan_en``, which gives the tile the ``scan_in`` port in functional mode,
as the RTL connects it. The chains are ports in the RTL, and the flow stitches
the flops of each level into them and balances their lengths. The tile's
5,052 flops make four chains of 1,263, so each core chain of the cluster
holds 2,526 tile flops and its share of the top's.

In shift, ``test_mode`` and ``scan_en`` are 1 and both clock ports run at
10 ns. ``scan_en`` and ``test_mode`` change only while the clocks are stopped,
so the flow gives their trees a whole period. With half a period, the
scan-enable tree to about 14,000 flops of the top set every worst path of the
timing repair.

ASAP7 scan flops have only a ``QN`` output, and each stage inverts the value it
passes on. A bit shifted through a chain of n flops comes out inverted when n
is odd, and the scan shift simulation expects this. No chain ends on the first
stage of a synchronizer, so that no scan output is taken from a flop that can
be metastable in functional mode. The asynchronous-clear flops of the reset
synchronizers are not scan flops and are not on a chain.

Clock gating and idle power
---------------------------

The clock gates are ICG cells behind the ``dfc_clock_gate`` wrapper, with
their test enable on ``test_mode`` to hold them open in test. Each tile
has its wavefront gate and its configuration gate at the root, with inferred
gates below them placed near the root of their branches.

In the idle state the cluster is configured, the wavefront is frozen and the
ring clock runs. The 16 root gates are then closed, and what still toggles is
the top's clock tree as far as those gates, the stall, deficit and request
flops of each tile, the top's stall tree and enable register, and the ring
node. That is a few hundred of the roughly 53,000 flops (*estimate*). Idle
power is therefore expected well below the limit of 15% of full load. The idle
testbench run and the power analysis measure it.

Threshold voltage mix
---------------------

The flow draws on RVT, LVT and SLVT cells. At most 35% of the cells of each
level may be SLVT, because of leakage, and the project's script counts the
share of each level after routing.

Size of the top
---------------

The top's size follows from what it contains, and most of it is deskew
storage. The twelve deskew buffers hold 16 words of 64 bits each, in flops
because the cluster has no macros, and the depth of 16 words is set by the
stall round trips (section Deskew depth and watermark). The RTL holds these
flops:

=========================================== ======================= ================
Unit                                        Flops                   Clock gates
=========================================== ======================= ================
Deskew buffers                              12 x 1,133 = 13,596     12 x 17 = 204
Stall tree, four edge groups and the root   28 + 10 = 38
Root clock-gate control                     3
Register ring node                          197
Ring crossing, with its synchronizers       17
Configuration bus                           187
Top registers, with five read registers     25 + 5 x 32 = 185
Reset synchronizers                         32 + 4 = 36
Total                                       14,259                  204
=========================================== ======================= ================

A deskew buffer holds 16 x 64 = 1,024 storage flops, a read register of 64
bits and its valid bit, one-hot write and read pointers of 16 bits each, a
level and an available count of 5 bits each, and its stall and overflow bits.
The read pointer is one-hot, so each word's select comes straight from a
flop. With a 4-bit pointer and its decoder, the path from the pointer to the
read register missed setup by 61.1 ps on the routed cluster of the clean run
of ``5b2dbad``. A stored word has no valid bit, because only a valid word
advances the write pointer. The clock gates are one for each storage word and
one for the read register. Synthesis removes about 120 flops that never
change (the fixed fields of the ring node's words and the unused bits of the
top registers' read registers) and infers 7 more clock gates, which leaves
14,138 flops and 211 clock gates.

The logic is estimated from the same counts:

============================================== ======================
Part                                           Cells (*estimate*)
============================================== ======================
Flops and clock gates, as synthesized          14,138 + 211
Deskew read multiplexers                       12 x 64 x 11 = 8,448
Rest of the deskew buffers                     12 x 270 = 3,240
Control units                                  1,500
Total                                          about 27,500
============================================== ======================

Each bit of a deskew read multiplexer selects one of 16 words by the one-hot
read pointer. Synthesis maps it on the storage flops' inverted outputs to an
OR-AND gate for each pair of words, two four-input ANDs and a two-input NAND,
that is 11 cells per bit. The ASAP7 flops that the flow uses have only an
inverted output (``QN``), so each of the 64 read register outputs needs an
inverter before its tile pin. The 16 word selects and the 64 write data bits
each drive 64 or 16 loads, 2,048 in all, which take about 128 buffers at 16
loads each. About 80 gates remain for the pointers, the level, the available
count and the word gate enables, which makes about 270 cells in each buffer
besides its multiplexer. The control units (ring node, crossing, configuration
bus, top registers, stall tree and clock control) hold 663 flops and are taken
at about 1,500 cells, a little over two for each flop.

=============================================== ============ =============================================
Source                                          Top cells    Basis
=============================================== ============ =============================================
Kumquat-DFC statement of work                   14,000       estimate
First estimate (design review, finding R6)      22,000       12,288 storage flops and about 6,000 cells
                                                             of read multiplexers
Derivation above                                about 27,500 the RTL's flops and the mapping of its logic
Cluster synthesis, 5b2dbad                      35,371       21,165 logic cells, 13,995 flops and 211
                                                             clock gates, with a 4-bit read pointer
Cluster synthesis, d41f019                      29,267       14,917 logic cells, 14,139 flops and 211
                                                             clock gates
=============================================== ============ =============================================

The statement of work's 14,000 cells cannot hold the deskew storage, whose
12 x 16 x 64 = 12,288 flops alone are 88% of it. The first estimate counted
that storage and about 6,000 cells of read multiplexers, or about 8 cells per
bit, which wide AND-OR cells would give. At 11 cells per bit the multiplexers
add about 2,500 cells more, and the rest of the deskew buffers and the control
units make up most of the remaining difference.

With a 4-bit read pointer, synthesis took about 21 cells per multiplexer bit
and the top came to 35,371 cells in the clean run of ``5b2dbad``. The one-hot
read pointer of ``d41f019`` adds 144 flops and takes 6,248 logic cells out.
The derivation lies 6% below that synthesis, most of it in the buffers that
synthesis puts on the word selects and the write data.

No unit was cut or padded to meet any of these estimates. The top holds the
units that its function needs, and where an estimate and the contents
disagree, the estimate is restated.
