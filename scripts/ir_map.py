#!/usr/bin/env python3
# Static drop maps at 1.25 times the peak workload

import argparse
import csv
import os
import pathlib
import re
import struct
import subprocess
import sys
import zlib

SUPPLY = 0.63
SCALE = 1.25
# Drop limits at 1.25 times peak: 0.6% and 1.8% at peak, 3% for the whole stack
LIMITS = {"dfc_tile": 0.75, "dfc_cluster": 2.25}
STACK_LIMIT = 3.0
TILES = [f"u_tile_r{row}_c{column}" for row in range(2) for column in range(4)]
LEVELS = ("dfc_tile", "dfc_cluster")
SCOPE = "dfc_cluster_tb/dfc_cluster_tb/dut"

# Glyphs of five columns by seven rows, one row a number, top row first
FONT = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31),
    "3": (31, 2, 4, 2, 1, 17, 14), "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14),
    "9": (14, 17, 17, 15, 1, 2, 12), "A": (14, 17, 17, 31, 17, 17, 17), "B": (30, 17, 17, 30, 17, 17, 30),
    "C": (14, 17, 16, 16, 16, 17, 14), "D": (28, 18, 17, 17, 17, 18, 28), "E": (31, 16, 16, 30, 16, 16, 31),
    "F": (31, 16, 16, 30, 16, 16, 16), "G": (14, 17, 16, 23, 17, 17, 15), "H": (17, 17, 17, 31, 17, 17, 17),
    "I": (14, 4, 4, 4, 4, 4, 14), "J": (7, 2, 2, 2, 2, 18, 12), "K": (17, 18, 20, 24, 20, 18, 17),
    "L": (16, 16, 16, 16, 16, 16, 31), "M": (17, 27, 21, 21, 17, 17, 17), "N": (17, 17, 25, 21, 19, 17, 17),
    "O": (14, 17, 17, 17, 17, 17, 14), "P": (30, 17, 17, 30, 16, 16, 16), "Q": (14, 17, 17, 17, 21, 18, 13),
    "R": (30, 17, 17, 30, 20, 18, 17), "S": (15, 16, 16, 14, 1, 1, 30), "T": (31, 4, 4, 4, 4, 4, 4),
    "U": (17, 17, 17, 17, 17, 17, 14), "V": (17, 17, 17, 17, 17, 10, 4), "W": (17, 17, 17, 21, 21, 21, 10),
    "X": (17, 17, 10, 4, 10, 17, 17), "Y": (17, 17, 10, 4, 4, 4, 4), "Z": (31, 1, 2, 4, 8, 16, 31),
    ".": (0, 0, 0, 0, 0, 12, 12), ",": (0, 0, 0, 0, 12, 4, 8), "%": (24, 25, 2, 4, 8, 19, 3),
    "_": (0, 0, 0, 0, 0, 0, 31), "-": (0, 0, 0, 31, 0, 0, 0), ":": (0, 12, 12, 0, 12, 12, 0),
    "/": (0, 1, 2, 4, 8, 16, 0), "(": (2, 4, 8, 8, 8, 4, 2), ")": (8, 4, 2, 2, 2, 4, 8), " ": (0,) * 7,
}


def fail(message):
    print(f"ir_map: {message}")
    print("ir_map: FAIL")
    sys.exit(1)


