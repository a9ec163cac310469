#!/usr/bin/env python3
# Idle against full-load power

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys

LIMIT_PCT = 15.0
TILES = [f"u_tile_r{row}_c{column}" for row in range(2) for column in range(4)]
LEVELS = ("dfc_tile", "dfc_cluster")
RUNS = {"workload": "workload", "idle": "idle"}
SCOPE = "dfc_cluster_tb/dfc_cluster_tb/dut"
VERILATOR = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-vcd", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--trace-underscore", "--timescale", "1ns/1ps", "-j", "3", "--top-module",
             "dfc_cluster_tb"]


def stamp(level, stage):
    # Name the stage's own stamp, or the one before it while the stage is being redone
    names = ["synth", "floorplan", "place", "cts", "route", "final", "eco", "eco_route"]
    name = {"3_place": "place", "4_cts": "cts", "5_route": "route", "6_final": "final",
            "7_eco": "eco_route"}.get(stage, stage)
    path = pathlib.Path(f"build/{level}/stamps/{name}.hash")
    if path.exists():
        return path.read_text().split()[0][:16]
    upstream = pathlib.Path(f"build/{level}/stamps/{names[max(0, names.index(name) - 1)]}.hash") if name in names else None
    if upstream and upstream.exists():
        return f"unstamped, after {upstream.stem} {upstream.read_text().split()[0][:16]}"
    return "unstamped"


def fail(message):
    print(f"power_ratio: {message}")
    print("power_ratio: FAIL")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}:\n    " + "\n    ".join(tail))


