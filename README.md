# Kumquat-DFC

Kumquat-DFC is one cluster of a spatial AI accelerator: a 2 x 4 array of a hardened systolic core tile
(`dfc_tile`, placed eight times) under a top level of its own logic (`dfc_cluster`), in ASAP7 at
1.06 GHz. Each tile has four 64-bit neighbor ports with staging FIFOs, a 32-entry route table that sets
a 5 x 5 crossbar in every cycle, and a row of 16 INT8 multiply-accumulate lanes. The top holds the stall
tree that freezes the whole wavefront, twelve deskew buffers for the streams from neighbor clusters, a
register ring node on its own clock, and the root clock-gate control.

![Routed cluster](runs/dfc_cluster_7_eco.png)

The cluster after its ECO and its route: eight tiles with the top's deskew buffers, stall groups and
control block in the bands around them, units by colour (the signed-off build of `runs/lanes_constant_650539c.rst`).

## Status

Both levels read SIGNOFF PASS at commit `650539c`: `dfc_tile` with 28 checks and `dfc_cluster` at its ECO stage
(`7_eco`) with 29, the project's own checks passing on the same databases (`runs/lanes_constant_650539c.rst`). The databases come from a
build of `2dc7a7c` from an empty folder at 12 threads, continued at `dab87ed` for the cluster's ECO, whose synthesized
netlists equal those of `650539c` (the tile byte for byte, the cluster apart from source positions). It is not a
clean `make signoff` of one commit from an empty folder, and a clean run of `650539c` or later is still owed; Release
1.0 was delivered before it and is not signed off. Cluster sign-off at `650539c`: setup +0.4 ps at SS, hold
+3.4 ps, 80.22 mW at the workload, drop 1.061% against 1.8%, every check passed. Own checks: flat timing slow setup
+8.9 ps (`config_address[1]` into `u_tile_r0_c3`), fast hold +3.4 ps; power ratio 6.67%; drop maps at 1.25 x peak,
stack 2.111% VDD and 2.095% VSS against 3%; floorplan, scan shift, scan false path and abstract checks pass. The
`--release` runs of both levels at `650539c` on the same databases read SIGNOFF PASS (tile 29 checks, cluster 30).

The last clean run, described next, is the clean `make signoff` of commit `8a80f49`: a fresh clone, an empty build
folder, 12 threads and the locked limits beside it, 02:41 to 08:53 UTC on 2026-12-23 (run record
`runs/signoff_clean_8a80f49.rst`). It is the first run of the tile's 2.7 um M5 straps, the cluster pack fix and
the ECO's larger margins together. `signoff/pending` is empty at that commit, so every miss reads as a failure.

- `dfc_tile`: SIGNOFF PASS, 28 checks (setup +16.8 ps, hold +8.5 ps, 7.76 mW at the workload, drop 0.184% and
  0.184% against 0.6%).
- `dfc_cluster` at its ECO stage (`7_eco`): SIGNOFF FAIL, 27 checks passed, among them bench, coverage,
  mutants, LVS, DRC, routing, parasitics, power (80.82 mW at the workload), drop (1.062% against 1.8%), rtl,
  equiv, crossings, gatesim, every clock item (port-register skew 31.1 ps against 47.15 ps, clock slew 34.0 ps),
  sdc, exceptions, levels and the die-area goal (98,337 um2 against 98,400 um2). Failed, each with its cause:
  - setup -9.5 ps at SS on 1 endpoint, `gen_deskew[2].u_deskew.read_data[57]` to `scan_out[13]`: the scan
    order after the tree left that output's port buffer at the south edge beside the chain's old last flop, so
    the path ran down the die and back (-61.5 ps at global route; the ECO brought it to -1.2 ps). Fixed in
    `97273be`.
  - hold -3.2 to -4.6 ps on 1 or 2 endpoints at every corner, `stall_south_in[0]` to
    `u_stall_south.enabled_stall[0]`, and the electrical check's port-buffer item: `stall_south_in[0]` and
    `stall_north_in[3]` meet logic with no buffer. Both lost their port buffer within the global placement
    stage, where the pack of `a8a5f30` takes out the timing-driven placement's `wire*` buffers (its
    `remove_buffers` on 2,230 names reported 9,121 removed); in the run of `da37206` both had one. Open.
  - slew: 12 pins over at SS. The NAND2 behind the unbuffered `stall_north_in[3]` (353.3 ps); two loads of
    `tile_error[5]` (340.8 ps), which a tile drives across the die with no buffer since the same removal (no
    design repair buffers a net that a tile drives); the eight tiles' `scan_in[1]` (62.0 to 63.6 ps against the
    tile view's 60 ps, fixed in `ae97b8f`); one buffer input at 321.1 ps. Open except the scan inputs.
