Scan input budget after the tile scan-input selectors
======================================================

The clean ``make signoff`` of ``8dfbfe5`` (``/work`` clone, 12 threads, tile stages reused by their content
hashes) was stopped during the cluster's global route stage, 40 minutes in, because a path that the tile
scan-input selectors of ``8e20cea`` had opened set the worst setup slack and blocked hold repair.

Cause
-----

Each core chain's ``scan_in`` port now reaches its tile's scan input through an ``AO22`` selector, whose
other input is the chain's head flop, so that in functional mode the tile sees the port as the RTL has it. The
tile view keeps a setup check on its scan inputs (119.7 ps for ``scan_in[2]`` of ``u_tile_r1_c3``, its
first scan flop lying deep inside the tile). With half the period (471.5 ps) given to the port outside, the
path to the far tiles could not fit. On the tree-stage database with placement parasitics and the functional
constraints:

.. code-block:: text

   scan_in[15] (227.6, 228.5 um)  input external delay       471.5
     input880 BUFx6f -> scan_head_select_15 AO22x2             +56.4
     wire9746 BUFx16f -> u_tile_r1_c3/scan_in[2] (405.9, 109.8 um), 422.8 ps edge   +173.8
     library setup time of the tile view                       119.7
   slack                                                      -107.8 ps

The same port net feeds the head flop's scan input, so the global route stage's hold repair could not add
buffers there without losing more setup: its setup repair stayed at -116.5 ps (30 ps margin included) on
``u_tile_r1_c3/scan_in[2]`` for 180 iterations, and its hold repair at -28.4 ps on the head flop of chain 13
(``u_config_bus.north_read[26]``). The tree stage had read setup -97.7 ps and hold -75.1 ps.

Fix
---

In functional mode the core chains' inputs carry no data, because ``scan_en`` holds every scan flop on its
functional input. ``9c474eb`` gives them a quarter of the period (235.75 ps) in the flow and functional
constraints, and keeps half for the scan outputs and for shift mode's 10 ns. Read again on the same tree-stage
database with the new functional constraints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - half period (ps)
     - quarter period (ps)
   * - ``u_tile_r1_c3/scan_in[2]`` from ``scan_in[15]``
     - -107.8
     - +127.9
   * - ``u_tile_r1_c3/scan_in[0]`` from ``scan_in[14]``
     - -93.7
     - +142.1
   * - ``u_tile_r0_c0/scan_in[0]`` from ``scan_in[0]``
     - -4.5
     - +231.3

The clean ``make signoff`` of ``9c474eb`` was started from the same state in a fresh clone.

Sign-off refused the quarter period
-----------------------------------

CI's early sign-off run of ``04e116d`` failed its ``sdc`` check on the functional constraints:

.. code-block:: text

   FAIL  sdc  20 of 21 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: [0, 0.2357] ns as written
         at SS (min at most 0, max at least 0.4715)

An input must leave at least half the period outside, so the functional constraints keep half (``e9754b8``)
and declare the paths from the core chains' inputs to the tiles' scan inputs false instead. The
proof is ``make scan-false-path`` (``scripts/scan_false_path.tcl``): on the tile's database every load of a
scan input, through buffers and inverters, is a scan flop's SI pin whose SE carries the tile's ``scan_en``
with no inversion, and on the cluster's database every tile's ``scan_en`` pin carries the cluster's
``scan_en``. With ``scan_en`` at 0 each such flop captures its D input, so the port's value reaches no
state. On the routed tile of the clean run of ``5b2dbad`` each of the four scan inputs reaches one SI pin, and
the cluster's eight tiles pass. ``make scan-false-path-bad`` plants a scan input on a flop's D pin and
``test_mode`` on a tile's ``scan_en``, and the check fails on each. The early sign-off run of the new
constraints on the synthesized cluster of ``9c474eb`` passes ``exceptions``, ``constrained`` and ``sdc``
(21 exceptions, 396 excepted endpoints, against 20 and 380).

The flow constraints keep the quarter period, which the flow's repair reads and sign-off does not, so the
flow stages of the run of ``9c474eb`` stand for the new commit by their content hashes. Nothing else of
the stopped run was judged. The stitch script's comment that the tile's functional view has no timing on its
scan inputs is wrong, as the view's 119.7 ps check shows. It stays until the next change to that script,
because any edit to it starts the cluster's placement again.