def stamp_matches(stamp, files, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for name in files:
        digest.update(pathlib.Path(name).read_bytes())
    fresh = digest.hexdigest()
    if stamp.exists() and stamp.read_text() == fresh:
        return True, fresh
    return False, fresh


def build_harness(name, sources, out, optimise):
    out.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + ["-Mdir", str(out / "obj"), "-o", "harness", "-MAKEFLAGS", optimise] + sources
    stamp = out / "build.hash"
    same, fresh = stamp_matches(stamp, sources, command)
    binary = out / "obj" / "harness"
    if same and binary.exists():
        print(f"power_ratio: {name} harness is up to date")
        return binary
    print(f"power_ratio: building the {name} harness")
    stamp.unlink(missing_ok=True)
    run(command, out / "build.log")
    stamp.write_text(fresh)
    return binary


def figures(text):
    return dict((match[1], match[2]) for match in re.finditer(r"^FIGURE (\S+) (\S+)", text, re.M))


def simulate(binary, run_name, log, extra=()):
    with open(log, "w") as output:
        result = subprocess.run([str(binary), f"+test={run_name}", "+period_ns=0.943", *extra],
                                stdout=output, stderr=subprocess.STDOUT)
    text = pathlib.Path(log).read_text()
    if result.returncode != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the {run_name} run did not pass (code {result.returncode}), see {log}")
    return figures(text)


def read_result(path):
    lines = pathlib.Path(path).read_text().splitlines()
    parasitics = lines[0].split()[1]
    powers = {}
    for line in lines[1:]:
        words = line.split()
        fields = dict(zip(words[2::2], words[3::2]))
        powers[words[1]] = {key: float(value) for key, value in fields.items()}
    return parasitics, powers


def simulate_windows(out, flow_home, databases, stages):
    # Write each level's netlist from its own stage
    netlists = {}
    for level in LEVELS:
        database = databases[level]
        netlists[level] = out / f"{level}_{stages[level]}.v"
        print(f"power_ratio: writing {netlists[level]} from {database}")
        run(["openroad", "-no_splash", "-no_init", "-exit", "tests/power/write_netlist.tcl"], out / f"{level}_netlist.log",
            env=dict(os.environ, ODB=str(database), NETLIST=str(netlists[level]), NETLIST_PLAIN_NAMES="1"))

    # Model the cells from the typical Liberty
    liberty_dir = pathlib.Path(flow_home) / "platforms/asap7/lib/NLDM"
    liberty = sorted(str(path) for vt in ("R", "L", "SL") for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                     for path in sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_2*.lib*"))[:1])
    cells = out / "cells.v"
    run([sys.executable, "tests/power/cell_models.py", "--liberty", *liberty, "--netlist",
         str(netlists["dfc_tile"]), str(netlists["dfc_cluster"]), "--out", str(cells)], out / "cells.log")

    # Find each window on the RTL
    bench = ["tests/power/trace.vlt", str(cells)]
    # List rtl/common first, because the tile and the cluster use its DFC_LANES macro.
    rtl = [str(path) for folder in ("rtl/common", "rtl/tile", "rtl/cluster")
           for path in sorted(pathlib.Path(folder).glob("*.v"))]
    rtl_harness = build_harness("RTL", bench + rtl + ["tb/dfc_cluster_tb.sv", "tests/power/harness_main.cpp"],
                                out / "rtl", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
    windows = {}
    for run_name in RUNS:
        found = simulate(rtl_harness, run_name, out / f"rtl_{run_name}.log")
        try:
            windows[run_name] = (float(found[f"{run_name}_start_ns"]), float(found[f"{run_name}_end_ns"]))
        except KeyError:
            fail(f"the {run_name} run printed no {run_name}_start_ns and {run_name}_end_ns")
        print(f"power_ratio: RTL {run_name} window {windows[run_name][0]:.3f} to {windows[run_name][1]:.3f} ns")

    # Dump each window from the flat netlist of the cluster with all eight tiles
    gate_harness = build_harness("netlist", bench + [str(netlists["dfc_tile"]), str(netlists["dfc_cluster"]),
                                                     "tb/dfc_cluster_tb.sv", "tests/power/harness_main.cpp"],
                                 out / "gate", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
    dumps = {}
    for run_name, (start, end) in windows.items():
        dumps[run_name] = out / f"{run_name}.vcd"
        print(f"power_ratio: simulating {run_name} on the netlists")
        found = simulate(gate_harness, run_name, out / f"gate_{run_name}.log",
                         [f"+activity_file={dumps[run_name]}", f"+activity_from_ns={start}",
                          f"+activity_to_ns={end}"])
        if (float(found.get(f"{run_name}_start_ns", -1)), float(found.get(f"{run_name}_end_ns", -1))) != (start, end):
            fail(f"the netlist's {run_name} window differs from the RTL's")
        print(f"power_ratio: {dumps[run_name]} holds {end - start:.3f} ns")
    return dumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--tile-stage", help="the tile's stage, if not that of --stage")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--jobs", type=int, default=3, help="OpenROAD sessions at a time")
    parser.add_argument("--dumps", nargs=2, metavar=("WORKLOAD", "IDLE"), help="activity dumps to use in place of simulation")
    parser.add_argument("--tile-views", default="build/cluster_tile_views", help="the tile views that the cluster read")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    results = {level: pathlib.Path(f"build/{level}/results/asap7/{level}/base") for level in LEVELS}
    stages = {"dfc_tile": arguments.tile_stage or arguments.stage, "dfc_cluster": arguments.stage}

    # Copy both databases, so that a flow run meanwhile cannot change what the netlists and the power agree on
    databases = {}
    for level in LEVELS:
        source = results[level] / f"{stages[level]}.odb"
        if not source.exists():
            fail(f"no database {source}")
        databases[level] = out / f"{level}_{stages[level]}.odb"
        shutil.copyfile(source, databases[level])
        (out / f"{level}_{stages[level]}.stamp").write_text(stamp(level, stages[level]) + "\n")
        print(f"power_ratio: {level} from {source}, stamp {stamp(level, stages[level])}")

    if arguments.dumps:
        print(f"power_ratio: activity from {' and '.join(arguments.dumps)}, not simulated")
        dumps = dict(zip(RUNS, (pathlib.Path(name) for name in arguments.dumps)))
    else:
        dumps = simulate_windows(out, flow_home, databases, stages)

    # Compute the power of each level in OpenROAD, each tile with its own activity
    jobs = []
    for run_name in RUNS:
        for level in LEVELS:
            scopes = [f"{SCOPE}/{tile}" for tile in TILES] if level == "dfc_tile" else [SCOPE]
            spef = results[level] / f"{stages[level]}.spef"
            environment = dict(os.environ, POWER_LEVEL=level, POWER_DB=str(databases[level]),
                               POWER_VCD=str(dumps[run_name]), POWER_SCOPES=" ".join(scopes),
                               POWER_RESULT=str(out / f"{run_name}_{level}.txt"),
                               POWER_SPEF=str(spef) if spef.exists() else "",
                               POWER_RC_SCRIPT=f"flow/scripts/{level.removeprefix('dfc_')}_rc.tcl",
                               POWER_TILE_LIBERTY=f"{arguments.tile_views}/dfc_tile_typical.lib")
            jobs.append((run_name, level, environment))
    print(f"power_ratio: computing power in {len(jobs)} OpenROAD sessions")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(subprocess.run, ["openroad", "-no_splash", "-no_init", "-exit", "scripts/power_ratio.tcl"],
                               env=environment, stdout=open(out / f"{run_name}_{level}.log", "w"),
                               stderr=subprocess.STDOUT) for run_name, level, environment in jobs]
    for (run_name, level, _), future in zip(jobs, futures):
        log = out / f"{run_name}_{level}.log"
        for line in log.read_text().splitlines():
            if line.startswith("power_ratio:"):
                print(line)
        if future.result().returncode != 0:
            fail(f"OpenROAD stopped on {run_name} {level}, see {log}")

    # Add the levels up and judge the ratio
    totals = {}
    estimated = False
    for run_name in RUNS:
        totals[run_name] = 0.0
        for level in LEVELS:
            parasitics, powers = read_result(out / f"{run_name}_{level}.txt")
            estimated |= parasitics == "estimated"
            expected = len(TILES) if level == "dfc_tile" else 1
            if len(powers) != expected:
                fail(f"{run_name} {level} gave {len(powers)} scopes, not {expected}")
            for scope, figures_of in powers.items():
                if figures_of["annotated_pct"] < arguments.min_annotated_pct:
                    fail(f"{run_name} {scope}: only {figures_of['annotated_pct']:.1f}% of pins have activity")
                totals[run_name] += figures_of["cells_w"]
    ratio = 100.0 * totals["idle"] / totals["workload"]
    kind = "ESTIMATE from placed databases with estimated parasitics" if estimated else "extracted parasitics"
    stamps = {level: (out / f"{level}_{stages[level]}.stamp").read_text().strip() for level in LEVELS}
    summary = [f"stage {stages['dfc_cluster']}, tile {stages['dfc_tile']}, {kind}, typical corner (TT), "
               "each tile with its own activity",
               f"databases: dfc_tile {stages['dfc_tile']} stamp {stamps['dfc_tile']}, "
               f"dfc_cluster {stages['dfc_cluster']} stamp {stamps['dfc_cluster']}",
               f"full load {totals['workload'] * 1e3:.3f} mW",
               f"idle {totals['idle'] * 1e3:.3f} mW",
               f"ratio {ratio:.2f}% (limit {LIMIT_PCT:.0f}%)"]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        print(f"power_ratio: {line}")
    if ratio > LIMIT_PCT:
        fail(f"idle power is {ratio:.2f}% of full load, above {LIMIT_PCT:.0f}%")
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
