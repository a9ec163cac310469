#!/usr/bin/env python3
# Kumquat-DFC model tests

import atexit
import os
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import dfc_model as model
import freeze_claims
import make_case

CASES = os.path.normpath(os.path.join(HERE, os.pardir, "tests", "cases"))
CASE_FILES = ("model_config.mem", "model_input.mem", "model_expect.mem")
TALLY = {"passed": 0, "failed": 0}


def report():
    print("%d passed, %d failed" % (TALLY["passed"], TALLY["failed"]))


class CountedTest(unittest.TestCase):
    """Prints each test as it ends and counts the outcomes."""

    def run(self, result=None):
        result = result if result is not None else self.defaultTestResult()
        before = len(result.failures) + len(result.errors)
        super().run(result)
        failed = len(result.failures) + len(result.errors) > before
        TALLY["failed" if failed else "passed"] += 1
        print("%-50s %s" % (self.id().split(".", 1)[-1], "FAIL" if failed else "ok"), flush=True)
        return result


def start_tile(table, preload=(), lanes=model.LANES):
    """Tile with the given entries, primed, with words written during priming.

    preload: (port, word) pairs, one per priming edge.
    """
    tile = model.Tile(lanes=lanes)
    for slot in range(model.TABLE_ENTRIES):
        tile.write(model.ROUTE_ENTRY + slot, table[slot] if slot < len(table) else 0)
    tile.write(model.SCHEDULE_LAST, len(table) - 1)
    tile.write(model.SCHEDULE_CONTROL, 1)
    preload = list(preload)
    for edge in range(model.LOOKAHEAD):
        inputs = dict([preload[edge]]) if edge < len(preload) else {}
        tile.edge(True, inputs, {})
    return tile


def step(tile, inputs=None):
    tile.edge(True, inputs or {}, {})
    return dict(tile.outputs)


class TileTests(CountedTest):

    def test_lane_products(self):
        # weights -3 and 127, activations 7 and -128
        table = [
            model.encode_entry(weight_load=1, pop=("north",)),
            model.encode_entry(weight_load=2, pop=("north",)),
            0,
            model.encode_entry(mac_select=4, accumulate=1, drain=1, pop=("west",)),
            0,
            0,
            model.encode_entry(north_select=5, result_index=0),
        ]
        tile = start_tile(table, [("north", 0x7FFD), ("north", 0), ("west", 0x8007)])
        outputs = [step(tile) for _ in table]
        self.assertEqual(outputs[6]["north"], 0xFFFFC080FFFFFFEB)
        self.assertEqual(tile.results[:2], [-21, -16256])
        self.assertEqual(tile.results[8:10], [0, 0])
        self.assertEqual(tile.violations, [])

    def test_accumulator_wraps(self):
        table = [
            model.encode_entry(weight_load=1, pop=("north",)),
            0,
            model.encode_entry(mac_select=4, accumulate=1, drain=1, pop=("west",)),
            0,
            0,
            model.encode_entry(east_select=5, result_index=0),
        ]
        tile = start_tile(table, [("north", 0x05), ("west", 0x07)])
        tile.accumulators[0] = (1 << 31) - 16
        outputs = [step(tile) for _ in table]
        self.assertEqual(tile.results[0], -(1 << 31) + 19)
        self.assertEqual(outputs[5]["east"] & model.MASK32, 0x80000013)

    def test_multicast_pops_once(self):
        table = [model.encode_entry(north_select=4, south_select=4, east_select=4, pop=("west",))]
        tile = start_tile(table, [("west", 0xAA), ("west", 0xBB)])
        outputs = step(tile)
        self.assertEqual(outputs, {"north": 0xAA, "south": 0xAA, "east": 0xAA, "west": None})
        self.assertEqual(list(tile.fifos["west"]), [0xBB])

    def test_head_stays_without_pop(self):
        table = [model.encode_entry(south_select=1), model.encode_entry(south_select=1, pop=("north",))]
        tile = start_tile(table, [("north", 0x11), ("north", 0x22)])
        self.assertEqual([step(tile)["south"] for _ in range(3)], [0x11, 0x11, 0x22])

    def test_underflow(self):
        table = [model.encode_entry(west_select=3, pop=("east",))]
        tile = start_tile(table)
        self.assertIsNone(step(tile)["west"])
        self.assertTrue(tile.underflow)
        self.assertEqual(tile.read(model.TILE_STATUS) & 3, 2)

        # A word arriving at the underflowing edge stays
        step(tile, {"east": 0x33})
        self.assertEqual(list(tile.fifos["east"]), [0x33])

    def test_read_during_drain_gets_old_word(self):
        table = [
            model.encode_entry(weight_load=1, pop=("north",)),
            model.encode_entry(mac_select=4, accumulate=1, drain=1, pop=("west",)),
            0,
            0,
            model.encode_entry(north_select=5, south_select=5, result_index=0),
            model.encode_entry(mac_select=4, accumulate=1, drain=1, pop=("west",)),
            0,
            0,
            model.encode_entry(north_select=5, south_select=5, result_index=0),
        ]
        tile = start_tile(table, [("north", 0x01), ("west", 0x02), ("west", 0x03)])
        outputs = [step(tile) for _ in table]
        self.assertEqual(outputs[4]["north"], 2)
        self.assertEqual(outputs[8]["north"], 3)

    def test_close_read_is_flagged(self):
        table = [model.encode_entry(drain=1), model.encode_entry(north_select=5)]
        tile = start_tile(table)
        step(tile)
        step(tile)
        self.assertEqual(len(tile.violations), 1)
        self.assertIn("1 slots after a drain", tile.violations[0])


