Working make signoff of 8e9c781, the first with the cluster ECO
==============================================================

A clone of commit ``8e9c781`` ran ``make signoff NUM_CORES=12`` from 06:43 to 09:22 UTC with the locked limits
beside it. It is not a clean run. The tile's stages were taken by their content hashes from the clean run of
``5b2dbad`` (:doc:`signoff_clean_second`). The cluster's stages up to ``6_final`` were taken by their content
hashes from the clean ``make signoff`` of ``9c474eb``, which built them from the RTL from 03:59 and was stopped
once its final stage was written. The two commits differ only in the functional constraints, the project's
checks and the documents, which no cluster stage before the ECO reads. The ECO, both sign-off runs and the
project's checks ran in this clone. It is the first routed figure of:

- the tile scan-input selectors and the ring node's constant fields (``8e20cea``, ``488380f``),
- the packing of gates between a port and one box (``1fafe47``),
- the ECO in ``make signoff``: clock balance and repair on the routed cluster's extraction, then a whole new
  route (``8dfbfe5``),
- the core scan inputs' functional false path into the tiles (``e9754b8``, :doc:`cluster_scan_input_budget`).

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - dfc_cluster
   * - synthesis
     - 28 s, 29,267 cells (14,917 logic, 14,139 flops, 211 clock gates)
   * - clock tree
     - 4 min 56 s; setup -8.6 ps, hold -58.1 ps on placement parasitics (-97.7 and -75.1 ps in the stopped run
       of ``8dfbfe5``, whose scan input paths are in :doc:`cluster_scan_input_budget`)
   * - global route and repair
     - 15 min 14 s, no overflow, 605,348 um; 631 buffers for slew and capacitance, setup repair to +8.2 ps over
       its 30 ps margin, 188 hold buffers, hold +10.0 ps
   * - detailed route
     - 2 h 5 min 19 s (969% CPU, 21.5 GB); 28,897, 4,680, 3,714, 178, 47, 21, 3, 3, 0 violations by pass,
       508,772 um
   * - ECO edit
     - 6 min; 161 word groups from -42.4 to +48.4 ps around the median 601.2 ps, 28 delay buffers added and 32
       removed; 1,832 hold buffers; its own report after repair: setup +10.4 ps at SS, hold -10.6 ps at FF
   * - ECO route
     - 55 buffers without a load removed, 41,653 nets unrouted; global route without overflow (618,143 um);
       detailed route 1 h 47 min in one try, 29,398, 5,024, 3,500, 156, 13, 2, 2, 0 violations by pass,
       513,104 um; its own timing on the new extraction: setup -97.1 ps at SS (TNS -435.8 ns), hold -2.0 ps
       at FF

The whole route of the ECO closed on its first try, without any DRT-1231 stop (:doc:`cluster_eco_second`).

Sign-off
--------

``dfc_tile``: SIGNOFF PASS, 28 checks passed, setup +13.4 ps, hold +8.6 ps, 7.73 mW at the workload. Run again
with ``--release``: SIGNOFF PASS, 29 checks passed.

``dfc_cluster`` at ``7_eco``: SIGNOFF FAIL, 23 checks passed. rtl, equiv and electrical failed only on their
pending rows, which nothing fails under any more (the rows are removed). Open:

.. list-table::
   :header-rows: 1

   * - check
     - this run
     - working run of ``d41f019``
     - cause
   * - setup (func)
     - -103.1 ps at SS on 12,556 of 30,918 endpoints, 510.9 ns in all, worst ``operand_east_in_data[119]``
       into ``gen_deskew[11]`` word 0 storage 55
     - -103.8 ps on 9 endpoints, the stall input path
     - hold buffers on the port paths into deskew storage, up to 11 in a row (below). The stall path is gone.
   * - hold (func, shift)
     - -2.0 ps at FF on 1 endpoint, a scan link inside ``gen_deskew[5]``
     - -10.4 ps at FF on 128 port inputs into deskew storage
     - repaired against the same stale port reference
   * - port_skew (func)
     - 1 of 12,606 registers over at every corner, the head flop of chain 13 (``u_config_bus.north_read[26]``)
       89.6 ps before the mean at SS
     - 130 over at SS, deskew storage, worst 54.6 ps
     - every deskew storage register is within the limit after the ECO's balance. The head flop's scan input
       is a port, and its clock leaf lies outside the balanced groups
   * - crossings
     - 16 unlisted crossings, ``scan_in`` taken as asynchronous into the tiles' ``scan_in`` in ``func``
     - passed
     - the new false path makes sign-off take those inputs as asynchronous. A ``static`` entry
       (``d33a477``) passes ``--only crossings`` on this run's database in 43 s

