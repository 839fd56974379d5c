#!/usr/bin/env python3
"""Functional ECO: find the registers whose next state differs between two synthesized netlists, and
write the patched netlist's fan-in cones of those registers as edits for the routed database.

Registers match by name, less the cell-type suffix that synthesis appends ($_SDFF_PP0_ and the like).
Both netlists are simulated on the same random values of every register output, macro output and
input port, so a register whose input differs in any vector has changed. The cone of each changed
input is copied from the patched netlist down to register outputs, macro outputs and ports, which the
edits find in the routed database by name.
"""
import argparse
import gzip
import hashlib
import json
import random
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")


def fail(message):
    sys.exit(f"eco_cones: {message}")


# Liberty functions of the combinational cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            direction = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    direction = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(inputs):
        return None
    # Python's ~ and its order of ~, &, ^ and | match Liberty's; the mask drops the sign of ~
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v[{match.group(0)!r}]", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# Structural Verilog as the synthesis and the router write it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01]|\d+|[().,;\[\]:]|\S")


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    ports = {}
    instances = {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                if width:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = token
                else:
                    ports[name] = token
            position = end + 1
        elif token in ("module", "wire", "assign"):
            if token == "assign":
                fail(f"{path}: assign statements are not read")
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            position += 1
        elif position + 2 < len(tokens) and tokens[position + 2] == "(":
            master, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{path}: unexpected {tokens[position]} in {name}")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    fail(f"{path}: unexpected {tokens[position + 2]} at {name}/{pin}")
                if tokens[position + 3] == ")":
                    position += 4
                    continue
                if tokens[position + 3] == "{":
                    end = tokens.index("}", position + 3)
                    bits = [net for net in tokens[position + 4:end] if net != ","]
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                    position = end + 2
                    continue
                pins[pin] = tokens[position + 3]
                if tokens[position + 4] != ")":
                    fail(f"{path}: a connection of {name}/{pin} is not a single net")
                position += 5
            instances[name] = (master, pins)
            position += 2
        else:
            fail(f"{path}: cannot read from {token!r}")
    return ports, instances


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None and not master.startswith("fakeram"):
                fail(f"{path}: no Liberty cell {master}")
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if SEQUENTIAL.match(master):
                key = register_name(name)
                if key in self.registers:
                    fail(f"{path}: two registers named {key}")
                self.registers[key] = name

    def is_output(self, master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        if pin not in self.library[master]["inputs"] and re.sub(r"\[\d+\]$", "", pin) != pin:
            fail(f"{master}/{pin}: a bus pin of a cell")
        cell = self.library[master]
        return pin in cell["outputs"] or pin not in cell["inputs"]

    def is_leaf(self, name):
        return SEQUENTIAL.match(self.instances[name][0]) is not None

    def leaf_key(self, net):
        """What a net is named by in both netlists, if it is a cone's leaf."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master.startswith("fakeram"):
            return ("macro", name, pin)
        if self.is_leaf(name):
            return ("register", register_name(name), pin)
        if master.startswith("TIEHI"):
            return ("constant", "1'b1")
        if master.startswith("TIELO"):
            return ("constant", "1'b0")
        return None

    def simulate(self):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    values[current] = leaf_value(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                cell = self.library[master]
                missing = [pins[input_pin] for input_pin in cell["inputs"]
                           if input_pin in pins and pins[input_pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {input_pin: values[pins[input_pin]] for input_pin in cell["inputs"] if input_pin in pins}
                for output in cell["outputs"]:
                    if output in pins:
                        values[pins[output]] = evaluate(master, cell, output, inputs)
                stack.pop()
            return values[net]

        return value


def leaf_value(key):
    if key[0] == "constant":
        return MASK if key[1] == "1'b1" else 0
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


def evaluate(master, cell, output, inputs):
    compiled = cell.setdefault("compiled", {})
    if output not in compiled:
        compiled[output] = compile_function(cell["outputs"][output], cell["inputs"])
        if compiled[output] is None:
            fail(f"{master}/{output}: function {cell['outputs'][output]!r} is not combinational")
    return compiled[output](inputs)


def endpoints(design):
    """Every input of a register or macro but its clock, and every output port, by name."""
    points = {}
    for name, (master, pins) in design.instances.items():
        if not SEQUENTIAL.match(master):
            continue
        key = register_name(name) if not master.startswith("fakeram") else name
        for pin, net in pins.items():
            if design.is_output(master, pin) or pin in ("CLK", "clk"):
                continue
            points[(key, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def copy_cone(design, net, cells, order):
    """Cells of the cone behind net, leaves aside, in the order in which they can be placed."""
    if design.leaf_key(net) is not None:
        return
    name, _ = design.driver[net]
    if name in cells:
        return
    cells.add(name)
    master, pins = design.instances[name]
    for pin in design.library[master]["inputs"]:
        if pin in pins:
            copy_cone(design, pins[pin], cells, order)
    order.append(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--prefix", default="fix1_")
    parser.add_argument("--tcl", required=True, help="edits for the routed database")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(args.lib)
    released = Design(args.released, library)
    patched = Design(args.patched, library)
    routed_ports, routed = read_netlist(args.routed)
    routed_registers = {}
    for name, (master, _) in routed.items():
        if SEQUENTIAL.match(master):
            routed_registers[register_name(name)] = name

    # Registers and ports on both sides
    old_points = endpoints(released)
    new_points = endpoints(patched)
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        fail(f"endpoints differ: only released {only_old[:5]}, only patched {only_new[:5]}")

    # Simulation on the same leaf values
    old_value = released.simulate()
    new_value = patched.simulate()
    changed = []
    for point in sorted(old_points):
        if old_value(old_points[point]) != new_value(new_points[point]):
            changed.append(point)
    if not changed:
        fail("no register's next state differs between the netlists")

    # Cones of the changed inputs, from the patched netlist
    report = {"changed": [], "cells": [], "leaves": []}
    lines = ["# Generated by scripts/eco_cones.py: the patched cones, as edits of the routed database", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set eco_cells {}")
    lines.append("set eco_endpoints {}")
    new_net = {}
    count = 0

    def routed_net(net):
        """Tcl that gives the routed database's net for a net of the patched netlist."""
        nonlocal count
        key = patched.leaf_key(net)
        if key is None:
            if net not in new_net:
                new_net[net] = f"{args.prefix}net{len(new_net)}"
                lines.append(f"odb::dbNet_create $block {new_net[net]}")
            return f"[$block findNet {new_net[net]}]"
        report["leaves"].append(list(key))
        if key[0] == "port":
            return f"[[$block findBTerm {{{key[1]}}}] getNet]"
        if key[0] == "register":
            if key[1] not in routed_registers:
                fail(f"register {key[1]} is not in the routed netlist")
            return f"[[[$block findInst {{{routed_registers[key[1]]}}}] findITerm {key[2]}] getNet]"
        if key[0] == "macro":
            return f"[[[$block findInst {{{key[1]}}}] findITerm {key[2]}] getNet]"
        fail(f"the cone reads a constant ({net}), which the edits do not place")

    for point in changed:
        key, pin = point
        if key == "port":
            fail(f"output port {pin} changed, which the edits do not rewire")
        net = new_points[point]
        cells = set()
        order = []
        copy_cone(patched, net, cells, order)
        target = routed_registers.get(key, key)
        if target not in routed:
            fail(f"{key} is not in the routed netlist")
        report["changed"].append({"register": key, "pin": pin, "routed": target,
                                  "released_cell": released.instances[released.registers.get(key, key)][0],
                                  "patched_cell": patched.instances[patched.registers.get(key, key)][0],
                                  "cone": [[name, patched.instances[name][0]] for name in order]})
        lines.append("")
        lines.append(f"# {key}/{pin}: {len(order)} cells")
        for name in order:
            master, pins = patched.instances[name]
            instance = f"{args.prefix}{len(report['cells'])}"
            report["cells"].append([instance, name, master])
            lines.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {master}] {instance}]")
            lines.append("lappend eco_cells $inst")
            for cell_pin, cell_net in pins.items():
                lines.append(f"[$inst findITerm {cell_pin}] connect {routed_net(cell_net)}")
        lines.append(f"set iterm [[$block findInst {{{target}}}] findITerm {pin}]")
        lines.append("lappend eco_endpoints [list $iterm [$iterm getNet]]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {routed_net(net)}")

    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"eco_cones: {len(old_points)} register and port inputs compared on {WIDTH} vectors, "
          f"{len(changed)} changed, {len(report['cells'])} cells to copy")
    for entry in report["changed"]:
        print(f"eco_cones: changed {entry['register']}/{entry['pin']} ({entry['released_cell']} -> "
              f"{entry['patched_cell']}), cone of {len(entry['cone'])}: "
              + " ".join(f"{name} ({master})" for name, master in entry["cone"]))


if __name__ == "__main__":
    main()