class RegisterTests(CountedTest):

    def test_read_back(self):
        cluster = model.Cluster()
        cluster.write(3, model.ROUTE_ENTRY + 7, 0xFFFFFFFF)
        self.assertEqual(cluster.read(3, model.ROUTE_ENTRY + 7), 0x07FFFFFF)
        cluster.write(model.TARGET_BROADCAST, model.SCHEDULE_LAST, 0x3E)
        self.assertEqual(cluster.read(5, model.SCHEDULE_LAST), 0x1E)
        cluster.write(model.TARGET_TOP, model.DESKEW_ENABLE, 0xFFFFFFFF)
        self.assertEqual(cluster.read(model.TARGET_TOP, model.DESKEW_ENABLE), 0xFFF)
        self.assertEqual(cluster.read(model.TARGET_TOP, model.IDENTITY), 0x44464310)
        self.assertEqual(cluster.read(model.TARGET_TOP, 0x40), 0)
        self.assertEqual(cluster.read(0, model.SCHEDULE_CONTROL), 1 << 8)

    def test_ring_status(self):
        cluster = model.Cluster()

        def request(write, target, address, data=0, hops=0):
            return write << 62 | hops << 56 | target << 52 | address << 40 | data

        response = cluster.ring_request(request(0, model.TARGET_TOP, model.IDENTITY))
        self.assertEqual(response, 1 << 63 | 15 << 52 | 5 << 40 | 0x44464310)
        response = cluster.ring_request(request(0, model.TARGET_BROADCAST, 0))
        self.assertEqual(response >> 48 & 0xF, model.BAD_TARGET)
        response = cluster.ring_request(request(1, 12, 0, 5))
        self.assertEqual(response >> 48 & 0xF, model.BAD_TARGET)
        self.assertEqual(cluster.ring_request(request(1, 0, 0, 5, hops=3)), request(1, 0, 0, 5, hops=2))
        cluster.in_reset = True
        response = cluster.ring_request(request(1, model.TARGET_TOP, model.RUN_CONTROL, 1))
        self.assertEqual(response >> 48 & 0xF, model.NOT_READY)
        self.assertEqual(cluster.run, 0)


