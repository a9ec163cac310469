# Kumquat-DFC

Kumquat-DFC is one cluster of a spatial AI accelerator: a 2 x 4 array of a hardened systolic core tile
(`dfc_tile`, placed eight times) under a top level of its own logic (`dfc_cluster`), in ASAP7 at
1.06 GHz. Each tile has four 64-bit neighbor ports with staging FIFOs, a 32-entry route table that sets
a 5 x 5 crossbar in every cycle, and a row of 16 INT8 multiply-accumulate lanes. The top holds the stall
tree that freezes the whole wavefront, twelve deskew buffers for the streams from neighbor clusters, a
register ring node on its own clock, and the root clock-gate control.

![Routed cluster](runs/dfc_cluster_6_final_routing.png)

The routed cluster at full size: eight tiles with the top's deskew buffers, stall groups and control block in
the bands around them (run record `runs/cluster_route_second.rst`).

## Status

The design is not signed off. The latest full run is a working `make signoff` of commit `d41f019` with 12
threads and the locked limits beside it (run record `runs/signoff_working_d41f019.rst`). It is not a clean run:
the tile's stages were taken, by their content hashes, from the clean run of `5b2dbad`
(`runs/signoff_clean_second.rst`), whose tile inputs are the same; the cluster was built from its RTL, and both
levels' sign-off runs were made anew.

- `dfc_tile`: SIGNOFF PASS, 28 checks passed: setup +13.4 ps, hold +8.6 ps, 7.73 mW at the workload, drop
  0.33% and 0.35% against 0.6%, mutants 28 of 30 and 19 of 20.
- `dfc_cluster`: SIGNOFF FAIL, 18 checks passed, among them bench, coverage, mutants, LVS, DRC, routing,
  structure, crossings, gate simulation of the layout netlist, parasitics, power (80.41 mW at the workload),
  sign-off drop (1.056% VDD and 1.062% VSS against 1.8%), clock slew, levels and the locked die-area goal
  (98,337 um2 against 98,400 um2). Six further checks failed only on pending rows that no longer fail; those
  rows are removed. Open:
  - setup -103.8 ps at SS on 9 endpoints, all from `stall_west_in[1]` into the west stall group's register,
    whose two gates stayed beside the control block 225 um away. `1fafe47` packs such gates with their
    register; on the same netlist its global route reads setup +23.2 ps (`runs/cluster_pack_gates.rst`), not yet
    routed;
  - hold -10.4 ps at FF on 128 port inputs into deskew storage, and port-register skew at SS (130 of 12,607
    registers over, 54.6 ps against 47.15 ps; TT and FF pass). The tree stage estimates every clock net at M5,
    while the routed trunk runs as fast as M7, so the far word groups arrive early and the near ones late
    (a 96 ps spread; `runs/cluster_clock_extraction.rst`). The ECO now balances the tree again on the
    extraction (`9072042`): on a copy of this run's routed cluster the spread fell to 44 ps, no storage register
    stood over the skew limit and FF hold read +6.1 ps, before routing;
  - 2 pins over the slew limit (345 in the clean run of `5b2dbad`);
  - rtl and equiv: the tiles' `scan_in[0]` and `scan_in[2]` are driven by the chains' head flops in functional
    mode too, and three ring node registers differed. `488380f` and `8e20cea` fix both (rtl and equiv pass on a
    placed trial of the same netlist).
- The project's own checks: four-state run, scan shift of both levels, both floorplan checks, the abstract
  check and the power ratio (6.96% against 15%) pass. Flat timing fails on the same two paths as sign-off and
  agrees with it to 0.1 ps; the broadcast into a tile, -181.6 ps flat at `7906282`, reads +52.4 ps. The drop
  maps at 1.25 x peak put the stack at 2.449% VDD and 2.640% VSS against 3%, but the tile's 0.767% and 0.751%
  stand just over its 0.75% share, so that check fails.

Every item that does not pass stands in `signoff/pending` with its figure from that run. The cluster's scripted
ECO (`make cluster-eco-route`) now balances the designed clock tree again and repairs slew, setup and hold on the
routed database's extraction (`5990054`, `9072042`; `runs/cluster_eco_second.rst`). On a copy of the routed
cluster of `d41f019` its edit stage left hold +10.0 ps at FF, one slew pin and only the stall path (fixed in
`1fafe47`) below zero setup, with the word groups' clock spread down from 96 to 44 ps. Its detailed route had
stopped with DRT-1231 on pins of nets that kept their wires, once the router ripped such nets up: `f55d9ee`
routes the scan-enable nets afresh and retries on any such stop, and the copy's route got past both earlier
stops but stopped once more at the start of its third pass, on a data pin, and began again. Routing the ECO with
every signal wire removed is the next step; `8dfbfe5` does so, and puts the ECO into `make signoff`. CI passed in a fresh clone with an empty HOME at `0d714c4` (13 passed, 0 failed,
26 minutes at 2 threads).

Known weaknesses:

- The ECO's route has not completed on the full cluster, so the last violations have no routed fix yet.
- The tile's drop at 1.25 x peak (0.767% VDD) stands just over its 0.75% share at a few clock delay buffers;
  the stack passes.
- A tile's stall outputs drive weakly (about 72 ps into 11.5 fF at SS); the top buffers each tile-to-tile stall
  link (`83e8fc3`) rather than the tile driving harder.
- The bench cannot assert that every tile's `clock_enable` falls in the same cycle, because it reads only the
  cluster's ports. The equivalence of the enable register and its copy is argued in the specification
  (section Cluster top).
