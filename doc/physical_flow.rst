Physical flow
=============

Both levels are built with OpenROAD-flow-scripts and the project's own hook scripts in ``flow/scripts``. The
tile is hardened first and placed eight times in the cluster as a hard macro. Each level has one
``config.mk`` (``flow/dfc_tile``, ``flow/dfc_cluster``), arranged by stage of the flow, and its
constraints come from ``constraints/``.

Running the flow
----------------

You run every stage from the repository root. Each target runs its own stage and every stage before it that
needs to be redone:

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Main result
   * - ``make tile-synth``
     - synthesis with inferred clock gates
     - ``1_synth.odb``, cell counts in ``synth_cells.txt``
   * - ``make tile-floorplan``
     - sizing, pins, scan flop swap, power grid
     - ``2_floorplan.odb``
   * - ``make tile-place``
     - global placement, scan stitching, repair, detailed placement
     - ``3_place.odb``, ``scan_chains.txt``
   * - ``make tile-cts``
     - clock tree, constraints read again, setup and hold repair
     - ``4_cts.odb``
   * - ``make tile-route``
     - global and detailed routing, fill
     - ``5_route.odb``
   * - ``make tile-final``
     - final report, parasitics, GDS
     - ``6_final.odb``, ``6_final.spef``, ``6_final.gds``
   * - ``make tile-views``
     - hand-off views
     - ``build/dfc_tile/views``

The cluster has the same targets with the prefix ``cluster-``, and ``make synth``, ``make place`` and so on
run a stage at both levels. Results of a level lie in ``build/LEVEL/results/asap7/LEVEL/base``, its reports
in ``build/LEVEL/reports/asap7/LEVEL/base`` and its logs in ``build/LEVEL/logs/asap7/LEVEL/base``.

A stage is redone when the content of what it reads changes, not its date. ``flow/stage.sh`` keeps a hash of
the stage's input files, the flow settings (thread count, excluded cells) and the previous stage's hash in
``build/LEVEL/stamps/STAGE.hash``, so a change to the RTL reruns everything from synthesis, and a change to a
pin script reruns the floorplan and what follows. To work on the cluster without rebuilding the tile after
an RTL change, hold the tile's views with ``make -o tile-views cluster-place``.

Both levels are built at the RTL's 16 lanes. ``LANES=8`` or ``LANES=24`` on the make command line defines
``DFC_LANES`` for the synthesis of both levels. Use a build folder of its own for each lane count.

A cluster built in another work folder (``make cluster-place CLUSTER_WORK=build/NAME``) keeps its stamps
in that folder, so a trial never touches the main build.

