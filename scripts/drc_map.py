#!/usr/bin/env python3
# ============================================================================
# drc_map.py : router violations by region, layer and type
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--side", type=float, default=369.36)
parser.add_argument("--bins", type=int, default=8)
args = parser.parse_args()

# Report entries
entry = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)")
kinds = collections.Counter()
layers = collections.Counter()
grid = collections.Counter()
kind = None
count = 0
with open(args.report) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = entry.search(line)
        if not match:
            continue
        if kind is None:
            sys.exit(f"drc_map: bbox without a type: {line.strip()}")
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        column = min(args.bins - 1, int(x / args.side * args.bins))
        row = min(args.bins - 1, int(y / args.side * args.bins))
        kinds[kind] += 1
        layers[match.group(5)] += 1
        grid[(column, row)] += 1
        count += 1
        kind = None

if count == 0:
    sys.exit("drc_map: no violation read")

# Summary
print(f"{count} violations in {args.report}")
print("by type:  " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()))
print("by layer: " + ", ".join(f"{k} {v}" for k, v in layers.most_common()))

# Map, north at the top
step = args.side / args.bins
print(f"by region ({step:.1f} um squares, north at the top):")
for row in reversed(range(args.bins)):
    cells = " ".join(f"{grid[(column, row)]:6d}" for column in range(args.bins))
    print(f"  y {row * step:6.1f}  {cells}")
print("  x        " + " ".join(f"{column * step:6.1f}" for column in range(args.bins)))
