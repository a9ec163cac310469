Kumquat-DFC interface
=====================

A Kumquat-DFC cluster is a 2 x 4 array of ``dfc_tile`` instances under the top
level ``dfc_cluster``. Operand words flow between the tiles and across the
cluster edge in streams of 64-bit words. A compiled route table in every tile
sets the crossbar in each cycle, and the whole cluster runs as one wavefront
that freezes and restarts at the same clock edge. Configuration and status use
a slotted register ring on its own clock.

The depths, watermarks and latencies given here are derived in the
Kumquat-DFC specification.

Parameters
----------

========== ======= ==========================================================
Name       Value   Meaning
========== ======= ==========================================================
LANES      16      MAC lanes per tile (8, 16 or 24 are legal)
LOOKAHEAD  6       route-table entries read ahead of the slot that uses them
FIFO_DEPTH 8       words in each tile staging FIFO
FIFO_HIGH  4       staging FIFO level at which its stall return is raised
SKEW_DEPTH 16      words in each deskew buffer, not counting its read register
SKEW_HIGH  12      deskew level at which its boundary stall output is raised
========== ======= ==========================================================

These are constants of the design, not module parameters. ``LANES`` is set for
the tile and the cluster together by the macro ``DFC_LANES`` when the design is
compiled (``+define+DFC_LANES=8``, for example), because the tile is hardened
once and placed eight times.

Clocks and resets
-----------------

============== ========= ============================================================
Port           Direction Description
============== ========= ============================================================
``clk``        in        core clock, 943 ps. Tiles and the top, except the ring node
``rst_n``      in        core reset, active low, asynchronous to ``clk``
``ring_clk``   in        ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n`` in        ring reset, active low, asynchronous to ``ring_clk``
============== ========= ============================================================

Each reset is asserted asynchronously and passes through two synchronizer flops
with asynchronous clear followed by two plain flops in its own domain. All
logic takes the output of the plain flops as a synchronous reset. The core
logic is therefore held in reset from at most the third rising edge of ``clk``
after ``rst_n`` falls until the fourth rising edge after ``rst_n`` rises. The
ring node behaves alike on ``ring_clk``. Each reset must be held low for at
least four ``ring_clk`` cycles (20 ns).

A core reset alone does the following:

* It clears the tiles (staging FIFOs, schedule counters, MAC accumulators,
  output valid bits, sticky errors), the deskew buffers, the top registers and
  the core half of the ring crossing. Every register with a reset value in the
  tables below returns to it. Route tables, weights and result buffers are not
  cleared.
* While it lasts, every ``stall_*_out`` is high, every ``operand_*_out_valid``
  is low, and words arriving on ``operand_*_in`` are dropped.
* The ring node answers every request for this cluster with the status
  ``NOT_READY`` until the reset has ended and its end has crossed into the
  ring domain.
* A request that was in the crossing when the reset began is never applied
  after the reset. A write that the core domain had applied before the reset
  began is answered with ``DONE``, and any other such request with
  ``NOT_READY``. A write to a register with a reset value can get either
  status, because the reset clears that register in any case. A read is
  answered with ``DONE`` only if its acknowledge reached the ring domain no
  later than the reset did. The node decides this response one ``ring_clk``
  cycle after the reset has crossed into the ring domain, so it can leave in a
  later empty slot than a response decided at arrival.
* The ring node goes on passing words for other clusters.
* Inside the cluster, every tile holds its ``X_stall_out`` and
  ``X_out_valid`` low, ignores ``config_valid`` and drops a route-table write
  that meets the first edge of the reset. ``config_read_data`` keeps its last
  value.

A ring reset alone does the following:

* It clears the ring node. ``ring_out_valid`` is low while it lasts, and every
  word that arrives on ``ring_in`` in that time is dropped, whatever its
  destination.
* A request in flight is dropped without a response. The core half of the
  crossing is cleared through a synchronized copy of the ring reset, so a
  request is either applied exactly once or not at all. A write that had
  already crossed into the core domain may have been applied.
