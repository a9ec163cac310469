#!/usr/bin/env python3
# Bump feed points for the cluster's drop analysis

import argparse
import math
import sys

PAD = 20.0

parser = argparse.ArgumentParser()
parser.add_argument("size_record", help="the cluster's sizing record, cluster_size.txt")
parser.add_argument("--config", default="flow/dfc_cluster/config.mk")
arguments = parser.parse_args()

# Read the lattice and straps from the cluster's settings, and the die from its sizing record
settings = {}
for line in open(arguments.config):
    words = line.split()
    if len(words) > 3 and words[0] == "export" and words[2] == "=":
        settings[words[1]] = words[3:]
PITCH = float(settings["CLUSTER_BUMP_PITCH"][0])
OFFSET = float(settings["CLUSTER_BUMP_OFFSET"][0])
strap_width, strap_spacing, strap_pitch = (float(value) for value in settings["CLUSTER_BUMP_STRAP"])
if abs(PITCH / strap_pitch - round(PITCH / strap_pitch)) > 1e-6:
    sys.exit(f"bump_sources: strap pitch {strap_pitch} does not divide the bump pitch {PITCH}")
STRAP_CENTRE = strap_spacing / 2 + strap_width / 2
record = dict(line.split() for line in open(arguments.size_record) if line.strip())
width = float(record["die_width"])
height = float(record["die_height"])


# Centres of a rail's straps that lie wholly under a pad centred at position
def straps_under_pad(position, net):
    side = -STRAP_CENTRE if net == "VDD" else STRAP_CENTRE
    step = math.ceil((strap_width / 2 - PAD / 2 - side) / strap_pitch - 1e-9)
    centres = []
    while side + step * strap_pitch + strap_width / 2 <= PAD / 2 + 1e-9:
        centres.append(position + side + step * strap_pitch)
        step += 1
    return centres


# List a point at every crossing of the bump's own M9 and M8 straps under its pad
sources = {"VDD": [], "VSS": []}
bumps = 0
column = 0
while OFFSET + column * PITCH + PAD / 2 <= width:
    row = 0
    while OFFSET + row * PITCH + PAD / 2 <= height:
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        for x in straps_under_pad(OFFSET + column * PITCH, net):
            for y in straps_under_pad(OFFSET + row * PITCH, net):
                sources[net].append('["M9", %.2f, %.2f]' % (x, y))
        bumps += 1
        row += 1
    column += 1

# Print the table for signoff/dfc_cluster.toml
print("[power]")
for net in ("VDD", "VSS"):
    print("sources.%s = [" % net)
    for first in range(0, len(sources[net]), 4):
        print("    " + ", ".join(sources[net][first:first + 4]) + ",")
    print("]")
print("%d bumps of each rail, %d feed points each" % (bumps // 2, len(sources["VDD"])), file=sys.stderr)