- Some mutants change no port and cannot be caught: in the cluster, the lost reset of a tile's south output
  valid (the active marker and the receiving FIFO's own reset hide it); in the tile, survivors 12 and 22 (a
  full or overflowing staging FIFO, which the depth and watermark rule out) and 94 (data held in an empty
  slot, which the interface leaves undefined).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +13.4 ps, hold +8.6 ps at FF, extracted | `runs/signoff_working_d41f019.rst` |
| Core clock, cluster | 943 ps | setup -103.8 ps at SS (9 endpoints, one stall input path, fixed in `1fafe47` and not yet routed), hold -10.4 ps at FF (128 deskew storage ports), SS hold passes | `runs/signoff_working_d41f019.rst` |
| Core clock, flat | 943 ps | setup -103.8 ps and hold -10.4 ps at FF on the same paths as sign-off; into a tile setup +52.4 ps and hold +6.4 ps, inside a tile hold +8.6 ps | `runs/signoff_working_d41f019.rst` |
| Throughput | 8 x LANES = 128 MACs per cycle, 1 word per port per cycle | 128 MACs per cycle, 1.0 word per port per cycle | bench run `test=workload` |
| Freeze latency | at most 5 cycles | 2 edges after a boundary stall, asserted | bench run `test=edge_stall` |
| Hop latency | at most 4 cycles | 2 in the cluster, 4 across an edge, asserted | bench run `test=hop_latency` |
| Tile outline | square, 57% utilization | 92.61 um square, 56.9% planned and routed | `runs/tile_rebuild_frozen.rst` |
| Tile cells | about 24,000 at 16 lanes | 26,176 | tile synthesis |
| Top cells | about 27,500 (specification, section Size of the top; 14,000 in the statement of work) | 29,267 | cluster synthesis of `d41f019` |
| Channels | at most 10 um | 9.77 and 8.91 um | cluster floorplan |
| Routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile routed on M2 to M6, cluster on M2 to M7 with M8 and M9 power, 0 router violations | sign-off runs |
| Static IR drop | 3% per rail at 1.25 x peak, split 0.6% tile and 1.8% top at peak | sign-off at the workload: tile 0.33% and 0.35%, top 1.056% VDD and 1.062% VSS (pass); own maps at 1.25 x peak: stack 2.449% VDD and 2.640% VSS, top 1.683% and 1.889% within 2.25%, tile 0.767% and 0.751% over its 0.75% (fail) | `runs/signoff_working_d41f019.rst` |
| Idle power | at most 15% of full load | 6.96% (9.826 mW against 141.101 mW, routed, TT) | `runs/signoff_working_d41f019.rst` |
| SLVT share | at most 35% of cells at each level | tile 8.4%, cluster 8.5%, routed | floorplan checks in `runs/signoff_working_d41f019.rst` |
| Power | | tile 7.73 mW, cluster 80.41 mW at the workload (TT, sign-off) | `runs/signoff_working_d41f019.rst` |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | cluster bench with coverage |
| Mutants | 26 of 30 and 14 of 20 | tile 28 of 30 and 19 of 20; cluster 30 of 30 and 19 of 20 (sign-off's draw); survivors in the known weaknesses | `runs/signoff_working_d41f019.rst` |

Figures above come from the working `make signoff` of `d41f019` (`runs/signoff_working_d41f019.rst`), and
otherwise from the runs named beside them.

## Building

Every result is rebuilt from the committed files and the installed tools:

| Command | What it does |
|---|---|
| `make tile-place`, `make cluster-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make place`, `make route`, `make final` | the same stage for both levels |
| `make tile-views` | the tile's LEF and Liberty for each corner |
| `make views` | hand-off views of both levels from the signed-off databases (the tile's `6_final`, the cluster's `7_eco`) into `build/views/` |
| `make tile-abstracts`, `make check-abstracts` | the committed tile LEF and Liberty in `views/dfc_tile`, and their check against the routed tile |
| `make tile-check`, `make cluster-check` | floorplan and scan targets on the placed database (`FLOORPLAN_CHECK_STAGE=6_final` for the routed one) |
| `make fourstate` | four-state reset simulation of the cluster RTL in Icarus |
| `make scan-shift-tile`, `make scan-shift-cluster` | shift simulation through every chain of the tile, and of the whole cluster with its eight tiles |
| `make cluster-eco`, `make cluster-eco-route` | the cluster's ECO on its routed database: clock balance and repair on its extraction, then a whole new route to `7_eco` |
| `make signoff` | both levels to GDS and the cluster's ECO, `signoff run --record` at each level (the tile's beside the cluster's build), then the project's own checks; `NUM_CORES` sets the flow's threads, `SIGNOFF_CLUSTER_STAGE=6_final` leaves the ECO out |
| `make cluster-port-skew` | clock arrival at the cluster's port registers against the mean of the top's registers, on placement parasitics (`CLUSTER_REPORT_STAGE`) |
| `make flat-timing`, `make power-ratio`, `make ir-map` | flat timing, idle against full-load power and drop maps (`CHECK_STAGE=6_final` for the routed databases) |
| `bash .ci/run` | the continuous integration run |

A stage is redone only when the content of its inputs changes. Results go to `build/`. Note that `make -n` is
no dry run for the flow targets: each stage line calls make, so make runs the stage script even then.

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3. Sign-off is the installed command `signoff`, configured in `signoff/` for each level.
Only its verdict SIGNOFF PASS counts as signed off. Items that do not pass yet are listed in
`signoff/pending`.

## Documents

The specification, the interface, the integration notes, the physical flow guide and the design review table
are in `doc/`. `DEVELOPERS.md` says how the project's files, checks, run records and commits are written. The run
table and a record of each run that decided something are in `runs/`.