* The wavefront, the deskew buffers and the operand streams run on.

Cluster ports
-------------

Bit group ``c`` of a north or south bus belongs to column ``c``, and bit group
``r`` of a west or east bus to row ``r``. Group ``g`` of a data bus is
``[64*g+63:64*g]``.

===================================== ========= =========================================================
Port                                  Direction Description
===================================== ========= =========================================================
``operand_north_in_data[255:0]``      in        words into the north row, one stream per column
``operand_north_in_valid[3:0]``       in        marks a word on the matching group
``operand_north_out_data[255:0]``     out       words leaving the north row
``operand_north_out_valid[3:0]``      out       marks a word, exactly once per word
``operand_south_*``                   as north  the south row, same widths
``operand_west_in_data[127:0]``       in        words into the west column, one stream per row
``operand_west_in_valid[1:0]``        in        marks a word
``operand_west_out_data[127:0]``      out       words leaving the west column
``operand_west_out_valid[1:0]``       out       marks a word
``operand_east_*``                    as west   the east column, same widths
``stall_north_in[3:0]``               in        the neighbor's stall against the north output stream
``stall_north_out[3:0]``              out       the cluster's stall against the north input stream
``stall_south_in[3:0]``, ``_out``     in, out   the same for the south edge
``stall_west_in[1:0]``, ``_out``      in, out   the same for the west edge
``stall_east_in[1:0]``, ``_out``      in, out   the same for the east edge
``ring_in_data[63:0]``                in        ring word from the previous node, on ``ring_clk``
``ring_in_valid``                     in        marks a ring word
``ring_out_data[63:0]``               out       ring word to the next node, on ``ring_clk``
``ring_out_valid``                    out       marks a ring word
``scan_en``                           in        scan shift enable, 0 in ``func``
``test_mode``                         in        test mode, 0 in ``func``. Forces every clock gate open
``scan_in[16:0]``                     in        scan chain inputs. Chains 0 to 15 on ``clk``, 16 on ``ring_clk``
``scan_out[16:0]``                    out       scan chain outputs
===================================== ========= =========================================================

Every operand and stall port is launched and captured by a register on
``clk``. Ring ports are launched and captured on ``ring_clk``.

Boundary streams are numbered for the registers below:

====== ==================================
Stream Port group
====== ==================================
0-3    north, column 0 to 3
4-7    south, column 0 to 3
8-9    west, row 0 to 1
10-11  east, row 0 to 1
====== ==================================

Operand streams
---------------

A word is transferred at every rising edge of ``clk`` at which its valid bit is
high. Valid marks a word, and a cycle with nothing to send carries no word.
Data is meaningful only while valid is high. There is no tag, so the order of
the words in a stream is their meaning.

A receiver raises its stall output to stop a stream. When a sender samples
its ``stall_*_in`` high at edge t, words may still arrive at edges t, t+1 and
t+2, and none arrives from edge t+3 until the sender has sampled the stall low
again. ``dfc_cluster`` keeps this rule as a sender. As a receiver it accepts
every word that arrives, stalled or not, because each deskew buffer raises its
stall output at ``SKEW_HIGH`` and has room for the words that follow.

A deskew buffer counts words in its storage (the level). Its stall output is a
register that is high after an edge at which the level was at least
``SKEW_HIGH`` before the edge, and high in core reset. A write into a full
buffer sets the sticky deskew overflow bit of that stream, and the word is
lost. A buffer is full when its level is ``SKEW_DEPTH`` before the edge, and a
word that arrives then is lost even if the read side takes a word at the same
edge.

Register ring
-------------

The ring is a chain of nodes, one per cluster, on ``ring_clk``. Each node
registers every word it passes, so a word moves one node per ``ring_clk``
cycle. The controller keeps exactly one request on the ring at a time.

Ring word
~~~~~~~~~

