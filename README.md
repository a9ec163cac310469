# Kumquat-DFC

Kumquat-DFC is one cluster of a spatial AI accelerator: a 2 x 4 array of a hardened systolic core tile
(`dfc_tile`, placed eight times) under a top level of its own logic (`dfc_cluster`), in ASAP7 at
1.06 GHz. Each tile has four 64-bit neighbor ports with staging FIFOs, a 32-entry route table that sets
a 5 x 5 crossbar in every cycle, and a row of 16 INT8 multiply-accumulate lanes. The top holds the stall
tree that freezes the whole wavefront, twelve deskew buffers for the streams from neighbor clusters, a
register ring node on its own clock, and the root clock-gate control.

![Routed cluster](runs/dfc_cluster_7_eco.png)

The cluster after its ECO and whole new route: eight tiles with the top's deskew buffers, stall groups and
control block in the bands around them, units by colour (run record `runs/signoff_working_8e9c781.rst`).

## Status

Latest work (not yet in a clean run): `a51835a` halves the tile's M5 strap pitch to 2.7 um, which takes the
tile's drop at its clock root from 0.757% to 0.357% in its own study, and adds a slew repair after the tile
route stage's timing repair. The tile with both changes signs off in a work folder of its own (29 checks,
setup +16.8 ps, hold +8.5 ps), and its abstracts are committed. The cluster built on the new tile reads
setup -492.8 ps at its tree stage on `stall_west_in[1]`, because one stall gate of the west group is placed at
the east edge; the cause is open (`runs/tile_grid_pitch.rst`, sections Clock root and Cluster on the new tile).
A clean `make signoff` of `da37206` (the commit before) ran from 19:06 UTC on 2026-12-22
(`runs/signoff_clean_da37206.rst`); the figures below are still those of the working run of `8e9c781` until
its verdicts are recorded.

Release 1.0 is delivered but the design is not signed off: `dfc_tile` passes sign-off, `dfc_cluster` does
not. The release notes (`doc/release_notes.rst`) list each open item with its figure and cause. The figures
below come from the working `make signoff` of commit `8e9c781` with 12 threads and the locked limits beside it
(run record `runs/signoff_working_8e9c781.rst`). It is not a clean run. The tile's stages were taken by their
content hashes from the clean run of `5b2dbad`, and the cluster's stages up to `6_final` from the clean run of
`9c474eb`, stopped once its final stage was written. The two commits differ only in the functional
constraints, the project's checks and the documents, which none of those stages reads. The ECO, both sign-off
runs and the project's checks ran anew. A clean `make signoff` of `fc4bd35` from an empty build folder
(`runs/signoff_clean_fc4bd35.rst`) repeated the tile's figures below exactly, SIGNOFF PASS with 28 checks, and
was stopped in the ECO's detailed route, which could not end within the session. Its ECO edit stage repeated
the earlier trial exactly. No clean run has signed off the cluster.

- `dfc_tile`: SIGNOFF PASS, 28 checks (setup +13.4 ps, hold +8.6 ps, 7.73 mW at the workload, drop 0.33% and
  0.35% against 0.6%, mutants 28 of 30 and 19 of 20), and SIGNOFF PASS with `--release` (29 checks).
- `dfc_cluster` at its ECO stage (`7_eco`): SIGNOFF FAIL, 23 checks passed, among them bench, coverage,
  mutants, LVS, DRC, routing, parasitics, power (81.68 mW at the workload), drop, rtl and equiv (the tiles' scan
  inputs now match the RTL), electrical (no slew pin over), clock slew, sdc, exceptions, gatesim of the layout
  netlist, levels and the die-area goal (98,337 um2 against 98,400 um2). Open:
  - setup -103.1 ps at SS on 12,556 endpoints, port inputs into deskew storage behind up to ten hold buffers.
    The ECO read its constraints before its clock balance moved the register that the port budgets count
    from, so its hold repair padded the port paths with 1,832 buffers. `d33a477` reads them again after the
    balance: on a copy of this run's routed cluster the ECO's edit stage then leaves setup +13.1 ps and FF hold
    +10.0 ps with 438 hold buffers, not yet routed or signed off;
  - hold -2.0 ps at FF on one scan link inside a deskew buffer, repaired against the same stale reference;
  - port skew: 1 of 12,606 port registers over, the head flop of chain 13, 89.6 ps before the mean at SS. Every
    deskew storage register now stands within the limit after the ECO's balance (130 over before);
  - crossings: the new functional false path of the core scan inputs into the tiles makes sign-off take those
    inputs as asynchronous. The `static` entry of `d33a477` passes `--only crossings` on this run's layout.
- The project's own checks: four-state run, scan shift of both levels, the scan false-path proof, both
  floorplan checks, the abstract check and the power ratio (6.94% against 15%) pass. Flat timing fails: it
  still times the scan-input paths that the false path names only at the tiles' pins (-297.8 ps), and reads
  the same -2.0 ps FF hold as sign-off. The drop maps at 1.25 x peak put the stack at 2.481% VDD and 2.656% VSS
  against 3%, but the tile's 0.767% and 0.751% stand just over its 0.75% share.

