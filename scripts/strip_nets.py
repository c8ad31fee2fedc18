#!/usr/bin/env python3
# ============================================================================
# strip_nets.py : nets with wiring beside the notch
# ============================================================================

"""Lists the nets of a routed DEF whose wires or vias, on any layer, reach
the strip between the core and the notch, one name a line as the DEF writes
it. The strip is kept out of routing on M2 to M7 (flow/lib.tcl), so these
nets are routed again."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--margin", type=float, required=True, help="core margin, um")
parser.add_argument("--spacing", type=float, default=0.0, help="reach inside the core, um")
arguments = parser.parse_args()

units = None
inner = None
nets = set()
in_nets = False
name = None
segment = re.compile(r"(?:ROUTED|NEW) (M\d+)\s+(.*)")
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

with open(arguments.def_file) as source:
    for line in source:
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            continue
        # The notch corner is the outline's one point off the bounding box
        if inner is None:
            if line.startswith("DIEAREA"):
                corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                notch = [(x, y) for x, y in corners
                         if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))]
                if len(notch) != 1:
                    sys.exit("strip_nets.py: the outline has no single notch corner")
                inner = min(notch[0]) - round((arguments.margin + arguments.spacing) * units)
            continue
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            continue
        match = segment.search(line)
        if not match:
            continue
        # A via is written on its bottom layer, so its cuts count here
        x = y = None
        for text_x, text_y in point.findall(match.group(2)):
            x = x if text_x == "*" else int(text_x)
            y = y if text_y == "*" else int(text_y)
            if x > inner and y > inner:
                nets.add(name)

if units is None or inner is None:
    sys.exit("strip_nets.py: no UNITS or DIEAREA line in " + arguments.def_file)
print("\n".join(sorted(nets)))