========= ========== ======================================================
Bits      Field      Meaning
========= ========== ======================================================
[63]      response   1 in a response. A node passes a response unchanged
[62]      write      1 for a write, 0 for a read. Echoed in the response
[61:56]   hops       nodes still to pass before the target node
[55:52]   target     0-7 tile ``row*4+column``, 8 all tiles (write only), 15 the top
[51:48]   status     0 in a request. Response status, see below
[47:40]   address    register address at the target
[39:32]   reserved   0 in a request, 0 in a response
[31:0]    data       write data, or the read data in a response
========= ========== ======================================================

======= ============= =====================================================
Status  Name          Meaning
======= ============= =====================================================
0       DONE          the write was applied, or the read data is valid
1       NOT_READY     the core domain was in reset, nothing was applied
2       BAD_TARGET    a target of 9 to 14, or a read of target 8
3       BUSY          a request arrived while this node still had one open
======= ============= =====================================================

Node behaviour
~~~~~~~~~~~~~~

At each ``ring_clk`` edge the node takes ``ring_in`` and drives ``ring_out``
from a register:

* A response (bit 63 set) is passed unchanged.
* A request with ``hops`` not zero is passed with ``hops`` decremented by one.
* A request with ``hops`` zero is for this node and is removed from the ring.
  Its slot leaves empty (``ring_out_valid`` low). The response carries every
  field of the request, with bit 63 set, ``hops`` zero, the status, and the
  read data in ``[31:0]`` (a write response echoes the write data).
* A response waits in the node until an edge at which ``ring_in_valid`` is
  low, and leaves in that slot.
* ``NOT_READY`` and ``BAD_TARGET`` responses are decided in the ring domain
  and leave in the first empty slot. A ``BUSY`` response leaves in the first
  empty slot, after the open request's response if that one is ready by then.
  ``DONE`` responses wait for the access to cross into the core domain and
  back. At the rated clocks a ``DONE`` response is ready within 5 ``ring_clk``
  cycles of its request's arrival, and then waits for an empty slot. A request
  that meets a core reset in the crossing is decided later, as described under
  Clocks and resets.

A write to an address that the target does not have, or to a read-only
register, is ignored and answered ``DONE``. A read of an address that the
target does not have returns 0 with ``DONE``. Responses other than ``DONE``
echo the request's data.

When a request arrives, ``BUSY`` is judged first, then ``BAD_TARGET``, then
``NOT_READY``. The node holds one ``BUSY`` response at a time. A request that
arrives while a ``BUSY`` response waits gets no response if a request is open,
and is served as usual otherwise.

Clock crossing
~~~~~~~~~~~~~~

The ring half holds the request fields stable and raises a request level.
The core half takes a request on the rising edge of the synchronized level,
performs the access on the configuration bus and raises an acknowledge level
with the read data held stable. The ring half takes the response on the
synchronized acknowledge and drops the request, and the core half then drops
the acknowledge. Every level crosses through two flops.

Top registers (target 15)
-------------------------

======= ================ ====== ======= ================================================
Address Name             Access Reset   Fields
======= ================ ====== ======= ================================================
0x00    RUN_CONTROL      RW     0       [0] run. The wavefront is frozen while it is 0
0x01    DESKEW_ENABLE    RW     0       [11:0] per stream. A disabled deskew buffer still
                                        passes its words and drives its stall output
                                        from its level, but never requests a freeze
0x02    STALL_ENABLE     RW     0       [11:0] per stream. A disabled ``stall_*_in`` bit is
                                        ignored
0x03    STATUS           RO     0x1     [0] frozen, [1] overfill, [2] any deskew overflow,
                                        [3] any tile error, [15:8] tile error by tile,
                                        [27:16] deskew overflow by stream
0x04    FREEZE_CAUSE     RO     0       [11:0] enabled boundary stalls, [23:12] shortfalls
                                        of enabled deskew buffers, [31:24] tile stall
                                        requests, as last sampled
