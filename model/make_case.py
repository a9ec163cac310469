#!/usr/bin/env python3
# Kumquat-DFC model case generator

import argparse
import os
import random
import sys

import dfc_model as model

SEED = 20261220
PERIODS = 6
PERIOD = 31
ACTIVATIONS = 4
HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, os.pardir, "tests", "cases")


class Schedule:
    """Route tables of the eight tiles, built field by field."""

    def __init__(self, period):
        self.period = period
        self.fields = [[{} for _ in range(period)] for _ in range(model.ROWS * model.COLUMNS)]

    def set(self, row, column, slot, **fields):
        if not 0 <= slot < self.period:
            raise ValueError("slot %d outside the period" % slot)
        entry = self.fields[model.tile_index(row, column)][slot]
        for name, value in fields.items():
            if name == "pop":
                entry.setdefault("pop", set()).add(value)
                continue
            if name in entry and entry[name] != value:
                raise ValueError("tile r%d c%d slot %d: %s set twice" % (row, column, slot, name))
            entry[name] = value

    def tables(self):
        return [[model.encode_entry(**entry) for entry in tile] for tile in self.fields]


def build_schedule(lanes):
    groups = lanes // 8
    words = lanes // 2
    schedule = Schedule(PERIOD)
    first_activation = groups + 3

    for column in range(model.COLUMNS):

        # Weights down each column, then out of the south edge
        for group in range(groups + 1):
            load = group + 1 if group < groups else 0
            schedule.set(0, column, group, weight_load=load, south_select=1, pop="north")
            schedule.set(1, column, group + 2, weight_load=load, south_select=1, pop="north")

        # South words up each column to the north edge
        for slot in (first_activation - 1, first_activation + 1):
            schedule.set(1, column, slot, north_select=2, pop="south")
            schedule.set(0, column, slot + 2, north_select=2, pop="south")

        for row in range(model.ROWS):

            # Activations along each row, out of the east edge
            for step in range(ACTIVATIONS):
                slot = first_activation + 2 * column + step
                schedule.set(row, column, slot, mac_select=4, accumulate=1, east_select=4, pop="west")
            drain = first_activation + 2 * column + ACTIVATIONS - 1
            schedule.set(row, column, drain, drain=1)

            # Result words out of the own edge
            edge = "north_select" if row == 0 else "south_select"
            for index in range(words):
                schedule.set(row, column, drain + 3 + index, result_index=index, **{edge: 5})

    # East words along each row to the west edge, the first one also north at column 3
    for row in range(model.ROWS):
        for start in (1, 3):
            for column in range(model.COLUMNS - 1, -1, -1):
                slot = start + 2 * (model.COLUMNS - 1 - column)
                schedule.set(row, column, slot, west_select=3, pop="east")
    schedule.set(0, 3, 1, north_select=3)

    # Redirect some result words through other ports
    last = words - 1
    entry = schedule.fields[model.tile_index(0, 0)][first_activation + ACTIVATIONS + 2 + last]
    del entry["north_select"]
    entry["west_select"] = 5
    entry = schedule.fields[model.tile_index(1, 3)][first_activation + 6 + ACTIVATIONS + 2 + last]
    del entry["south_select"]
    entry["east_select"] = 5

    # A result word west into tile r0 c0, sent twice there and popped on the second send
    slot = first_activation + 2 + ACTIVATIONS + 2 + last - 1
    entry = schedule.fields[model.tile_index(0, 1)][slot]
    del entry["north_select"]
    entry["west_select"] = 5
    schedule.set(0, 0, slot + 2, west_select=3)
    schedule.set(0, 0, slot + 3, west_select=3, pop="east")

    # A result word both south and east, then out of the east edge
    slot = first_activation + 4 + ACTIVATIONS + 2 + last - 1
    schedule.set(1, 2, slot, east_select=5)
    schedule.set(1, 3, slot + 2, east_select=4, pop="west")

    # Unused source codes in the idle tail
    schedule.set(0, 2, PERIOD - 2, north_select=6, east_select=7)
    schedule.set(1, 1, PERIOD - 1, west_select=7, mac_select=6)
    return schedule


def check_schedule(schedule, tables):
    """Static rules that keep the expected outputs independent of freezes."""
    problems = []
    for index, table in enumerate(tables):
        for slot, value in enumerate(table):
            entry = model.decode_entry(value)

            # Edge heads are used only where they are popped
            for name in model.SELECT_FIELDS + ("mac_select",):
                port = model.SOURCE_PORT.get(entry[name])
                if port and model.neighbor(index, port) is None and port not in entry["pop"]:
                    problems.append("tile %d slot %d: %s uses the %s edge head without a pop" % (index, slot, name, port))
            if entry["weight_load"] and "north" not in entry["pop"] and model.neighbor(index, "north") is None:
                problems.append("tile %d slot %d: weight load without a pop" % (index, slot))

            # Quiet tail, so the last look-ahead window sends nothing
            if slot >= schedule.period - model.LOOKAHEAD:
                for name in model.SELECT_FIELDS:
                    if 1 <= entry[name] <= 5:
                        problems.append("tile %d slot %d: a send in the tail" % (index, slot))
    return problems