After global routing the cluster's route stage repairs slew and capacitance with 30% in hand, setup on the
worst tenth of the endpoints below 30 ps, and hold to a margin of 10 ps, all on global-route parasitics
(``CLUSTER_ROUTE_REPAIR``). The margins come from the routed cluster of ``5b2dbad``, which repaired here without
them and then read setup -61.1 ps, hold -8.6 ps at FF and 345 pins over the slew limit at sign-off, against
-8.3 ps and 0.0 ps at global route. Its extracted wire capacitance agreed with the global route's estimate in the
median (0.97 to 1.07 by net size) but not net by net: the 99th percentile of extracted over estimated stood at
1.33 to 1.41, and the worst slew pin's net read 20.2 fF and 313.5 ps at global route against 29.0 fF and 457 ps
extracted (``runs/cluster_route_margins.rst``; ``make wire-cap CHECK_STAGE=6_final`` writes the comparison
from sign-off's slow-corner SPEF). On the first routed cluster the hold repair here fixed 9,500
misses on scan links at about 100 endpoints a minute, and skipping the whole repair left 331 pins over the slew
limit at sign-off.

A tile's stall output reaches the neighbor's stall input across the channel with no top cell between them, and
the tile view drives it weakly (about 72 ps of rising edge into 11.5 fF at the slow corner) against the input's
60 ps edge limit. The tree stage puts a ``BUFx4_ASAP7_75t_R`` beside each of the twenty such inputs
(``stall_link*``), since the route stage's design repair did not mend them.

The flow runs at 8 threads (``NUM_CORES``). The clean ``make signoff`` of commit ``7906282`` ran at 12 threads
and rebuilt the tile with the same sign-off figures as the 8-thread build, to the last digit of
``runs/signoff.csv``.

Checks and reports
------------------

``make tile-check`` and ``make cluster-check`` hold the placed databases (or the stage named by
``FLOORPLAN_CHECK_STAGE``) to the floorplan and scan targets:
planned utilization within one point of 57%, a square tile core, pin edges and layers, the alignment of
facing tile pins, the tile placement and channels of the cluster, routing layers, and every scan chain from
its input port to its output port. ``make tile-check-bad`` runs the same check on a small broken tile
(``tests/cases/tile_floorplan_bad.def``) and passes only when the check fails.

``make tile-timing`` and ``make cluster-timing`` report the functional slack of a stage at both corners with
the sign-off constraints (``TILE_REPORT_STAGE=4_cts`` for the tree). ``make pictures`` draws the placed
layouts into ``runs/``, one colour for each unit.

Tile
----

The core is a square sized from the synthesized cell area A, 30% growth for scan, tree and repair, and 57%
utilization, rounded up to whole rows of 0.27 um:

   side = ceil(sqrt(1.30 A / 0.57) / 0.27) x 0.27

For A = 3,579 um2 this gives a 90.45 um core and, with a 1.08 um margin, a 92.61 um die.
``tile_size.txt`` in the reports records each figure.

Pins sit on the die edge in three groups. The north and south operand groups (132 pins each) are centred
on their edges on M5, every fifth track, and skip the tracks under the M5 straps. The west and east groups
are centred on M4. The south group repeats the x positions of the north group bit for bit, with
``south_out_*`` where ``north_in_*`` is and ``south_stall_in`` where ``north_stall_out`` is, and the east group
repeats the y positions of the west group, so that tiles placed in R0 line up with their neighbors. Clock,
control, configuration and scan pins follow east of the north operand group, every fourth track.

The grid has M1 and M2 rails, VDD and VSS pairs of 0.12 um M5 straps 0.072 um apart every 2.7 um, and
pairs of 0.288 um M6 straps 0.096 um apart every 10.8 um. The M6 straps are the tile's supply pins. The
M5 pitch follows from the tile's share of the drop, 0.6% at the peak workload, at the clock tree's root
buffers beside the clock pin, where the current is densest (run record on the strap pitch). The north and
south pins skip the M5 tracks under the straps, so a change of the M5 pitch moves them.

After the global route stage's timing repair, the tile's route stage repairs slew and capacitance once more on
the final netlist and routes the changed nets again (``flow/scripts/tile_route_repair.tcl``). The setup repair
takes buffers out while it works on the test-mode paths into the root clock gates, and each removal hands the
buffer's loads to the one before it. With the 2.7 um M5 pitch one removal left a scan-enable net of 80 pins at
471 ps of slew on global-route parasitics and 520 ps extracted, against 320 ps, which the tile's sign-off
failed.

The staging FIFO flops are not clock gated in synthesis. Their write enables come straight from the input
ports, and an ICG sees the clock well before the registers, so those flops select their old value by a
multiplexer instead. Every other group of four or more flops with a common enable gets an ``ICGx1``.

Cluster
-------

The cluster outline follows from the tile's LEF. The tiles step by the tile size plus a 10 um channel,
rounded down to 0.432 um in x and 2.16 um in y, so that their pins stay on the cluster's M4 and M5 tracks
and their rows on the cluster's rows. The array sits 15.12 um in from the west and east die edges and
17.28 um from the north and south edges. Soft blockages keep the placer's logic out of the channels. With
the 92.61 um tile the steps are 102.384 um and 101.52 um, the channels 9.77 um and 8.91 um, and the die
430.002 x 228.69 um.

A deskew buffer holds about 1,120 flops and 570 um2 of cells after the scan swap, so at 50% density it
needs about 1,140 um2. A north or south band keeps 1.08 um of core margin, a 2.16 um strip for the port
buffers and a 1.08 um gap to the tiles, so a 17.28 um band leaves a box 12.96 um deep and 88 um wide. Four
of them, the control block and the north stall group fit along the 430 um north band without overlapping.
With a 15 um band each box had to be about 105 um wide, and the boxes of columns 0 and 1 (and 2 and 3)
overlapped once the control block had pushed the middle ones aside. The west and east bands carry two deskew
buffers each, one in front of each tile row, and at 15 um each box is 10.8 um deep over about 105 um of
its tile row.

``cluster_pack.tcl`` gives each unit its own box in the bands, and moves the unit's cells into the box after
each global placement, keeping the placer's order along both axes. The units are found by instance name
(``gen_deskew[N]``, ``u_stall_north`` and the other edge groups, and the control block of ``u_stall_tree``,
``u_clock_control``, ``u_ring_node`` and the ring crossing), and their gates through nets of fanout 24 or
less that reach one unit only. Each edge's read register of the top registers (``north_read`` and the others)
joins its edge's stall group and ``control_read`` the control block, so that no read register stands between
the tile rows with a net round a tile. Gates on a port or a tile pin stay with the placer.

The pack removes the timing-driven placement's ``wire*`` buffers by name before it moves the units, and that
removal can take a port's own buffer with them. Afterwards every input port but the clocks whose net does not
drive one buffer alone gets a buffer of ``CLUSTER_PORT_BUFFER`` at the port. Every tile output whose loads are
all top cells, the farthest more than ``CLUSTER_TILE_NET_REACH`` (50 um) away, gets a ``CLUSTER_TILE_NET_BUFFER``
beside its pin, since OpenROAD's design repair does not buffer a net that a tile drives; the pack's design
repair then sizes and extends the rest (:doc:`../runs/cluster_pack_ports`). Each deskew buffer's box
is centred on its own tile at 50% density. The control block sits above the centre channel with the north
stall group beside it, which moves the north deskew buffer of column 1 about 6 um west. The other stall
groups sit at the middle of their bands. The placer's own regions are not used, because it counts the die
outside a region into the region's fixed area and diverges (GPL-0304).

Boundary operand and stall pins sit on the die edge in front of their own edge tile, in the same order as
the tile pins. Clock, reset, ring and test pins sit at the middle of the north edge.

The cluster grid has M1 and M2 rails, M5 and M6 straps in the band, M7 straps of 0.544 um every 10.8 um
that cross the tiles and land on their M6 pins, and a mesh of VDD and VSS pairs on M8 and M9 (1.5 um straps,
1.0 um apart, 5.0 um pitch). The bump lattice starts 25 um in from the die's lower-left corner with a 50 um
pitch. pdngen centres the VSS straps of the mesh on 5k + 3.0 um and the VDD straps on 5k + 5.5 um, so a
20 um pad covers three whole straps of its rail on each layer over a VDD bump and four over a VSS bump.
``scripts/bump_sources.py`` writes a feed point at each crossing of those straps under a pad into the
``[power]`` table of the cluster's sign-off configuration, and ``--def`` checks the points against the drawn
straps. :doc:`../runs/ir_grid_top` gives the drop that chose the mesh, and :doc:`../runs/ir_top_signoff`
the sign-off drop of the routed cluster.

The top's clock tree on ``clk`` is laid out by ``cluster_clock_tree.tcl`` before the tree builder runs
(``PRE_CTS_TCL``), as the specification describes in section Top clock tree. It reads the channel lines from
the floorplan's record and finds its sinks by query: the tile clock pins, and every clock gate and register on
``clk`` by the unit in its name (each deskew buffer, each stall group, and the control block of stall tree,
clock control and ring crossing). The others join the nearest region within ``CLUSTER_CLOCK_ATTACH`` (40 um) or
take a branch of their own. The script places a root buffer below the clock pin, buffers every route every
``CLUSTER_CLOCK_SPACING`` (60 um) with ``CLUSTER_CLOCK_TRUNK_CELL``, shares the buffers of routes that run
together, and writes every route's length and buffer count to ``clock_tree.txt`` in the reports folder. Its
buffers are marked as timing buffers, so the tree builder leaves every net that holds one alone (CTS-0105) and
builds only the gated nets below the deskew word and read gates. ``CTS_ARGS`` adds ``-no_insertion_delay``, which
turns off the builder's latency balancing, since the balance below measures the built tree itself.
``make clock-tree-picture`` draws the tree's own nets over the tiles.

After the tree builder, ``clock_tree_balance.tcl`` lines every leaf and every tile up on the latest group at
the slow corner, with a tile's flops counted at its pin plus the tile's insertion delay (the
``max_clock_tree_path`` of its slow Liberty view, 380.8 ps in the view written at a 30 ps clock edge). Each
region driver first takes the delay buffers (``BUFx4_ASAP7_75t_L``, about 23 ps) that all of its leaves need,
rounded down, then each leaf and tile branch takes its own, rounded to the nearest, and a group later than the
target by more than half a step loses the delay buffer in front of it. The target stays at the first measurement's latest group, because a delay buffer in
front of a large driver adds more than a step and a moving target crept up by 30 ps a round on the first
trial. :doc:`../runs/cluster_clock_tree` has the balance of the first trial.

The enable register's copy that drives the tiles' ``clock_enable`` pins (``u_clock_control.tile_clock_enable``)
is then clocked from the clock net of the nearest tile's pin, so it sees the edge with the wavefront gates that
it drives (specification, section Tile ports). The top's own enable register keeps its leaf.

The core reset synchronizer's last stage is written as 29 copies, one for each group of users (each deskew
buffer, each stall group, the stall tree, the clock control, the ring crossing, the configuration bus, the top
registers and each tile), so each copy sits beside its users on the tree's own edge and only the stage before
it crosses the die, with a whole cycle to do so. A single last stage would have to drive its reset across the
die in one cycle from an early tap. On the earlier builds that tap's hold repair delayed the reset to nearby
flops, and its wire made the reset into the ring crossing the worst path under its maximum delay
(:doc:`../runs/cluster_reset_copies`).