0x05    IDENTITY         RO     const   ``0x4446_4300 + LANES``
0x10-1B DESKEW_LEVEL     RO     0       [4:0] level of stream ``address - 0x10``
======= ================ ====== ======= ================================================

The reset column gives the value that a read returns after a core reset. In
this table and the tile's, bits that are not listed read as 0 and are ignored
by a write. ``STATUS.frozen`` is the inverse of the enable register (section
Freeze). It is 1 from the first edge after a core reset, because
``RUN_CONTROL.run`` is then 0.

``overfill`` is set when a tile's ``stall_request`` is sampled high. It is
sticky, and it holds the wavefront frozen until a core reset. The deskew
overflow bits and the tile error bits are sticky until a core reset.

Tile registers (targets 0 to 8)
-------------------------------

======= ================ ====== ======= ================================================
Address Name             Access Reset   Fields
======= ================ ====== ======= ================================================
0x00-1F ROUTE_ENTRY      RW     none    route-table entry ``address``, see below
0x20    SCHEDULE_LAST    RW     31      [4:0] index of the last slot. The counter wraps
                                        after it
0x21    SCHEDULE_CONTROL RW     0x200   write [0]=1: restart. Reads [4:0] the next slot,
                                        [8] priming, 1 from a restart until the
                                        look-ahead pipe holds ``LOOKAHEAD`` entries,
                                        [9] idle (set by core reset, cleared by a
                                        restart). From a restart's write, reads
                                        give priming 1, idle 0 and next slot 0
0x22    TILE_STATUS      RO     0       [0] FIFO overflow, [1] FIFO underflow,
                                        [7:4] stall returns, north lowest,
                                        [31:16] FIFO levels, 4 bits each, north lowest
======= ================ ====== ======= ================================================

Route-table entries are not reset and read back as written, with bits [31:27]
as 0. A broadcast write (target 8) reaches all eight tiles at the same clock
edge.

Route-table entry
~~~~~~~~~~~~~~~~~

======= ============= =======================================================
Bits    Field         Meaning
======= ============= =======================================================
[2:0]   north_select  source of the north output register
[5:3]   south_select  source of the south output register
[8:6]   east_select   source of the east output register
[11:9]  west_select   source of the west output register
[14:12] mac_select    source of the MAC operand register
[18:15] pop           FIFOs to pop: [15] north, [16] south, [17] east, [18] west
[20:19] weight_load   0 none, 1 weights 0-7, 2 weights 8-15, 3 weights 16-23
[21]    accumulate    the MAC operand is an activation word for every lane
[22]    drain         copy the accumulators into the result buffer and clear them
[26:23] result_index  result word offered as source 5 in this slot
[31:27] reserved      0
======= ============= =======================================================

====== =========================================================
Source Meaning
====== =========================================================
0      none, the destination's valid bit goes low
1      north FIFO head
2      south FIFO head
3      east FIFO head
4      west FIFO head
5      result word ``result_index``, always valid. An index of
       ``LANES/2`` or more gives a zero word
6, 7   none
====== =========================================================

Slots
-----

The schedule counter steps through slots 0 to ``SCHEDULE_LAST`` and wraps. A
slot executes at an active edge, which is a rising edge of ``clk`` at which the
wavefront clock gate is open. At that edge, for the slot's entry:

* Each output register takes its selected source. An empty FIFO head gives a
  low valid bit. A FIFO head can be sent to several destinations, and it stays
  in its FIFO unless the slot pops it.
* Each FIFO whose pop bit is set loses its head. Popping an empty FIFO sets the
  tile's sticky underflow bit and changes nothing else.
* Each input port whose valid bit is high writes its word into its FIFO at
  every active edge, also while the pipe primes. A write into a full FIFO sets
  the sticky overflow bit, and the word is lost.
  A word written at one active edge can be sent at the next.