Every item that does not pass stands in `signoff/pending` with its figure from that run. CI passed in a fresh
clone with an empty HOME at `8e9c781` (15 passed, 0 failed, 22 minutes at 2 threads) and at `d33a477` (15 passed, 0 failed, 13 minutes at 4 threads), and at `f137c80` (15 passed, 0 failed, 27 minutes
beside a flow run).

Known weaknesses:

- The fixed ECO (`d33a477`) and its port-register step, which delays the clock pin of the head flop of chain 13,
  have been judged only at the edit stage (`runs/signoff_clean_fc4bd35.rst`: setup +13.1 ps, FF hold +10.0 ps,
  441 hold buffers), not routed or signed off.
- Flat timing gives the scan-input false path through the tiles' pins since `49bcc0a`. It has run only as a
  structural check at the tree stage of the clean run of `fc4bd35`, where no scan-input path led into a tile.
  Its pin count fails on a tile netlist without scan inputs (`make flat-timing-bad`).
- The tile's drop at 1.25 x peak (0.767% VDD) stands just over its 0.75% share at a few clock delay buffers;
  the stack passes.
- A tile's stall outputs drive weakly (about 72 ps into 11.5 fF at SS); the top buffers each tile-to-tile stall
  link rather than the tile driving harder.
- The stitch script's comment that the tile's functional view has no timing on its scan inputs is wrong (the
  view checks them); it stays until the next change to that script, which restarts the cluster's placement.
- The bench cannot assert that every tile's `clock_enable` falls in the same cycle, because it reads only the
  cluster's ports. The equivalence of the enable register and its copy is argued in the specification
  (section Cluster top).
- Some mutants change no port and cannot be caught: in the cluster, the lost reset of a tile's south output
  valid (the active marker and the receiving FIFO's own reset hide it); in the tile, survivors 12 and 22 (a
  full or overflowing staging FIFO, which the depth and watermark rule out) and 94 (data held in an empty
  slot, which the interface leaves undefined).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 943 ps at SS, 0.63 V, 100 C | setup +13.4 ps, hold +8.6 ps at FF, extracted | `runs/signoff_working_8e9c781.rst` |
| Core clock, cluster | 943 ps | setup -103.1 ps at SS (12,556 deskew port endpoints behind the ECO's hold buffers; fixed at its cause in `d33a477`, not yet routed), hold -2.0 ps at FF on 1 endpoint | `runs/signoff_working_8e9c781.rst` |
| Core clock, flat | 943 ps | slow setup -297.8 ps on the excepted scan-input paths, fast hold -2.0 ps as sign-off; out of a tile +168.7 ps, inside a tile hold +8.6 ps | `runs/signoff_working_8e9c781.rst` |
| Throughput | 8 x LANES = 128 MACs per cycle, 1 word per port per cycle | 128 MACs per cycle, 1.0 word per port per cycle | bench run `test=workload` |
| Freeze latency | at most 5 cycles | 2 edges after a boundary stall, asserted | bench run `test=edge_stall` |
| Hop latency | at most 4 cycles | 2 in the cluster, 4 across an edge, asserted | bench run `test=hop_latency` |
| Tile outline | square, 57% utilization | 92.61 um square, 56.9% planned and routed | `runs/tile_rebuild_frozen.rst` |
| Tile cells | about 24,000 at 16 lanes | 26,176 | tile synthesis |
| Top cells | about 27,500 (specification, section Size of the top; 14,000 in the statement of work) | 29,267 | cluster synthesis of `8e9c781` |
| Channels | at most 10 um | 9.77 and 8.91 um | cluster floorplan |
| Routing layers | tile M1 to M6, top to M7, M8 and M9 power | tile routed on M2 to M6, cluster on M2 to M7 with M8 and M9 power, 0 router violations | sign-off runs |
| Static IR drop | 3% per rail at 1.25 x peak, split 0.6% tile and 1.8% top at peak | sign-off at the workload passes at both levels; own maps at 1.25 x peak: stack 2.481% VDD and 2.656% VSS, top 1.714% and 1.905% within 2.25%, tile 0.767% and 0.751% over its 0.75% (fail) | `runs/signoff_working_8e9c781.rst` |
| Idle power | at most 15% of full load | 6.94% (9.891 mW against 142.561 mW, routed, TT) | `runs/signoff_working_8e9c781.rst` |
| SLVT share | at most 35% of cells at each level | tile 8.4%, cluster 7.7%, routed | floorplan checks in `runs/signoff_working_8e9c781.rst` |
| Power | | tile 7.73 mW, cluster 81.68 mW at the workload (TT, sign-off) | `runs/signoff_working_8e9c781.rst` |
| Coverage | 90% of lines and branches | passes | `runs/signoff_working_8e9c781.rst` |
| Mutants | 26 of 30 and 14 of 20 | tile 28 of 30 and 19 of 20; cluster passes, survivor 90 as before | `runs/signoff_working_8e9c781.rst` |

Figures above come from the working `make signoff` of `8e9c781` (`runs/signoff_working_8e9c781.rst`), and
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