class FreezeTests(CountedTest):

    def running_cluster(self, table0=()):
        cluster = model.Cluster()
        for slot in range(model.TABLE_ENTRIES):
            cluster.write(model.TARGET_BROADCAST, slot, 0)
        for slot, value in enumerate(table0):
            cluster.write(0, slot, value)
        cluster.write(model.TARGET_BROADCAST, model.SCHEDULE_CONTROL, 1)
        cluster.write(model.TARGET_TOP, model.STALL_ENABLE, 0xFFF)
        cluster.write(model.TARGET_TOP, model.RUN_CONTROL, 1)
        for _ in range(4):
            cluster.edge()
        self.assertFalse(cluster.frozen)
        return cluster

    def test_boundary_stall_freezes_at_second_edge(self):
        cluster = self.running_cluster()
        cluster.edge(stalls={5})
        self.assertFalse(cluster.frozen)
        self.assertEqual(cluster.read(model.TARGET_TOP, model.FREEZE_CAUSE), 1 << 5)
        cluster.edge()
        self.assertTrue(cluster.frozen)
        cluster.edge()
        self.assertFalse(cluster.frozen)

    def test_overfill_freezes_at_fifth_edge(self):
        # Tile r0 c0 sends east at every slot and tile r0 c1 never pops
        cluster = self.running_cluster([model.encode_entry(east_select=5)] * model.TABLE_ENTRIES)
        levels = []
        while len(cluster.tiles[1].fifos["west"]) < model.FIFO_HIGH:
            cluster.edge()
        for _ in range(5):
            levels.append(cluster.frozen)
            cluster.edge()
        self.assertEqual(levels, [False] * 4 + [True])
        self.assertTrue(cluster.read(model.TARGET_TOP, model.STATUS) & 2)
        self.assertFalse(cluster.tiles[1].overflow)
        for _ in range(20):
            cluster.edge()
        self.assertTrue(cluster.frozen)

    def test_late_word_with_lookahead_6(self):
        self.assertEqual(freeze_claims.late_word_failures(model.LOOKAHEAD), [])

    def test_late_word_with_lookahead_4_underflows(self):
        failures = freeze_claims.late_word_failures(4)
        self.assertTrue(failures)
        sent, violations = freeze_claims.late_word_run(4, failures[0])
        self.assertIn("west FIFO underflow", violations[0])

    def test_deskew_never_overflows(self):
        for rule in ("pipelined", "until_low"):
            self.assertEqual(freeze_claims.deskew_reach(rule), (model.SKEW_DEPTH, False))

    def test_deskew_overflows_when_too_shallow(self):
        self.assertTrue(freeze_claims.deskew_reach("pipelined", depth=15)[1])


