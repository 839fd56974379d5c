#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"not ports of {header.group(1)}: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text):
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2).replace("wire", "", 1) + port + ";", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    if text.count("endmodule") != 1:
        sys.exit(f"{arguments.source}: expected one flat module")
    with open(arguments.target, "w") as handle:
        handle.write(drop_ports(text, arguments.ports))


if __name__ == "__main__":
    main()