Passed, among others: bench (16 of 16), coverage, mutants, LVS, DRC (203 of 1,012 windows), routing,
parasitics, power 81.68 mW at TT at the workload, drop, clock slew, gatesim of the layout netlist, structure,
rtl and equiv (the tiles' scan inputs now match the RTL), electrical (no slew pin over), sdc, exceptions (21,
396 excepted endpoints), constrained, levels and goals (die 98,337 um2 against 98,400 um2).

Cause of the setup misses
-------------------------

.. code-block:: text

   clock clk, reference gen_deskew[10] word 14 storage 8 at 606.9 ps, input external delay 535.0   1141.9
   operand_east_in_data[119] -> 10 hold buffers and input47 (BUFx2, about 29 ps each)             +369.7
   gen_deskew[11] word 0 storage 55 /D                                                            1511.6
   slack                                                                                          -103.1 ps

The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they
are read. The ECO read them before its clock balance, and the balance then moved that register with its group,
so that every port input stood about 40 ps early against the balanced tree: after the balance the ECO read FF
hold -53.3 ps with 330 ns in all (-44.8 ps and 89.7 ns before it), and its hold repair inserted 1,832 buffers,
most of them on the deskew ports. Sign-off reads the constraints afresh and picks a register at the new mean.

``d33a477`` reads the constraints again right after the balance. Its edit stage on a copy of this run's routed
cluster (``build/e10``, 6 threads, edit only):

.. list-table::
   :header-rows: 1

   * - ECO edit stage
     - this run
     - constraints read again
   * - after the balance, SS setup / FF hold
     - -54.5 ps / -53.3 ps (hold 330.0 ns in all)
     - +8.0 ps / -11.9 ps (0.2 ns in all)
   * - after repair, SS setup / FF hold
     - +10.4 ps / -10.6 ps (stale reference)
     - +13.1 ps / +10.0 ps
   * - hold buffers inserted
     - 1,832
     - 438
   * - nets to route again
     - 3,896
     - 797

The fixed ECO has not been routed or signed off.

The project's checks
--------------------

- four-state run, scan shift of both levels (17 cluster chains, up to 3,399 flops), scan false path (tile and
  cluster), both floorplan checks (SLVT 8.4% tile, 7.7% cluster; channels 8.910 and 9.774 um) and the abstract
  check: PASS.
- power ratio: PASS, idle 9.891 mW against full load 142.561 mW, 6.94% (limit 15%).
- flat timing: FAIL. Slow setup -297.8 ps from ``scan_in[12]`` into ``u_tile_r1_c2``: the false path names the
  tiles' pins with ``-to``, which the flat netlist does not treat as endpoints, so flat timing still times the
  path that sign-off excepts. Fast hold -2.0 ps, equal to sign-off's. Out of a tile +168.7 ps, inside a tile
  hold 8.6 ps.
- drop maps at 1.25 x peak (178.2 mW): top 1.714% VDD and 1.905% VSS within 2.25%, stack 2.481% and 2.656%
  within 3.0%, tile 0.767% and 0.751% over its 0.75% share: FAIL, as before. Maps:
  ``runs/ir_dfc_cluster_7_eco_VDD.png`` and ``_VSS.png``, ``runs/ir_dfc_tile_6_final_VDD.png`` and ``_VSS.png``.

Picture: ``runs/dfc_cluster_7_eco.png`` (units by colour over the ECO's routed cluster).

What it decided
---------------

- The ECO's whole route works: one try, no stop, 1 h 47 min.
- The ECO's clock balance closes port skew on the deskew storage, and the rtl, equiv, slew and stall-path
  misses are gone.
- The ECO must read its constraints again after the balance (``d33a477``). The head flop of chain 13 and the
  flat-timing form of the false path are the remaining known items.
