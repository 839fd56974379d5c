#!/usr/bin/env python3
"""Write a copy of a Liberty file without its power tables; timing and all else stay as they are."""

import argparse
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
GROUP_START = re.compile(r"^[ \t]*(" + "|".join(POWER_GROUPS) + r")\s*\([^)]*\)\s*\{", re.M)
LEAKAGE_LINE = re.compile(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", re.M)


def group_end(text, start):
    depth = 0
    quoted = False
    position = start
    while position < len(text):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif char == "\\" and quoted:
            position += 1
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError(f"group at offset {start} is not closed")


def strip(text):
    kept = []
    position = 0
    removed = 0
    for match in GROUP_START.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.start())
        if text[end:end + 1] == "\n":
            end += 1
        kept.append(text[position:match.start()])
        position = end
        removed += 1
    kept.append(text[position:])
    text, leakage = LEAKAGE_LINE.subn("", "".join(kept))
    return text, removed, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    text, groups, leakage = strip(text)
    if groups == 0 and leakage == 0:
        sys.exit(f"{arguments.source}: no power tables found")
    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"{arguments.target}: {groups} power groups and {leakage} leakage values removed")


if __name__ == "__main__":
    main()