- The project's own checks on the same databases: four-state run, scan shift of both levels, the scan
  false-path proof, both floorplan checks and the abstract check pass. Flat timing agrees with sign-off to the
  tenth of a picosecond on both failing paths (slow setup -9.5 ps, hold -3.2 ps; fast hold -3.6 ps) and fails
  with them. The power ratio passes (6.93% against 15%), and the drop maps at 1.25 x peak pass at every level:
  stack 2.032% VDD and 2.127% VSS against 3%, top 1.619% and 1.698% within 2.25%, tile 0.413% and 0.429% within
  its 0.75% share (the tile's 2.7 um straps).

Changes after that run, not yet in a clean run:

- `97273be`: the tree stage's scan order places the buffer that drives a scan output alone beside its port. A
  tree and global-route trial on a copy of the run's placed cluster reads +25.6 ps in the flow's repair and 1 hold
  buffer against the run's 991 (`runs/scan_out_ports.rst`).
- `ae97b8f`: the tree stage puts a buffer beside each tile scan input that a tile drives, as it does for the
  stall links. The second trial reads 19.8 to 21.3 ps on the tiles' `scan_in[1]` and no slew or capacitance
  violator at global route (same record).
- `1df0d9c`: the pack puts a buffer back on each input port whose buffer the removal of the placement buffers
  took (three ports on the run of `8a80f49`), and a buffer beside each tile output whose top loads lie more than
  50 um away (180 nets), since no design repair buffers a net that a tile drives.
- `36c0ce0`: the ECO repairs hold to 20 ps and slew to a 30% margin before its whole re-route (10 ps and 25%
  before; the re-route of the run of `8a80f49` cost a fast hold path at least 10.1 ps). On the pack trial of `e66d4fb` this
  margin made the ECO add 10,918 hold buffers on 14,264 endpoints (55 at 10 ps on the run of `8a80f49`) and
  unroute 10,231 nets (610 before), which its log's last count (111) hides (`runs/cluster_pack_ports.rst`).
- The ECO's hold margin is 10 ps again since `74ae252`: on the same trial database the edit
  stage then adds 519 hold buffers, unroutes 602 nets and reaches +8.1 ps at FF, against +4.5 ps at 20 ps.
- `e66d4fb`: the top registers' edge read registers join their edge's stall group, so that none stands in the
  channel between the tile rows with a net round a tile (339.4 ps at global route on the first trial).

Since `650539c` the lane count is one constant of both levels, `DFC_LANES` (16 unless defined): before it, the
cluster's `LANES` reached only `IDENTITY` and every tile kept 16 lanes. `make lanes-bench` checks the cluster at 8,
16 and 24 lanes and fails on the old cluster. At 16 lanes the tile's synthesized database is byte for byte the
same as before and the cluster's netlist differs only in source positions (`runs/lanes_constant_650539c.rst`).

Since `4b82dc4` the ECO's route routes every signal net again, each net that the edit did not change within the
route stage's guides; the route that kept wires stopped with DRT-1231 on every try at `aa504e0`
(`runs/signoff_continued_aa504e0.rst`). On the build above it ended with no violation, its passes close to the
route stage's (`runs/lanes_constant_650539c.rst`).

CI passed in a fresh clone with an empty HOME at `5d4a610` (17 passed, 0 failed, the lanes bench and its self-test
among them). At `569a54a` it read 16 passed and 1 failed: the tile's design check found the instance override of
`2dc7a7c`, which `650539c` removes.

Known weaknesses:

- The cluster's setup margin at sign-off is 0.4 ps. The ECO's route, although it follows the route stage's guides,
  cost the worst path 21.0 ps against the edit stage's +21.4 ps, and fast hold fell from +8.1 ps to +3.4 ps.
- On the trial of `e66d4fb`, flat timing read fast hold 0.0 ps from a tile's `config_read_data[6]` into the
  top's deskew storage: no margin at FF for a tile output into the top when both levels are timed flat.
- A tile's outputs drive weakly: about 72 ps into 11.5 fF at SS on a stall output, and the view of the current
  tile gives chain 0's scan output pin 7.6 fF of its own. OpenROAD's design repair does not buffer a net that a
  tile drives, so the top buffers each tile-to-tile stall link and scan link explicitly at its tree stage, and
  each tile output whose top loads lie more than 50 um away at the pack (since `1df0d9c`); a shorter net from a
  tile keeps the tile's own drive.
- The tiles block M1 to M6 and the top routes up to M7, so a top net whose ends lie on either side of a tile is
  routed round it through a channel. The design repair places its buffers on the straight line over the tile, and
  legalization moves them to its edge, so such a net can come out twice as long as planned. The pack keeps the
  known cases (the edge read registers) in the bands; any other is seen only at global route.
- The bench cannot assert that every tile's `clock_enable` falls in the same cycle, because it reads only the
  cluster's ports. The equivalence of the enable register and its copy is argued in the specification
  (section Cluster top).
- The model's case generator stops at 24 lanes, because twelve result words per tile and its quiet tail do not fit
  in its 32-slot schedule, so the model's own case runs at 8 and 16 lanes only. The model flags a `result_index`
  of `LANES/2` or more as a schedule error with an unknown word, where the interface gives a zero word; only the
  testbench checks those zero words. The workload's `macs_per_cycle` is the lane count read from `IDENTITY` times the
  active slots, not a count of products, so only the result check catches lanes that compute nothing.
- Some mutants change no port and cannot be caught: in the cluster, the lost reset of a tile's south output
  valid (the active marker and the receiving FIFO's own reset hide it); in the tile, survivors 12 and 22 (a
  full or overflowing staging FIFO, which the depth and watermark rule out) and 94 (data held in an empty
  slot, which the interface leaves undefined).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +16.8 ps, hold +8.5 ps, extracted | `runs/lanes_constant_650539c.rst` |
| Core clock, cluster | 943 ps | setup +0.4 ps at SS, hold +3.4 ps, at the ECO stage | `runs/lanes_constant_650539c.rst` |
| Core clock, flat | 943 ps | slow setup +8.9 ps (into `u_tile_r0_c3`), slow hold +17.8 ps; fast hold +3.4 ps | `runs/lanes_constant_650539c.rst` |
| Throughput | 8 x LANES = 128 MACs per cycle, 1 word per port per cycle | 128 MACs per cycle, 1.0 word per port per cycle | bench run `test=workload` |
| Freeze latency | at most 5 cycles | 2 edges after a boundary stall, asserted | bench run `test=edge_stall` |
| Hop latency | at most 4 cycles | 2 in the cluster, 4 across an edge, asserted | bench run `test=hop_latency` |
| Tile outline | square, 57% utilization | 92.61 um square, 56.9% planned and routed | `runs/tile_rebuild_frozen.rst` |
| Tile cells | about 24,000 at 16 lanes | 26,176 | tile synthesis |
| Top cells | about 27,500 (specification, section Size of the top; 14,000 in the statement of work) | 29,267 | cluster synthesis of `8e9c781` |
| Channels | at most 10 um | 9.77 and 8.91 um | cluster floorplan |
| Routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile routed on M2 to M6, cluster on M2 to M7 with M8 and M9 power, 0 router violations | sign-off runs |
| Static IR drop | 3% per rail at 1.25 x peak, split 0.6% tile and 1.8% top at peak | sign-off at the workload passes at both levels (tile 0.184%, cluster 1.061%); own maps at 1.25 x peak: stack 2.111% VDD and 2.095% VSS, top 1.698% and 1.667% within 2.25%, tile 0.413% and 0.429% within 0.75% | `runs/lanes_constant_650539c.rst` |
| Idle power | at most 15% of full load | 6.67% (9.424 mW against 141.226 mW, routed, TT) | `runs/lanes_constant_650539c.rst` |
| SLVT share | at most 35% of cells at each level | tile 8.4% (2,642 of 31,536), cluster 7.9% (3,457 of 43,999), routed | floorplan checks of `runs/lanes_constant_650539c.rst` |
| Power | | tile 7.76 mW, cluster 80.22 mW at the workload (TT, sign-off) | `runs/lanes_constant_650539c.rst` |
| Coverage | 90% of lines and branches | passes at both levels (cluster 99.3% lines, 99.2% branches) | `runs/signoff_clean_8a80f49.rst` |
| Mutants | 26 of 30 and 14 of 20 | both levels pass; tile 28 of 30 (survivors 12 and 22) and 19 of 20 (94), cluster 30 of 30 and 19 of 20 (survivor 90) | `runs/signoff_clean_8a80f49.rst` |

Figures in the table come from the sign-off at `650539c` (`runs/lanes_constant_650539c.rst`) where it names that record, and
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
| `make lanes-bench` | the cluster testbench's lane count and workload runs at 8, 16 and 24 lanes in Icarus |
| `make scan-shift-tile`, `make scan-shift-cluster` | shift simulation through every chain of the tile, and of the whole cluster with its eight tiles |
| `make cluster-eco`, `make cluster-eco-route` | the cluster's ECO on its routed database: clock balance and repair on its extraction, then a route of every net, each unchanged net within the route stage's guides, to `7_eco` |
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
