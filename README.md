# Kumquat-DFC

Kumquat-DFC is one cluster of a spatial AI accelerator: a 2 x 4 array of a hardened systolic core tile
(`dfc_tile`, placed eight times) under a top level of its own logic (`dfc_cluster`), in ASAP7 at
1.06 GHz. Each tile has four 64-bit neighbor ports with staging FIFOs, a 32-entry route table that sets
a 5 x 5 crossbar in every cycle, and a row of 16 INT8 multiply-accumulate lanes. The top holds the stall
tree that freezes the whole wavefront, twelve deskew buffers for the streams from neighbor clusters, a
register ring node on its own clock, and the root clock-gate control.

![Routed cluster](runs/dfc_cluster_7_eco.png)

The cluster after its ECO and whole new route: eight tiles with the top's deskew buffers, stall groups and
control block in the bands around them, units by colour (run record `runs/signoff_clean_da37206.rst`).

## Status

Release 1.0 is delivered but the design is not signed off: `dfc_tile` passes sign-off, `dfc_cluster` does
not. The figures below come from the clean `make signoff` of commit `da37206`: a fresh clone, an empty build
folder, 12 threads and the locked limits beside it, 19:06 UTC on 2026-12-22 to 01:14 (run record
`runs/signoff_clean_da37206.rst`). Later commits change the tile's grid, the cluster's unit packing and the
ECO's margins (below); no clean run covers them yet.

- `dfc_tile`: SIGNOFF PASS, 28 checks (setup +13.4 ps, hold +8.6 ps, 7.73 mW at the workload, drop 0.330% and
  0.351% against 0.6%).
- `dfc_cluster` at its ECO stage (`7_eco`): SIGNOFF FAIL, 26 checks passed, among them bench, coverage,
  mutants, LVS, DRC, routing, parasitics, power (80.42 mW at the workload), drop, rtl, equiv, crossings, every
  clock item (port skew and clock slew included), sdc, exceptions, gatesim, levels and the die-area goal
  (98,337 um2 against 98,400 um2). Hold passes at +3.3 ps (FF). Open:
  - setup -4.7 ps at SS on 1 of 30,918 endpoints (`u_config_bus.config_address[1]` to
    `u_top_registers.south_read[3]`): the ECO's edit stage left +13.1 ps, and its whole re-route cost the path
    at least 17.8 ps;
  - slew: 2 pins over 320 ps (347.4 and 331.7 ps at SS), grown by the same re-route from the edit stage's 10%
    margin.
- The project's own checks on the same databases: four-state run, scan shift of both levels, the scan
  false-path proof, both floorplan checks, the abstract check and the power ratio (7.00% against 15%) pass.
  Flat timing agrees with sign-off (slow setup -4.7 ps on the same path, fast corner passes; the scan-input
  false path holds in its flat form). The drop maps at 1.25 x peak put the stack at 2.449% VDD and 2.624% VSS
  against 3% and the top within its 2.25%, but the tile's 0.767% and 0.751% stand over its 0.75% share.

Changes after that run, not yet in a clean run:

- `a51835a`: the tile's M5 straps every 2.7 um in place of 5.4 um, which takes the tile's drop at its clock
  root from 0.757% to 0.357% in its own study, and a slew repair after the tile route stage's timing repair.
  The tile with both signs off in a work folder of its own (29 checks, setup +16.8 ps, hold +8.5 ps, drop
  0.184%), and its abstracts are committed (`runs/tile_grid_pitch.rst`, section Clock root).
- `a8a5f30`: the cluster's unit packing takes out the timing-driven placement's buffers by the name that this
  OpenROAD gives them and treats nets behind a port buffer as port nets. On the new tile's views a stall gate
  of the west group had been packed into the east box (tree stage -492.8 ps); with the fix the tree stage
  reads -29.0 ps on placement parasitics, not routed (same record, section Cluster on the new tile).
- The ECO keeps 25% of slew and 25 ps of setup in hand, and its hold repair spends setup down to 20 ps; an
  edit stage on a copy of the clean run's routed cluster then leaves setup +22.4 ps and FF hold +10.0 ps, not
  routed.

`signoff/pending` is empty from the commit that follows `5c7189d`, so that a sign-off run whose checks all pass
can read SIGNOFF PASS (the command fails a check whose pending row no longer fails): the next clean run reads
SIGNOFF FAIL wherever an item still fails, and its record lists each one. The rows of the clean run of `da37206`
stand in its record. CI passed in a fresh clone with an empty HOME at `30c040a` (15 passed, 0 failed, 01:15 to
01:35) and at `f19f4f4`.