* ``weight_load`` copies the eight bytes of the north FIFO head into the named
  weight group, if the head is valid. Weight ``8*g+j`` takes byte ``j``.
* The MAC operand register takes its source, and ``accumulate`` and ``drain``
  travel with it.

All words, weights and accumulators are two's complement. Byte ``j`` of a word
is bits ``[8*j+7:8*j]``. Lane ``i`` multiplies byte ``i mod 8`` of the operand
word by weight ``i``. The product is registered at the next active edge and
added into the lane's 32-bit accumulator, which wraps, at the edge after that,
when ``accumulate`` was set and the operand was valid. At that same edge a
``drain`` writes each accumulator, including this slot's product, into result
``i`` and clears the accumulator. Result word ``k`` holds result ``2k`` in
bits [31:0] and result ``2k+1`` in bits [63:32], so there are ``LANES/2``
result words. A slot that reads a result word sees a drain of at least three
slots before it.

After a core reset the schedule is idle. It reads no entry, executes no slot
and reports no deficit until a restart is written, so that unwritten entries
are never read. After a restart, the next ``LOOKAHEAD`` active edges fill the
look-ahead pipe with entries 0 to 5 and execute no slot, so slot 0 executes at
the seventh active edge. A restart clears only the schedule counter and the
look-ahead pipe. The words in the FIFOs and deskew buffers, the weights and
the accumulators stay. ``SCHEDULE_CONTROL`` should be written only while
``RUN_CONTROL.run`` is 0. The restart then takes effect at the next active
edge. A restart written while an earlier one is still pending is ignored.
While a restart is pending, the tile reports no deficit, so a restart written
while a shortfall holds the cluster frozen still gets its active edge. A
route-table write takes effect for the slots whose entry is read after it.
Entries already in the look-ahead pipe keep the value they had.

Freeze
------

The wavefront gate of every tile is opened or closed by one top register, the
enable register. An edge is active when the enable register was high before
it. The top keeps an active marker, a register that records whether the last
edge was active, and each boundary output valid bit is the edge tile's output
valid bit AND the active marker. A word held in a frozen output register is
therefore seen exactly once.

The enable register is forced high during core reset. Otherwise it is low
after an edge at which one of the five tree registers was high before the
edge. The tree registers are one for each cluster edge and one at the root,
so that no source has to cross the die in one cycle:

* An edge's tree register is high after an edge at which, on that cluster
  edge, an enabled ``stall_*_in`` bit was high or an enabled deskew buffer had
  a shortfall.
* The root tree register is high after an edge at which a tile's
  ``stall_request`` was high, ``overfill`` was set or ``RUN_CONTROL.run`` was
  0. It is high in reset.

