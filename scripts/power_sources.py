#!/usr/bin/env python3
"""Write sign-off's supply feed points from the M9 straps of a routed DEF."""

import argparse
import re
import sys

# The die's bumps: one row every 40 um for each rail, each a 16 um pad over an M9 strap. The ground
# rows sit half a pitch from the supply rows, so that neighbouring pads are 28 um apart. A pad is entered as five points along its strap, since M9 is thin enough that one
# point at the pad's centre would overstate the drop.
BUMP_PITCH = 40.0
PAD_LENGTH = 16.0
POINTS_PER_PAD = 5

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

units = None
die_height = None
straps = {}
net = None
in_special = False
with open(args.def_file) as layout:
    for line in layout:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", text)]
            die_height = (numbers[3] - numbers[1]) / units
        elif text.startswith("SPECIALNETS"):
            in_special = True
        elif text.startswith("END SPECIALNETS"):
            break
        elif in_special and text.startswith("- "):
            net = text.split()[1]
        elif in_special and " M9 " in f" {text} " and "STRIPE" in text:
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            (x0, y0), (x1, y1) = points[:2]
            if x0 != x1:
                sys.exit(f"power_sources: M9 strap of {net} is not vertical: {text}")
            straps.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))

if units is None or die_height is None:
    sys.exit("power_sources: no UNITS or DIEAREA in the DEF")
for supply in ("VDD", "VSS"):
    if not straps.get(supply):
        sys.exit(f"power_sources: no M9 strap on {supply}")

step = PAD_LENGTH / (POINTS_PER_PAD - 1)
supply_rows = int((die_height - PAD_LENGTH) // BUMP_PITCH) + 1
first_row = die_height / 2 - (supply_rows - 1) * BUMP_PITCH / 2
row_centres = {"VDD": [first_row + row * BUMP_PITCH for row in range(supply_rows)]}
row_centres["VSS"] = [centre + BUMP_PITCH / 2 for centre in [first_row - BUMP_PITCH] + row_centres["VDD"]]
row_centres["VSS"] = [c for c in row_centres["VSS"] if PAD_LENGTH / 2 <= c <= die_height - PAD_LENGTH / 2]

lines = [
    "# Supply feed points under the die's bumps, written by scripts/power_sources.py from the routed DEF",
    "[power]",
]
for supply in ("VDD", "VSS"):
    points = []
    for x, bottom, top in sorted(straps[supply]):
        for centre in row_centres[supply]:
            for index in range(POINTS_PER_PAD):
                y = centre - PAD_LENGTH / 2 + index * step
                if not bottom <= y <= top:
                    sys.exit(f"power_sources: point {x:.3f}, {y:.3f} lies off the {supply} strap")
                points.append(f'["M9", {x:.3f}, {y:.3f}]')
    lines.append(f"sources.{supply} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
    print(f"power_sources: {supply} {len(straps[supply])} straps, {len(row_centres[supply])} bumps each, {len(points)} points")

with open(args.output, "w") as output:
    output.write("\n".join(lines) + "\n")
