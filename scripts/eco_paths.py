#!/usr/bin/env python3
"""Failing endpoints of an ECO timing report, by scene, clock, unit and cause."""

import argparse
import collections
import csv
import re
import sys

UNITS = [
    (re.compile(r"^g_engine\[\d+\]\.u_engine\.u_fold\.u_adder\."), "engine adder"),
    (re.compile(r"^g_engine\[\d+\]\.u_engine\."), "merge engine"),
    (re.compile(r"^g_lane\[\d+\]\.u_mult_lane\."), "multiplier lane"),
    (re.compile(r"^u_sorter\."), "sorter"),
    (re.compile(r"^u_distributor\."), "distributor"),
    (re.compile(r"^u_sequencer\."), "sequencer"),
    (re.compile(r"^u_loader\."), "operand loader"),
    (re.compile(r"^u_pair_gen\."), "pair generator"),
    (re.compile(r"^u_packer\."), "result packer"),
    (re.compile(r"^u_regs\."), "registers"),
    (re.compile(r"^g_set\."), "operand banks"),
]
MEMORY = re.compile(r"(^|\.)u_(ram|memory|macro)|fakeram|/(DO|rd_out|dout)")
HEAD = re.compile(r"\.u_(prefetch|leaf|head)|prefetch|leaf")


def unit(pin):
    if "/" not in pin:
        return "port"
    for pattern, name in UNITS:
        if pattern.search(pin):
            return name
    return "top"


def cause(start, end):
    if "/" not in start or "/" not in end:
        return "ports"
    start_unit, end_unit = unit(start), unit(end)
    if MEMORY.search(start):
        return "memory read to the merge heads" if end_unit == "merge engine" and HEAD.search(end) else "memory read"
    if "sorter" in (start_unit, end_unit):
        return "sorter stages"
    if "engine adder" in (start_unit, end_unit):
        return "adder"
    if start_unit == "distributor":
        return "distributor fan-out"
    return f"others ({start_unit} to {end_unit})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("failing", help="failing.tsv of the ECO timing report")
    args = parser.parse_args()

    with open(args.failing, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["scene", "side", "group", "slack_ps", "start", "end"]:
            sys.exit(f"{args.failing}: unexpected columns {reader.fieldnames}")
        rows = list(reader)

    groups = collections.OrderedDict()
    for row in rows:
        try:
            slack = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"{args.failing}: unreadable slack {row['slack_ps']!r}")
        side = {"max": "setup", "min": "hold"}.get(row["side"])
        if side is None:
            sys.exit(f"{args.failing}: unknown side {row['side']!r}")
        keys = [
            ("clock", row["group"]),
            ("unit", unit(row["end"])),
            ("cause", cause(row["start"], row["end"])),
        ]
        for kind, name in keys:
            figures = groups.setdefault((row["scene"], side, kind, name), [0, 0.0, 0.0])
            figures[0] += 1
            figures[1] = min(figures[1], slack)
            figures[2] += slack

    print(f"{len(rows)} failing endpoints in {args.failing}")
    print(f"{'scene':<12} {'check':<6} {'by':<6} {'name':<44} {'ends':>6} {'WNS ps':>8} {'TNS ps':>9}")
    for (scene, side, kind, name), (count, worst, total) in groups.items():
        print(f"{scene:<12} {side:<6} {kind:<6} {name:<44} {count:>6} {worst:>8.1f} {total:>9.1f}")

    ports = [row for row in rows if "/" not in row["start"] or "/" not in row["end"]]
    print(f"{len(ports)} failing endpoints on port paths")
    for row in ports:
        print(f"  {row['scene']} {row['side']} {row['slack_ps']} ps {row['start']} -> {row['end']}")


if __name__ == "__main__":
    main()
