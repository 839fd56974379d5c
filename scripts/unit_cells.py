#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit instance, with flops, macros and the threshold-voltage mix."""

import argparse
import collections
import re

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def unit_of(name):
    """The unit's name without generate indices, and its instance path."""
    path = name.lstrip("\\").split(".")[:-1]
    kept = []
    for level in path:
        kept.append(level)
        if level.startswith("u_"):
            break
    if not kept:
        return "(top)", "(top)"
    instance = ".".join(kept)
    return re.sub(r"\[\d+\]", "", instance), instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    cells = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    copies = collections.defaultdict(set)
    flavours = collections.Counter()
    for master, name in INSTANCE.findall(text):
        if master == "module":
            continue
        unit, instance = unit_of(name)
        copies[unit].add(instance)
        vt = VT_SUFFIX.search(master)
        if not vt:
            macros[unit] += 1
            continue
        cells[unit] += 1
        flavours[VT_NAMES[vt.group(1)]] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1

    total = sum(cells.values())
    print(f"{'unit':32} {'copies':>6} {'cells':>8} {'per copy':>9} {'flops':>7} {'macros':>6}")
    for unit in sorted(set(cells) | set(macros), key=lambda unit: -cells[unit]):
        count = len(copies[unit])
        print(f"{unit:32} {count:6d} {cells[unit]:8d} {cells[unit] / count:9.0f} {flops[unit]:7d} {macros[unit]:6d}")
    print(f"{'total':32} {'':6} {total:8d} {'':9} {sum(flops.values()):7d} {sum(macros.values()):6d}")
    print()
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour:5} {count:8d} {100.0 * count / total:6.1f}%")


if __name__ == "__main__":
    main()