class LaneTests(CountedTest):

    def test_identity_follows_lanes(self):
        for lanes in (8, 16, 24):
            cluster = model.Cluster(lanes)
            self.assertEqual(cluster.read(model.TARGET_TOP, model.IDENTITY), 0x44464300 + lanes)
            self.assertEqual([len(tile.weights) for tile in cluster.tiles], [lanes] * len(cluster.tiles))

    def weight_groups(self, lanes):
        # Load groups 1 to 3, accumulate three north words, drain, then read every result word
        rng = random.Random(lanes)
        weights = [rng.getrandbits(64) for _ in range(3)]
        activations = [rng.getrandbits(64) for _ in range(3)]
        table = [model.encode_entry(weight_load=group, pop=("north",)) for group in (1, 2, 3)]
        table += [model.encode_entry(mac_select=1, accumulate=1, pop=("north",))] * 3
        table += [model.encode_entry(drain=1), 0, 0]
        table += [model.encode_entry(north_select=5, result_index=index) for index in range(lanes // 2)]
        tile = start_tile(table, [("north", word) for word in weights + activations], lanes)
        outputs = [step(tile)["north"] for _ in table]

        # Work out each lane's sum apart from the model
        sums = []
        for lane in range(lanes):
            weight = model.signed_byte(weights[lane // 8], lane % 8)
            sums.append(sum(model.signed_byte(word, lane % 8) * weight for word in activations))
        expected = [(sums[2 * index + 1] & model.MASK32) << 32 | (sums[2 * index] & model.MASK32)
                    for index in range(lanes // 2)]
        self.assertEqual(outputs[9:], expected)
        self.assertEqual(tile.results, sums)
        self.assertEqual(tile.violations, [])

    def test_weight_groups_at_8_lanes(self):
        self.weight_groups(8)

    def test_weight_groups_at_24_lanes(self):
        self.weight_groups(24)

    def test_case_at_8_lanes(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(HERE, "make_case.py"), "--output", directory, "--trials", "0",
                            "--lanes", "8"], check=True, stdout=subprocess.DEVNULL)
            config = model.read_config(os.path.join(directory, "model_config.mem"))
            inputs = model.read_streams(os.path.join(directory, "model_input.mem"))
            expected = model.read_streams(os.path.join(directory, "model_expect.mem"))
        cluster, observed, problems = make_case.simulate(config, inputs, 8, rng=random.Random(4), gap=0.5, stall_rate=0.05)
        self.assertEqual(problems, [])
        self.assertEqual(model.compare_streams(expected, observed), [])
        self.assertEqual(cluster.read(model.TARGET_TOP, model.IDENTITY), 0x44464308)


class CaseTests(CountedTest):

    def read_case(self, directory=CASES):
        config = model.read_config(os.path.join(directory, "model_config.mem"))
        inputs = model.read_streams(os.path.join(directory, "model_input.mem"))
        expected = model.read_streams(os.path.join(directory, "model_expect.mem"))
        return config, inputs, expected

    def test_files_match_generator(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(HERE, "make_case.py"), "--output", directory, "--trials", "0"],
                           check=True, stdout=subprocess.DEVNULL)
            for name in CASE_FILES:
                with open(os.path.join(directory, name)) as fresh, open(os.path.join(CASES, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)

    def test_case_runs_clean(self):
        config, inputs, expected = self.read_case()
        self.assertEqual(config[-1], (model.TARGET_TOP, model.RUN_CONTROL, 1))
        cluster, observed, problems = make_case.simulate(config, inputs)
        self.assertEqual(problems, [])
        self.assertEqual(model.compare_streams(expected, observed), [])
        self.assertTrue(all(expected[stream] for stream in range(model.STREAMS)))
        self.assertTrue(all(inputs[stream] for stream in range(model.STREAMS)))

    def test_case_independent_of_freezes(self):
        config, inputs, expected = self.read_case()
        for seed in (1, 2):
            rng = random.Random(seed)
            cluster, observed, problems = make_case.simulate(config, inputs, rng=rng, gap=0.5, stall_rate=0.05)
            self.assertEqual(problems, [])
            self.assertEqual(model.compare_streams(expected, observed), [])

    def test_schedule_rules_reject_bad_entry(self):
        schedule = make_case.build_schedule(model.LANES)
        tables = schedule.tables()
        self.assertEqual(make_case.check_schedule(schedule, tables), [])
        tables[0][make_case.PERIOD - 1] = model.encode_entry(north_select=1)
        problems = make_case.check_schedule(schedule, tables)
        self.assertEqual(len(problems), 2)

    def test_disabled_deskews_break_the_case(self):
        config, inputs, expected = self.read_case()
        config = [write for write in config if write[:2] != (model.TARGET_TOP, model.DESKEW_ENABLE)]
        rng = random.Random(3)
        cluster, observed, problems = make_case.simulate(config, inputs, rng=rng, gap=0.5)
        self.assertTrue(problems)
        self.assertTrue(any("underflow" in problem for problem in problems))

    def test_changed_expected_word_is_caught(self):
        config, inputs, expected = self.read_case()
        cluster, observed, problems = make_case.simulate(config, inputs)
        with tempfile.TemporaryDirectory() as directory:
            for name in CASE_FILES:
                shutil.copy(os.path.join(CASES, name), directory)
            path = os.path.join(directory, "model_expect.mem")
            with open(path) as handle:
                lines = handle.readlines()
            line = lines[10].strip()
            lines[10] = line[:-1] + ("0" if line[-1] != "0" else "1") + "\n"
            with open(path, "w") as handle:
                handle.writelines(lines)
            bad = model.read_streams(path)
        mismatches = model.compare_streams(bad, observed)
        print("  changed expect line 11 gives: %s" % mismatches, flush=True)
        self.assertEqual(len(mismatches), 1)


if __name__ == "__main__":
    unittest.main(verbosity=0, exit=False)
    report()
    sys.exit(1 if TALLY["failed"] else 0)
else:
    atexit.register(report)