def count_pops(tables):
    """Boundary words popped per period, per input stream."""
    counts = {}
    for stream in range(model.STREAMS):
        index, port = model.boundary_port(stream)
        counts[stream] = sum(1 for value in tables[index] if port in model.decode_entry(value)["pop"])
    return counts


def config_writes(tables, last):
    writes = []

    # Route tables, broadcast where most tiles agree
    for slot in range(len(tables[0])):
        values = [table[slot] for table in tables]
        common = max(set(values), key=values.count)
        writes.append((model.TARGET_BROADCAST, model.ROUTE_ENTRY + slot, common))
        for index, value in enumerate(values):
            if value != common:
                writes.append((index, model.ROUTE_ENTRY + slot, value))

    # Schedule length and restart
    writes.append((model.TARGET_BROADCAST, model.SCHEDULE_LAST, last))
    writes.append((model.TARGET_BROADCAST, model.SCHEDULE_CONTROL, 1))

    # Stall and deskew enables, then run
    writes.append((model.TARGET_TOP, model.STALL_ENABLE, 0xFFF))
    writes.append((model.TARGET_TOP, model.DESKEW_ENABLE, 0xFFF))
    writes.append((model.TARGET_TOP, model.RUN_CONTROL, 1))
    return writes


def interleave(streams):
    pairs = []
    depth = max(len(words) for words in streams.values())
    for position in range(depth):
        for stream in range(model.STREAMS):
            if position < len(streams[stream]):
                pairs.append((stream, streams[stream][position]))
    return pairs


def build_case(lanes=model.LANES, seed=SEED, periods=PERIODS):
    schedule = build_schedule(lanes)
    tables = schedule.tables()
    problems = check_schedule(schedule, tables)
    if problems:
        raise SystemExit("schedule rules broken:\n  " + "\n  ".join(problems))

    rng = random.Random(seed)
    counts = count_pops(tables)
    inputs = {stream: [rng.getrandbits(64) for _ in range(counts[stream] * periods)] for stream in range(model.STREAMS)}
    config = config_writes(tables, PERIOD - 1)
    return config, inputs


def simulate(config, inputs, lanes=model.LANES, rng=None, **options):
    cluster, observed = model.run_case(config, inputs, rng=rng, lanes=lanes, **options)
    problems = list(cluster.violations)
    for stream, deskew in enumerate(cluster.deskews):
        if deskew.overflow:
            problems.append("deskew %d overflow" % stream)
    if cluster.overfill:
        problems.append("overfill")
    for stream, words in observed.items():
        if any(isinstance(word, tuple) for word in words):
            problems.append("stream %d carries a word from unloaded state" % stream)
    return cluster, observed, problems


def main():
    parser = argparse.ArgumentParser(description="Write the model_* case files.")
    parser.add_argument("--output", default=CASES, help="directory for the .mem files")
    parser.add_argument("--trials", type=int, default=4, help="randomized freeze runs to compare")
    parser.add_argument("--lanes", type=int, default=model.LANES, choices=(8, 16, 24), help="MAC lanes per tile")
    arguments = parser.parse_args()
    lanes = arguments.lanes

    # Build and run without freezes from the testbench
    print("building schedule and inputs at %d lanes, seed %d" % (lanes, SEED))
    config, inputs = build_case(lanes)
    cluster, expected, problems = simulate(config, inputs, lanes)
    if problems:
        raise SystemExit("reference run failed:\n  " + "\n  ".join(problems))
    for stream, deskew in enumerate(cluster.deskews):
        if deskew.available:
            raise SystemExit("stream %d left %d words unread" % (stream, deskew.available))
    print("reference run: %d edges, %d active, %d output words" % (
        cluster.edges, cluster.active_edges, sum(len(words) for words in expected.values())))

    # Repeat with random input gaps and output stalls
    for trial in range(arguments.trials):
        rng = random.Random(SEED + 1 + trial)
        cluster, observed, problems = simulate(config, inputs, lanes, rng=rng, gap=0.3, stall_rate=0.02)
        problems += model.compare_streams(expected, observed)
        print("trial %d: %d edges, %d active, %s" % (
            trial, cluster.edges, cluster.active_edges, "match" if not problems else "MISMATCH"))
        if problems:
            raise SystemExit("\n  ".join(problems[:20]))

    # Write the files
    command = "generated by python3 model/make_case.py, do not edit"
    os.makedirs(arguments.output, exist_ok=True)
    model.write_config(os.path.join(arguments.output, "model_config.mem"), config, command)
    model.write_streams(os.path.join(arguments.output, "model_input.mem"), interleave(inputs), command)
    model.write_streams(os.path.join(arguments.output, "model_expect.mem"), interleave(expected), command)
    print("wrote %d ring writes, %d input words, %d expected words to %s" % (
        len(config), sum(map(len, inputs.values())), sum(map(len, expected.values())),
        os.path.relpath(arguments.output)))
    for stream in range(model.STREAMS):
        print("  stream %2d: %3d in, %3d out" % (stream, len(inputs[stream]), len(expected[stream])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