Known weaknesses:

- The tile's new grid, the pack fix and the ECO margins have not been routed together; the cluster on the new
  tile has reached only its tree stage (-29.0 ps on placement parasitics, 4 threads).
- The tile's drop at 1.25 x peak (0.767% VDD) stands over its 0.75% share at its clock root buffers in every
  clean run so far; the fix (`a51835a`) is judged by the tile's own study and its sign-off only, since the
  project's map needs the cluster's workload dump on the new tile.
- The ECO's whole re-route moves wires that its edit stage has timed, so its result can only be judged after
  routing; the new margins rest on one run's drift.
- A tile's stall outputs drive weakly (about 72 ps into 11.5 fF at SS); the top buffers each tile-to-tile stall
  link rather than the tile driving harder.
- The bench cannot assert that every tile's `clock_enable` falls in the same cycle, because it reads only the
  cluster's ports. The equivalence of the enable register and its copy is argued in the specification
  (section Cluster top).
- Some mutants change no port and cannot be caught: in the cluster, the lost reset of a tile's south output
  valid (the active marker and the receiving FIFO's own reset hide it); in the tile, survivors 12 and 22 (a
  full or overflowing staging FIFO, which the depth and watermark rule out) and 94 (data held in an empty
  slot, which the interface leaves undefined).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +13.4 ps, hold +8.6 ps at FF, extracted | `runs/signoff_clean_da37206.rst` |
| Core clock, cluster | 943 ps | setup -4.7 ps at SS on 1 endpoint (re-route drift; ECO margins raised since, not routed), hold +3.3 ps at FF | `runs/signoff_clean_da37206.rst` |
| Core clock, flat | 943 ps | slow setup -4.7 ps, the sign-off path; fast setup +175.7 ps, hold +3.3 ps; into a tile +59.3 ps, inside a tile hold +8.6 ps at FF | `runs/signoff_clean_da37206.rst` |
| Throughput | 8 x LANES = 128 MACs per cycle, 1 word per port per cycle | 128 MACs per cycle, 1.0 word per port per cycle | bench run `test=workload` |
| Freeze latency | at most 5 cycles | 2 edges after a boundary stall, asserted | bench run `test=edge_stall` |
| Hop latency | at most 4 cycles | 2 in the cluster, 4 across an edge, asserted | bench run `test=hop_latency` |
| Tile outline | square, 57% utilization | 92.61 um square, 56.9% planned and routed | `runs/tile_rebuild_frozen.rst` |
| Tile cells | about 24,000 at 16 lanes | 26,176 | tile synthesis |
| Top cells | about 27,500 (specification, section Size of the top; 14,000 in the statement of work) | 29,267 | cluster synthesis of `8e9c781` |
| Channels | at most 10 um | 9.77 and 8.91 um | cluster floorplan |
| Routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile routed on M2 to M6, cluster on M2 to M7 with M8 and M9 power, 0 router violations | sign-off runs |
| Static IR drop | 3% per rail at 1.25 x peak, split 0.6% tile and 1.8% top at peak | sign-off at the workload passes at both levels; own maps at 1.25 x peak: stack 2.449% VDD and 2.624% VSS, top 1.683% and 1.873% within 2.25%, tile 0.767% and 0.751% over its 0.75% (fail; tile study 0.357% after `a51835a`) | `runs/signoff_clean_da37206.rst` |
| Idle power | at most 15% of full load | 7.00% (9.897 mW against 141.294 mW, routed, TT) | `runs/signoff_clean_da37206.rst` |
| SLVT share | at most 35% of cells at each level | tile 8.4% (2,667 of 31,728), cluster 8.4% (3,725 of 44,463), routed | floorplan checks of `runs/signoff_clean_da37206.rst` |
| Power | | tile 7.73 mW, cluster 80.42 mW at the workload (TT, sign-off) | `runs/signoff_clean_da37206.rst` |
| Coverage | 90% of lines and branches | passes at both levels | `runs/signoff_clean_da37206.rst` |
| Mutants | 26 of 30 and 14 of 20 | both levels pass; tile survivors 12, 22 and 94, cluster survivor 90, as before | `runs/signoff_clean_da37206.rst` |

Figures above come from the clean `make signoff` of `da37206` (`runs/signoff_clean_da37206.rst`), and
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