The cluster reads the tile views from ``build/cluster_tile_views``, which ``make cluster-tile-views`` writes
from the tile database named by ``CLUSTER_TILE_VIEW_STAGE`` (``6_final`` by default), so that a later tile
stage does not change a cluster that is half built. ``make cluster-final`` merges the tile's GDS from the same
folder, or from ``CLUSTER_TILE_GDS``. The sign-off configuration reads the same folder, so the cluster is
signed off with the tile views that it was built with.

Scan
----

After the floorplan, ``scan_swap.tcl`` replaces every plain flop by its ``SDFH`` twin of the same size and
threshold voltage, connects its SE pin to ``scan_en`` and ties the test enable of every clock gate to
``test_mode``. Flops with an asynchronous reset have no scan twin and are listed in ``scan_excluded.txt``.
After a first placement, ``scan_stitch.tcl`` (tile) and ``cluster_scan_stitch.tcl`` (cluster) order the
flops by location and wire each chain from ``QN`` to ``SI`` between the RTL's scan ports. A synchronizer's
second stage always follows its first stage, so that the first stage feeds nothing else.

The chain list ``scan_chains.txt`` in the results gives each chain's length and whether it inverts, then
each flop in shift order (``flop CHAIN POSITION INSTANCE``). Every ``SDFH`` inverts, so a chain of odd length
returns the complement of what is shifted in. In the cluster the list gives the top's own segment of each
chain, which follows the two tile chains that the RTL runs it through, and a head flop for each core chain
(``head CHAIN INSTANCE``), which the segment's length counts. The head is one of the 16 top flops nearest the
control pins whose output drives at most two loads, and it sits between the chain's ``scan_in`` port and the
tile's scan input, so that the port's half cycle is spent beside the port and the wire to a far tile gets a whole
cycle. On the trial of :doc:`../runs/cluster_clock_tree` that wire to ``u_tile_r1_c3`` was the worst path after
global routing (-116.9 ps). The head reaches the tile through a selector beside the tile's scan input
(``scan_head_select_CHAIN``, an ``AO22x1`` with an inverter on ``scan_en``), which passes the head's output
while ``scan_en`` is high and the ``scan_in`` port otherwise, so that in functional mode the tile sees the port
as the RTL has it; sign-off's rtl and equiv checks compare the tiles' inputs in that mode.

