#!/usr/bin/env python3
"""Compare two LEF abstracts of one block in outline, pins and supply pins; obstructions are left out."""

import argparse
import re
import sys


def read_abstract(path):
    macro = None
    figures = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as lef:
        for raw in lef:
            line = raw.strip().rstrip(";").strip()
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
                continue
            if macro is None:
                continue
            if words[0] == "OBS":
                in_obs = True
                continue
            if in_obs:
                if words[0] == "END" and len(words) == 1:
                    in_obs = False
                continue
            if words[0] in ("SIZE", "CLASS", "ORIGIN", "SYMMETRY", "FOREIGN") and pin is None:
                figures[words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
                figures[("pin", pin)] = []
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                figures[("pin", pin)].sort()
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE", "SHAPE"):
                figures[("pin", pin)].append(" ".join(words))
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                figures[("pin", pin)].append("%s %s" % (layer, " ".join("%.3f" % value for value in numbers)))
    if macro is None:
        raise ValueError("%s: no MACRO" % path)
    return macro, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    try:
        reference_name, reference = read_abstract(args.reference)
        candidate_name, candidate = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print("compare_abstracts: cannot read: %s" % error)
        return 1

    differences = 0
    if reference_name != candidate_name:
        print("FAIL macro       %s against %s" % (candidate_name, reference_name))
        differences += 1
    for key in ("SIZE", "CLASS", "ORIGIN"):
        if reference.get(key) != candidate.get(key):
            print("FAIL outline     %s %s against %s" % (key, candidate.get(key), reference.get(key)))
            differences += 1
    pins = sorted({key[1] for key in list(reference) + list(candidate) if isinstance(key, tuple)})
    supply = 0
    for name in pins:
        theirs = reference.get(("pin", name))
        ours = candidate.get(("pin", name))
        if theirs is None or ours is None:
            print("FAIL pins        %s is only in %s" % (name, args.reference if ours is None else args.candidate))
            differences += 1
        elif theirs != ours:
            kind = "supply_pins" if any(item.startswith("USE POWER") or item.startswith("USE GROUND") for item in theirs) else "pins"
            print("FAIL %-11s %s differs in %d shapes or properties" % (kind, name, len(set(theirs) ^ set(ours))))
            differences += 1
        elif any(item.startswith("USE POWER") or item.startswith("USE GROUND") for item in theirs):
            supply += 1
    if differences == 0:
        print("PASS outline     SIZE %s" % reference.get("SIZE"))
        print("PASS pins        %d pins with the same shapes, %d of them supply pins" % (len(pins), supply))
    print("compare_abstracts: %d differences" % differences)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