def colour(fraction):
    # Run from blue through green and yellow to red
    stops = [(0.0, (30, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_text(pixels, width, x, y, text, size=2):
    for character in text.upper():
        rows = FONT.get(character, FONT[" "])
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    for dy in range(size):
                        for dx in range(size):
                            pixels[(y + row * size + dy) * width + x + column * size + dx] = (255, 255, 255)
        x += 6 * size


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def draw_map(out, net, limit, caption, png):
    outline = [line.split() for line in (out / "outline.txt").read_text().splitlines()]
    die = [float(value) for value in outline[0][1:]]
    blocks = {words[1]: [float(value) for value in words[2:]] for words in outline[1:]}
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    pixels_per_um = 820.0 / max(width_um, height_um)
    width, map_height = int(width_um * pixels_per_um) + 1, int(height_um * pixels_per_um) + 1
    height = map_height + 60
    drops = [None] * (width * map_height)
    block_drops = {}

    # Keep the worst drop in each square of four by four pixels
    with open(out / f"{net}.voltage.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            voltage = float(row[5])
            drop = 100.0 * ((SUPPLY - voltage) if net == "VDD" else voltage) / SUPPLY
            block = row[0].split("_load_")[0]
            if block in blocks:
                block_drops[block] = max(drop, block_drops.get(block, 0.0))
                continue
            column = int((float(row[3]) - die[0]) * pixels_per_um) // 4 * 4
            line = (map_height - 1 - int((float(row[4]) - die[1]) * pixels_per_um)) // 4 * 4
            for index in (y * width + x for y in range(line, min(line + 4, map_height))
                          for x in range(column, min(column + 4, width)) if x >= 0 and y >= 0):
                drops[index] = drop if drops[index] is None else max(drops[index], drop)

    # Fill each hardened block with the drop at its pins
    for name, box in blocks.items():
        if name not in block_drops:
            continue
        for line in range(map_height - 1 - int((box[3] - die[1]) * pixels_per_um),
                          map_height - int((box[1] - die[1]) * pixels_per_um)):
            for column in range(int((box[0] - die[0]) * pixels_per_um), int((box[2] - die[0]) * pixels_per_um)):
                if 0 <= column < width and 0 <= line < map_height and drops[line * width + column] is None:
                    drops[line * width + column] = block_drops[name]

    # Paint the map on a scale that reaches the limit or the worst drop, then a scale bar and the caption
    top = max([limit] + [drop for drop in drops if drop is not None])
    pixels = [(40, 40, 40) if drop is None else colour(drop / top) for drop in drops]
    pixels += [(0, 0, 0)] * (width * (height - map_height))
    for column in range(min(width - 20, 400)):
        for line in range(map_height + 8, map_height + 18):
            pixels[line * width + 10 + column] = colour(column / 399.0)
    write_text(pixels, width, 10, map_height + 22,
               f"DROP 0 TO {top:.2f}% OF {SUPPLY} V AT {SCALE}X PEAK, LIMIT {limit:.2f}%", 1)
    write_text(pixels, width, 10, map_height + 34, caption, 2)
    write_png(png, pixels, width, height)
    return png.stat().st_size


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--tile-stage", help="the tile's stage, if not that of --stage")
    parser.add_argument("--power", default="build/checks/power")
    parser.add_argument("--out", default="build/checks/ir")
    parser.add_argument("--pictures", default="runs")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--tile-powers", help="tile powers at the workload, in place of the power run's")
    parser.add_argument("--cluster-work", default="build/dfc_cluster", help="the cluster's flow work folder")
    parser.add_argument("--cluster-config", default="flow/dfc_cluster/config.mk", help="the cluster's bump and strap settings")
    parser.add_argument("--tile-config", default="flow/dfc_tile/config.mk", help="the tile's strap settings")
    parser.add_argument("--tile-views", default="build/cluster_tile_views", help="the tile views that the cluster read")
    arguments = parser.parse_args()
    power = pathlib.Path(arguments.power)
    vcd = power / "workload.vcd"
    results = {"dfc_tile": pathlib.Path("build/dfc_tile/results/asap7/dfc_tile/base"),
               "dfc_cluster": pathlib.Path(arguments.cluster_work) / "results/asap7/dfc_cluster/base"}
    stages = {"dfc_tile": arguments.tile_stage or arguments.stage, "dfc_cluster": arguments.stage}

    # Read the tile's M5 strap pitch, at which the cluster's map draws each tile's current along its M6 pins
    found = re.search(r"^export TILE_M5_STRAP = \S+ \S+ (\S+) \S+$", pathlib.Path(arguments.tile_config).read_text(), re.M)
    if not found:
        fail(f"no TILE_M5_STRAP width, spacing, pitch and offset in {arguments.tile_config}")
    tile_strap_pitch = found[1]

    # Read each tile's workload power from the power run
    tile_powers = {}
    result = power / "workload_dfc_tile.txt"
    summary = power / "summary.txt"
    if not vcd.exists() or not result.exists() or not summary.exists():
        fail(f"no workload activity in {power}: run make power-ratio first")
    if not summary.read_text().startswith(f"stage {stages['dfc_cluster']}, tile {stages['dfc_tile']},"):
        fail(f"the power run in {power} is not of stage {stages['dfc_cluster']} with the tile at {stages['dfc_tile']}")
    for line in result.read_text().splitlines()[1:]:
        words = line.split()
        tile_powers[words[1].rsplit("/", 1)[-1]] = float(words[3])
    if arguments.tile_powers:
        print(f"ir_map: tile powers from {arguments.tile_powers}")
        tile_powers = {words[0]: float(words[1]) for words in
                       (line.split() for line in pathlib.Path(arguments.tile_powers).read_text().splitlines()) if words}
    if sorted(tile_powers) != sorted(TILES):
        fail(f"{result} does not give all eight tiles")
    peak_tile = max(tile_powers, key=tile_powers.get)
    print(f"ir_map: tile {peak_tile} draws the most, {1e3 * tile_powers[peak_tile]:.3f} mW at the workload")

    worst = {}
    for level in arguments.levels:
        out = pathlib.Path(arguments.out) / level
        out.mkdir(parents=True, exist_ok=True)
        database = power / f"{level}_{stages[level]}.odb"
        spef = results[level] / f"{stages[level]}.spef"
        if not database.exists():
            fail(f"no copy of the {level} database in {power}")
        database_stamp = (power / f"{level}_{stages[level]}.stamp").read_text().strip()
        environment = dict(os.environ, IR_LEVEL=level, IR_DB=str(database), IR_SCALE=str(SCALE), IR_OUT=str(out),
                           IR_VCD=str(vcd), IR_SPEF=str(spef) if spef.exists() else "",
                           IR_RC_SCRIPT=f"flow/scripts/{level.removeprefix('dfc_')}_rc.tcl",
                           IR_TILE_LIBERTY=f"{arguments.tile_views}/dfc_tile_typical.lib")
        if level == "dfc_tile":
            environment["IR_SCOPE"] = f"{SCOPE}/{peak_tile}"
        else:
            environment["IR_SCOPE"] = SCOPE
            (out / "tile_powers.txt").write_text("".join(f"{tile} {tile_powers[tile]}\n" for tile in TILES))
            environment["IR_TILE_POWERS"] = str(out / "tile_powers.txt")
            environment["IR_TILE_STRAP_PITCH"] = tile_strap_pitch

            # Feed each rail at its bumps, from the flow's own list of feed points
            # The solver moves a source that lies off its rail's grid onto the nearest node without a word, so
            # every point is first checked against the straps drawn in the stage's DEF.
            def_file = results[level] / f"{stages[level]}.def"
            if not def_file.exists():
                fail(f"no DEF {def_file} to check the feed points against")
            listing = subprocess.run([sys.executable, "scripts/bump_sources.py",
                                      f"{arguments.cluster_work}/reports/asap7/dfc_cluster/base/cluster_size.txt",
                                      "--config", arguments.cluster_config, "--def", str(def_file)],
                                     capture_output=True, text=True)
            if listing.returncode != 0:
                fail(f"bump_sources.py stopped: {listing.stderr.strip()}")
            for line in listing.stderr.splitlines():
                if "lie on M8 and M9 stripes" in line:
                    print(f"ir_map: {line}")
            for net, voltage in (("VDD", SUPPLY), ("VSS", 0.0)):
                found = re.search(r"sources\.%s = \[(.*?)\n\]" % net, listing.stdout, re.S)
                points = re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', found[1]) if found else []
                if not points:
                    fail(f"bump_sources.py listed no {net} feed point")
                (out / f"{net}.vsrc").write_text("".join(f"{x},{y},1,{voltage}\n" for x, y in points))
                print(f"ir_map: {len(points)} {net} feed points on M9, at the crossings of the rail's straps under each pad")

        print(f"ir_map: analysing {level} from {database}, stamp {database_stamp}")
        with open(out / "ir_map.log", "w") as log:
            code = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "scripts/ir_map.tcl"], env=environment,
                                  stdout=log, stderr=subprocess.STDOUT).returncode
        for line in (out / "ir_map.log").read_text().splitlines():
            if line.startswith("ir_map:") or "Worstcase IR drop" in line or "Total power" in line:
                print(line)
        if code != 0 or not (out / "drop.txt").exists():
            fail(f"OpenROAD stopped on {level}, see {out / 'ir_map.log'}")

        # Draw one map a rail
        estimate = "ESTIMATE, " if not spef.exists() else ""
        for line in (out / "drop.txt").read_text().splitlines():
            net, drop = line.split()
            worst[(level, net)] = float(drop)
            caption = f"{level} {stages[level]} {database_stamp[:8]} {net} {estimate}WORST {float(drop):.3f}%"
            png = pathlib.Path(arguments.pictures) / f"ir_{level}_{stages[level]}_{net}.png"
            size = draw_map(out, net, LIMITS[level], caption, png)
            print(f"ir_map: {level} {net} worst drop {float(drop):.3f}% of {SUPPLY} V, map {png} ({size // 1024} kB)")
            if size > 200 * 1024:
                fail(f"{png} is over 200 kB")

    # Judge each level and the stack
    failed = False
    for (level, net), drop in sorted(worst.items()):
        verdict = "over" if drop > LIMITS[level] else "within"
        failed |= drop > LIMITS[level]
        print(f"ir_map: {level} {net} {drop:.3f}% is {verdict} its {LIMITS[level]}% at {SCALE} times peak")
    if set(arguments.levels) == set(LIMITS):
        for net in ("VDD", "VSS"):
            stack = worst[("dfc_tile", net)] + worst[("dfc_cluster", net)]
            failed |= stack > STACK_LIMIT
            print(f"ir_map: {net} stack {stack:.3f}% against {STACK_LIMIT}%")
    else:
        print("ir_map: the stack is not added up, since only some levels ran")
    if failed:
        fail("drop over its limit")
    print("ir_map: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