Once the cluster's clock tree exists, ``cluster_post_cts.tcl`` orders the top's segments again by clock leaf
(``scan_order.tcl``, with the settings in ``CLUSTER_SCAN_ORDER``) and writes the new order to
``4_cts_scan_chains.txt``, which the scan shift reads for every later stage. The tiles' enable register sits on
an early tap, so it leaves the chains and takes its scan input from its own data input. Each segment ends on
the flop nearest its scan output, and the buffer that drives the port alone is placed beside the port; the
design repair that follows buffers the link from the last flop to it (:doc:`../runs/scan_out_ports`).

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-tile`` and ``make scan-shift-cluster`` shift a random pattern through every chain of a
gate-level netlist in Icarus, with the kit's cell models, and compare each scan output with the pattern
delayed by the chain's length and inverted when the chain inverts. Every clock port runs at the shift clock
of 10 ns, ``scan_en`` and ``test_mode`` are held at 1, and in the cluster both resets are held inactive. The
cluster netlist is simulated with the tile netlist as the model of all eight tiles, so every flop of every
chain is shifted through. Low-Vt cells are simulated with the RVT models, because the kit ships no others.

Both targets write their netlists afresh from the databases that you name, and read each chain list from
the results folder of its database:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``TILE_SCAN_ODB``
     - the tile's ``3_place.odb``
     - both targets, as the tile netlist and its chain list
   * - ``CLUSTER_SCAN_ODB``
     - the cluster's ``3_place.odb``
     - ``scan-shift-cluster``
   * - ``SCAN_DIR``
     - ``build/scan``
     - netlists, benches and logs