A boundary stall sampled high at edge t therefore makes edge t+2 the first
frozen edge. The tile stall chain adds two registers (the FIFO's stall return
and the tile's ``stall_request``), so an interior FIFO that reaches
``FIFO_HIGH`` at edge k makes edge k+5 the first frozen edge.

Each tile reports for every input port its deficit, a register that holds,
after each edge, the number of pops due in the ``LOOKAHEAD`` entries of the
look-ahead pipe less the words in that FIFO, or 0 if that is negative, as they
were before the edge. While the pipe primes after a restart, only the entries
read since the restart count. The top registers the available words of each deskew
buffer (its level plus one if its read register holds a word) at the same
edge, so that the two figures describe the same moment. A deskew buffer has a
shortfall when its registered available count is less than its edge tile's
deficit. A slot whose pop enters the look-ahead window at an active edge
therefore has at least two more active edges in hand after the freeze, which
is what a late word needs to pass from deskew storage through the read register
into the staging FIFO.

The deskew read side moves only at active edges. At each active edge the
read register hands its word to the edge tile's FIFO. It takes the oldest
stored word if the stall return for that port was low before the edge and the
storage holds a word, and goes empty otherwise. The write side takes every
arriving word, frozen or not.

Staging FIFOs between tiles must never reach ``FIFO_HIGH``. If one does, the
upstream tile raises ``stall_request``, the cluster freezes with ``overfill``
set, and no word is lost, since the FIFO has room for the words written
before the freeze. Only a core reset restarts the cluster.

Tile ports
----------

The tile is a partition of ``dfc_cluster``. Every port except ``clock_enable``
and ``rst_n`` is launched or captured by a tile register.

============================= ========= =================================================
Port                          Direction Description
============================= ========= =================================================
``clk``                       in        core clock
``rst_n``                     in        synchronous core reset, active low, from the top
``clock_enable``              in        opens the wavefront clock gate for the next edge
``stall_request``             out       a register, high when a stall return against one
                                        of this tile's output streams was high
``error``                     out       sticky FIFO overflow or underflow
``north_deficit[2:0]``        out       deficit of the north FIFO. Likewise ``south``,
                                        ``east`` and ``west``
``config_valid``              in        a configuration access at this edge
``config_write``              in        1 write, 0 read
``config_address[7:0]``       in        tile register address
``config_write_data[31:0]``   in        write data
``config_read_data[31:0]``    out       read data
``X_in_data[63:0]``           in        input stream of port X (north, south, east, west)
``X_in_valid``                in        marks a word
``X_stall_out``               out       the FIFO's stall return, a register that is high
                                        after an edge at which the level was at least
                                        ``FIFO_HIGH``. It is low in reset, because a
                                        high return would set ``overfill`` at the
                                        first edge after the reset
``X_out_data[63:0]``          out       output stream of port X
``X_out_valid``               out       marks a word
``X_stall_in``                in        the stall return against this output stream
``scan_en``                   in        scan shift enable
``test_mode``                 in        forces the tile's clock gates open
``scan_in[3:0]``              in        scan chain inputs
``scan_out[3:0]``             out       scan chain outputs, low until the chains are stitched
============================= ========= =================================================

At an edge at which ``config_valid`` is high, the tile takes the access into
its request register. At the next edge a write is applied, or
``config_read_data`` takes the read value, which it then holds until the next
read, through a core reset too. The top therefore samples read data at the
second edge after it drives a request.

In the cluster, an output stream whose port faces another tile is the input
stream of that tile's facing port, and each FIFO's stall return goes back to
the sending tile's ``X_stall_in``. An output port that faces the cluster edge
has ``X_stall_in`` tied low, since boundary stalls enter the stall tree
directly. An input port that faces the edge is fed by the deskew read
register of its stream, and its stall return only holds that read side.

Order where requests meet
-------------------------

========================================= ============================================
Requests                                  Outcome
========================================= ============================================
Two destinations select one FIFO head     both receive the word
A slot pops a FIFO that gets a word       the pop takes the old head and the word is
                                          written behind it. If the FIFO was empty,
                                          the pop is an underflow and the word stays
``weight_load`` and ``accumulate`` on     the activation of this slot uses the old
the same slot                             weights
``drain`` and a result read in one slot   the read gets the old result word
Route-table write and the look-ahead read the read gets the old entry
of that entry at one edge
Ring request and a core reset             ``NOT_READY`` and not applied, or
                                          ``DONE`` for a write applied before
                                          the reset
Broadcast write and a tile's own write    not possible, one request at a time
Boundary stall and a shortfall at once    one freeze, released when both have cleared
A slot pops a full FIFO that gets a word  the word is taken, and no overflow is set
``weight_load`` of a group beyond LANES   ignored
``weight_load`` and a pop of the north    the weights are the popped head
FIFO in one slot
``SCHEDULE_LAST`` written below the       the counter wraps after its next read
counter
Two restarts before one active edge       one restart, the second write is ignored
``drain`` in flight and a core reset      the result buffer keeps its old words
Tile write and the first edge of a core   not applied
reset
Deskew write into a full buffer and a     the word is lost and overflow is set
read at the same edge
========================================= ============================================
