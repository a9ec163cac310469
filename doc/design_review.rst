Kumquat-DFC design review
=========================

The architecture of Kumquat-DFC was reviewed twice against the Kumquat-DFC
statement of work by engineers who had no part in it. Each finding was
worked through as a concrete failing case. The first review gave the findings
R1 to R10, and the second the cases S1 to S6. Every fix below stands in the
current documents and constraints.

Each finding is covered by a testbench run, named by its ``+test=NAME``
plusarg, or by a flow run recorded in ``runs/``, where its result is kept.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The configuration bus stopped with the wavefront. After a core reset
       the empty deskew buffers froze the cluster, and the first ring write,
       the start write behind it and any status read waited for good.
     - high
     - The configuration bus and the top registers run on the free-running
       core clock under a gate of their own.
     - ``startup``
   * - R2
     - Two clusters streaming to each other never started, because each
       waited for the other's stream to reach a start level while sending
       nothing. A sparse stream (2 words in 32 slots) ran at about 4 cycles
       in 64, since a level count cannot tell an empty slot from a stopped
       neighbor.
     - high
     - The start level is gone. Each tile reports a deficit from its
       look-ahead window, the top freezes only when a deskew buffer holds
       fewer words than the pops due, and each stream has an enable bit. The
       schedule lead is stated in the integration notes.
     - ``loopback``, ``sparse``, ``startup`` (with a disabled edge)
   * - R3
     - A hop across the cluster edge took 8 to 9 cycles against the bound of
       4, through a boundary output register and a standing deskew level.
     - high
     - The boundary output register is removed and the valid bits are gated
       instead, so the hop is 4 cycles with no spare stage. Time spent
       waiting in a deskew buffer is alignment set by the schedule.
     - ``hop_latency``
   * - R4
     - The deskew stall band was narrower than the stall round trip, and each
       back-pressure episode ended in a second freeze.
     - high
     - ``SKEW_DEPTH`` and ``SKEW_HIGH`` are derived from both round trips, at
       16 and 12 words.
     - ``edge_stall``
   * - R5
     - A freeze raised by an overfilled staging FIFO was never released,
       because the FIFO's reader was frozen too and the stall flop had no
       clock.
     - medium
     - An overfill is a schedule error. It sets the sticky
       ``STATUS.overfill`` and holds the freeze until a core reset, with the
       stall flops on the free-running clock and no word lost.
     - ``tile_overfill``
   * - R6
     - The top's estimate of 14,000 cells could not hold 12,288 deskew flops
       and their read multiplexers, nor could a 10 µm band.
     - medium
     - The top is planned at about 22,000 cells, with 15 µm bands on the
       north and south edges and an outline of about 402 x 216 µm. The
       specification, section Size of the top, has since restated the top
       from the contents of its RTL at about 27,500 cells. Synthesis gave
       35,371 cells with a 4-bit deskew read pointer (clean run of
       ``5b2dbad``) and 29,267 with the one-hot pointer (working run of
       ``d41f019``).
     - cell counts and placed utilization in ``runs/``
   * - R7
     - A 15% growth allowance put an 85 µm tile at 59 to 68% utilization
       after scan flops and the tree, repair and hold buffers.
     - medium
     - About 30% growth is allowed and the first side is about 88 µm. The
       floorplan sizes the tile from its synthesized area.
     - cell counts and placed utilization in ``runs/``
   * - R8
     - A locked goal of 128 MACs per cycle fixed the lane count at 16,
       while 8 to 24 lanes are acceptable.
     - medium
     - The goal is 8 x ``LANES`` and is rewritten if trial synthesis changes
       ``LANES``.
     - ``workload`` (``macs_per_cycle`` against 8 x ``LANES``)
   * - R9
     - The cell ceilings are twice the estimates and would not stop an
       oversized top.
     - low
     - No change. Synthesis settings alone move the count by about half, and
       each level is tracked against its planned size.
     - cell counts at each synthesis in ``runs/``
   * - R10
     - The outline is not a multiple of the 50 µm bump pitch, and neighboring
       clusters do not continue one lattice.
     - low
     - No change. Rounding the height up to 250 µm would waste
       34 x 402 = 13,668 µm². The lattice position is given in the
       integration notes.
     - IR run with the bumps at the stated lattice

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - After a shortfall freeze the tile popped its staging FIFO before the
       late word had passed through the deskew read register into it.
     - high
     - ``LOOKAHEAD`` is 6, and the deficit and the deskew available count
       are registered at the same edge.
     - ``sparse``
   * - S2
     - Two clusters could each meet the operand port budgets and still fail
       setup when connected, since 535 ps of output path and 535 ps of input
       path exceed the 915 ps that the cycle leaves.
     - high
     - The constraints tighten the port-to-register paths to 380 ps on
       operand inputs and 425 ps on stall inputs, and each connected pair
       sums to 915 ps.
     - timing runs in ``runs/`` (sign-off slack with those delays)
   * - S3
     - Two clusters that sent their first boundary words before their first
       boundary reads could still freeze each other for good, when a read came
       fewer than 6 slots after the matching send.
     - high
     - The integration notes require a lead of at least 6 slots throughout
       the schedule, with a worked case.
     - ``loopback``
   * - S4
     - A word held in the deskew read register during a freeze was not
       counted, so the shortfall never cleared and the cluster stayed frozen.
     - high
     - The available count includes the read register.
     - ``sparse``
   * - S5
     - Reset reached synchronous-reset flops and the forced clock enables
       asynchronously, so its assertion could fall inside their setup window.
     - medium
     - Two plain flops follow each reset synchronizer and drive all
       synchronous resets and forced enables.
     - ``core_reset``, ``ring_reset``, clock-domain crossing check
   * - S6
     - A ring response left its node with ``hops`` at 0 and was taken as a
       request by the next cluster.
     - high
     - Bit 63 marks a response, and each node passes a response unchanged.
     - ``ring_access``