``make signoff`` passes the ``6_final`` databases of both levels. The cluster's list holds only the top's
segments, so the script builds each cluster chain from the RTL's wiring and writes the result to
``chains.txt`` beside the bench:

.. list-table::
   :header-rows: 1

   * - Cluster chain
     - Clock
     - Path from ``scan_in[N]`` to ``scan_out[N]``
   * - N = 0 to 15
     - ``clk``
     - tile N/2 (``u_tile_r0_c0`` to ``u_tile_r1_c3`` in row order), tile chain 2(N mod 2), tile chain
       2(N mod 2) + 1, then top segment N
   * - 16
     - ``ring_clk``
     - top segment 16 only

A chain's length is the sum of its parts, and it inverts when that sum is odd.

Only the first bits of each pattern reach the scan output within the run (65 bits on the longest chain), and
every flop of the chain shifts all of them. The rest of the pattern repeats the last of these bits, so the
flops behind the random block hold still and the functional logic that they drive stays quiet. A cluster run
then takes about 12 minutes and 5 GB, where a fully random pattern was projected at about 50 minutes.

The simulation has no cell delays, so a flop deep in a clock tree sees its edge a few delta cycles after a
shallow one and can take its neighbor's new value in the same edge. To avoid this race, the script delays
every scan flop output by 1 ps in its copy of the netlist.

``make scan-shift-tile-selftest`` flips the parity of every tile chain and passes only when the simulation
fails. ``make scan-shift-cluster-selftest`` lengthens top segment 0 by one flop and flips the parity of
segment 16, and passes only when the simulation fails on both of these chains.

Cluster ECO
-----------

``make cluster-eco-route`` takes the routed cluster (``6_final``) through two stages of its own. The first,
``cluster_eco.tcl``, edits and repairs the database and writes ``7_eco_placed.odb``. The second,
``cluster_eco_route.tcl``, routes the nets that the first stage unrouted and writes ``7_eco.odb``, ``.def``,
``.v``, ``.sdc``, ``.spef`` and ``.gds``. ``make signoff`` and ``make views`` take the cluster at ``7_eco``. With
``SIGNOFF_CLUSTER_STAGE=6_final`` and ``CLUSTER_VIEW_STAGE=6_final`` they take the routed cluster without the
ECO.

The first stage makes these changes, in order:

#. The designed tree is balanced again on the extraction (``rebalance_clock_tree``): each region driver, leaf
   and tile driver gains or loses delay buffers of about 26 ps towards the median group, since the tree stage's
   estimates put the far regions about 60 ps late (:doc:`../runs/cluster_clock_extraction`).
#. Each register on a port path that stands earlier than its clock's mean by more than 5% of the period less
   17 ps (30.2 ps on ``clk``) gets delay buffers right in front of its clock pin (``pad_port_registers``). The
   balance moves whole leaves, and the head flop of chain 13 (``u_config_bus.north_read[26]``), whose scan
   input is a port, sat 89.6 ps early at SS in the working run of ``8e9c781`` under a leaf balanced as a whole.
   Registers later than the mean are only reported. The script finds 12,608 port registers on ``clk``
   against sign-off's 12,606, and 162 on ``ring_clk``.
#. The functional constraints are read again. The port budgets count from the register nearest the mean clock
   arrival, which is picked when the constraints are read, and the balance moves that register with its group.
   With the budgets left at the old reference, the working run of ``8e9c781`` put up to 11 hold buffers in a
   row on the port paths into deskew storage and signed off at -103.1 ps of setup; the stage with the
   constraints read again left setup +13.1 ps and hold +10.0 ps at FF on a copy of that run's routed cluster
   (:doc:`../runs/signoff_working_8e9c781`).
#. Clock leaves whose registers see a slow edge (more than 40 ps at the slow corner) get a copy of their leaf
   buffer on the same input net, which drives the registers beyond the median distance from the buffer. A
   few leaves of the configuration bus's gated clock reach from the north band to the south band.
#. The scan order of the tree stage is kept (``4_cts_scan_chains.txt`` is copied to
   ``7_eco_scan_chains.txt``, which the scan shift reads beside ``7_eco.odb``). The tree stage already orders
   the top's segments by clock leaf, and the ECO moves no scan input.
#. ``repair_design`` with 30% slew and capacitance margin, then setup repair with a 25 ps margin, then hold
   repair with a 10 ps margin that may spend setup down to 20 ps. On the clean run of ``da37206``, whose edit
   stage kept 10% of slew, the whole re-route of that time grew two nets' slew by up to 20%
   (:doc:`../runs/signoff_clean_da37206`). A hold margin of 20 ps, tried from ``36c0ce0``, padded 14,264
   endpoints with 10,918 buffers on the pack trial of ``e66d4fb`` and still stopped at +4.5 ps at FF; 10 ps on
   the same database added 519 buffers and reached +8.1 ps at FF (:doc:`../runs/cluster_pack_ports`).

The stage reads the routed database's own extraction (``6_final.spef``) for each corner, over placement
estimates, so that a net that an edit changes is estimated from placement again while every other net keeps
its extracted values. On a copy of the routed cluster of ``5b2dbad`` it read setup -61.1 ps and 345 slew pins,
as sign-off did, and left setup +10.2 ps, hold +17.1 ps at SS and +10.0 ps at FF and 13 slew pins, ten of them
the stall inputs that the tree stage now buffers (:doc:`../runs/cluster_route_margins`). Only new and resized
cells are legalized, every other cell is locked in place, and the nets whose pins changed or moved lose their
wires.

The second stage first removes every buffer that drives nothing, together with the wires of its input net,
because the router stops on a net with one pin (DRT-0222). Every signal net is then routed again, but a net that
the first stage left routed keeps the guides of the route stage, in which its old wires lay: the stage saves
those guides, runs a whole global route for the nets that the edits changed or added, and puts the saved guides
back before the detailed route. The supply nets keep their special wiring.

The router does not start from kept wires, because it stops with DRT-1231 (a pin without an access point) when it
rips up a net that kept its wires, and a stopped route cannot be resumed (:doc:`../runs/signoff_continued_aa504e0`).
A route from a new global route for every net moved wires that the first stage had timed, by 24.3 ps of setup on
the pack trial of ``e66d4fb`` (:doc:`../runs/cluster_pack_ports`). The global router's incremental mode is not
used, because it stopped the setup repair (GRT-0703) on nets whose pins the repair had moved.

Hand-off views
--------------

``make views`` writes the views that integration takes from the signed-off database of each level (the tile's
``6_final`` and the cluster's ``7_eco``) into ``build/views/dfc_tile`` and ``build/views/dfc_cluster``. The step is stamped like a flow stage, so it
runs again only when the final stage, the view scripts or the mode constraints change.

.. list-table::
   :header-rows: 1

   * - File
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
     - constraints of each mode as the tool writes them, with each port budget tied to a reference register

Each Liberty view is written in a session with only its corner loaded, because with several corners loaded
every view gets the slow clock-to-output. The views are read with the functional constraints but without a
driving cell on the clock ports, which ``write_timing_model`` would otherwise count into every arc. The tile's
view leaves every input undriven and sets the edges of its own contract (below), and the cluster's keeps the
``BUFx4_ASAP7_75t_R`` driver on its other inputs.

The tile's view states a contract for its inputs. ``write_timing_model`` gives each check one figure, computed at
the edge of the port's driving cell and without the 5% OCV derates, so on the clean run of ``7906282`` the view
read -67.0 ps where flat timing read -181.6 ps on ``config_address[1]`` into ``u_tile_r1_c2``: the top's net
reached the tile pin with a 620 ps edge, which the tile's first cell turned into 98.5 ps more delay, and the
derates added 26.1 ps. ``tile_views.tcl`` therefore sets every input's edge to ``VIEW_INPUT_SLEW`` (60 ps) and the
clock pin's to ``VIEW_CLOCK_SLEW`` (30 ps, what the cluster's tree delivers), measures each input's worst setup
margin at that edge and its hold margin at the sharp edge of a ``BUFx4_ASAP7_75t_R``, both with the derates on,
writes those margins over the model's checks, and gives every input with a functional arc a
``max_transition`` of 60 ps. The cluster's repair then keeps every tile pin within the edge that the view was
measured at, and sign-off's slew check holds it there. Both settings are in ``TILE_VIEW_SETTINGS`` in
``flow/flow.mk``. The cluster's views time each tile with the tile views that the cluster was built with
(``CLUSTER_TILE_VIEWS``).
Where a tile holds the latest clock sink, ``write_timing_model`` writes the arrival at the tile's clock pin
without the tile's own tree, so ``cluster_views.tcl`` measures the insertion at every register through the
tiles' trees and writes it over the model's figure (737.2 ps against 365.2 ps at the slow corner on the clean
run of ``7906282``).

The tile's LEF and Liberty views are also committed in ``views/dfc_tile``, each with a first line that names
the target that generates it. ``make tile-abstracts`` copies them there from ``build/views/dfc_tile``. The
tile's sign-off configuration compares the committed files with the built ones in every run, so after a
change to the routed tile you run ``make tile-abstracts`` and commit the new files.

``make check-abstracts`` holds the committed abstracts to the routed tile: every LEF pin has the shape and
layer of its pin in ``6_final.def``, every neighbor stream pin lines up with its partner on the opposite edge,
and each Liberty view lists the netlist's ports with their directions. ``make check-abstracts-bad`` moves one
pin by five tracks and turns one Liberty output into an input, and passes only when the check fails on both.

``make tile-views`` writes the same tile views from the stage that ``TILE_VIEW_STAGE`` names (``3_place``,
``4_cts`` or ``6_final``) into ``build/dfc_tile/views``, and ``make cluster-tile-views`` writes the set that
the cluster reads.
