#!/usr/bin/env python3
"""Holds an ECO round's routed DEF to the base revision's supply grid, supply pins and macros."""

import argparse
import bisect
import collections
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINPROPERTIES", "BLOCKAGES",
    "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS",
}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_ATTRIBUTES = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO",
                        "PROPERTY", "GENERATE", "FOREIGN"}
PIN_ATTRIBUTES = {"SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "MUSTJOIN", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                  "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
                  "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}
NET_ATTRIBUTES = {"USE", "SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE",
                  "PROPERTY"}


class LayoutError(Exception):
    pass


class Lines:
    def __init__(self, path, handle):
        self.path = path
        self.numbered = enumerate(handle, 1)
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        self.number, line = next(self.numbered)
        return self.number, line

    def fail(self, message, number=None):
        raise LayoutError(f"{self.path}:{number or self.number}: {message}")


class Tokens:
    def __init__(self, lines, statement):
        self.lines = lines
        self.items = []
        self.starts = []
        self.numbers = []
        for number, text in statement:
            self.starts.append(len(self.items))
            self.numbers.append(number)
            self.items.extend(text.replace(";", " ; ").split())
        if self.items[-1] != ";":
            self.fail("statement does not end with ';'")
        self.items.pop()
        self.position = 0

    def fail(self, message):
        index = bisect.bisect_right(self.starts, min(self.position, len(self.items) - 1)) - 1
        self.lines.fail(message, self.numbers[max(index, 0)])

    def done(self):
        return self.position >= len(self.items)

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self):
        if self.done():
            self.fail("statement ends too early")
        self.position += 1
        return self.items[self.position - 1]

    def expect(self, word):
        found = self.take()
        if found != word:
            self.position -= 1
            self.fail(f"expected '{word}', found '{found}'")

    def integer(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.position -= 1
            self.fail(f"expected a number, found '{word}'")

    def point(self, previous=None):
        self.expect("(")
        values = []
        while self.peek() != ")":
            if self.peek() == "*" and previous is not None and len(values) < 2:
                self.take()
                values.append(previous[len(values)])
            else:
                values.append(self.integer())
        self.take()
        if len(values) not in (2, 3):
            self.fail(f"a point has {len(values)} values")
        return tuple(values)

    def skip_attribute(self):
        while not self.done() and self.peek() != "+":
            self.take()


class Layout:
    def __init__(self):
        self.units = None
        self.via_definitions = {}
        self.macros = {}
        self.supply_pins = {}
        self.wiring = {}
        self.declared = {}
        self.counted = {}


def statements(lines, section):
    pending = []
    for number, line in lines:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not pending:
            if text.startswith("END"):
                if text.split() != ["END", section]:
                    lines.fail(f"'{text}' inside {section}")
                return
            if not text.startswith("-"):
                lines.fail(f"'{text[:40]}' does not start a statement of {section}")
        semicolon = text.find(";")
        if semicolon >= 0 and semicolon != len(text) - 1:
            lines.fail("text after ';'")
        pending.append((number, text))
        if semicolon >= 0:
            yield pending
            pending = []
    raise LayoutError(f"{lines.path}: the file ends inside {section}")


def section_count(lines, words):
    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
        lines.fail(f"'{' '.join(words)}' is not a section header")
    return int(words[1])


# Section readers

def read_vias(lines, layout):
    count = 0
    for statement in statements(lines, "VIAS"):
        tokens = Tokens(lines, statement)
        tokens.expect("-")
        name = tokens.take()
        layout.via_definitions[name] = " ".join(tokens.items[tokens.position:])
        count += 1
    return count


def read_components(lines, layout, masters, macro_names):
    count = 0
    for statement in statements(lines, "COMPONENTS"):
        count += 1
        words = statement[0][1].split(None, 3)
        if len(words) < 3:
            lines.fail("a component without a master", statement[0][0])
        if words[2] not in masters and words[1] not in macro_names:
            continue
        tokens = Tokens(lines, statement)
        tokens.position = 3
        status, place, orientation = "UNPLACED", None, None
        while not tokens.done():
            tokens.expect("+")
            keyword = tokens.take()
            if keyword in PLACEMENTS:
                status = keyword
                place = tokens.point()
                orientation = tokens.take()
                if orientation not in ORIENTATIONS:
                    tokens.fail(f"'{orientation}' is not an orientation")
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword in COMPONENT_ATTRIBUTES:
                tokens.skip_attribute()
            else:
                tokens.fail(f"unknown component attribute '{keyword}'")
        layout.macros[words[1]] = (words[2], status, place, orientation)
    return count


def transform(point, origin, orientation):
    x, y = point[0], point[1]
    x, y = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]
    return (origin[0] + x, origin[1] + y)


def read_pins(lines, layout, supply_nets):
    count = 0
    for statement in statements(lines, "PINS"):
        count += 1
        tokens = Tokens(lines, statement)
        tokens.expect("-")
        name = tokens.take()
        net = None
        ports = [[[], None]]
        while not tokens.done():
            tokens.expect("+")
            keyword = tokens.take()
            if keyword == "NET":
                net = tokens.take()
            elif keyword == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                kind = keyword.lower()
                target = tokens.take()
                options = []
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    options.append(tokens.take())
                    options.append(tokens.integer())
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point(points[-1] if points else None))
                wanted = {"layer": 2, "via": 1}.get(kind, 3)
                if len(points) < wanted or (kind != "polygon" and len(points) != wanted):
                    tokens.fail(f"a pin {kind} with {len(points)} points")
                ports[-1][0].append((kind, target, tuple(options), points))
            elif keyword in PLACEMENTS:
                place = tokens.point()
                orientation = tokens.take()
                if orientation not in ORIENTATIONS:
                    tokens.fail(f"'{orientation}' is not an orientation")
                ports[-1][1] = (keyword, place, orientation)
            elif keyword in PIN_ATTRIBUTES:
                tokens.skip_attribute()
            else:
                tokens.fail(f"unknown pin attribute '{keyword}'")
        if net not in supply_nets:
            continue

        # Shapes in die coordinates, so that a pin written from another origin still compares
        shapes = collections.Counter()
        for port_shapes, placement in ports:
            origin, orientation = ((0, 0), "N") if placement is None else placement[1:]
            for kind, target, options, points in port_shapes:
                placed = [transform(point, origin, orientation) for point in points]
                if kind == "layer":
                    (x1, y1), (x2, y2) = placed
                    placed = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
                shapes[(kind, target, options, tuple(placed))] += 1
        layout.supply_pins[name] = (net, shapes)
    return count


def read_wiring(tokens, wiring):
    while True:
        layer = tokens.take()
        width = tokens.integer()
        shape, style, mask = "", None, None
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE", "MASK"):
            tokens.take()
            keyword = tokens.take()
            if keyword == "SHAPE":
                shape = tokens.take()
            elif keyword == "STYLE":
                style = tokens.integer()
            else:
                mask = tokens.integer()
        if tokens.peek() != "(":
            tokens.fail(f"a {layer} path without a start point")
        previous = None
        point_mask = None
        via_last = False
        added = False
        while tokens.peek() not in ("NEW", "+", None):
            word = tokens.peek()
            if word == "(":
                via_last = False
                point = tokens.point(previous)
                if previous is not None:
                    ends = tuple(sorted((previous, point)))
                    segment_mask = mask if point_mask is None else point_mask
                    wiring[("wire", layer, width, shape, style, segment_mask) + ends] += 1
                    added = True
                previous = point
                point_mask = None
            elif word == "MASK":
                tokens.take()
                point_mask = tokens.integer()
            else:
                via = tokens.take()
                if via_last or via in (")", "*") or via.lstrip("-").isdigit():
                    tokens.position -= 1
                    tokens.fail(f"'{via}' is neither a point nor a via after a point")
                orientation = tokens.take() if tokens.peek() in ORIENTATIONS else None
                array = None
                if tokens.peek() == "DO":
                    tokens.take()
                    columns = tokens.integer()
                    tokens.expect("BY")
                    rows = tokens.integer()
                    tokens.expect("STEP")
                    array = (columns, rows, tokens.integer(), tokens.integer())
                wiring[("via", via, previous[0], previous[1], orientation, point_mask, array)] += 1
                point_mask = None
                via_last = True
                added = True

        # A lone point still counts, so that it can't vanish unseen
        if not added:
            wiring[("wire", layer, width, shape, style, mask, previous, previous)] += 1
        if tokens.peek() != "NEW":
            return
        tokens.take()


def read_special_nets(lines, layout, supply_nets):
    count = 0
    for statement in statements(lines, "SPECIALNETS"):
        count += 1
        words = statement[0][1].split(None, 2)
        if len(words) < 2:
            lines.fail("a special net without a name", statement[0][0])
        if words[1] not in supply_nets:
            continue
        tokens = Tokens(lines, statement)
        tokens.position = 2
        wiring = layout.wiring.setdefault(words[1], collections.Counter())

        # Connections, then wiring and attributes
        while tokens.peek() == "(":
            while tokens.take() != ")":
                pass
        while not tokens.done():
            tokens.expect("+")
            keyword = tokens.take()
            if keyword in ("ROUTED", "FIXED", "COVER"):
                read_wiring(tokens, wiring)
            elif keyword == "SHIELD":
                tokens.take()
                read_wiring(tokens, wiring)
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens.take()
                mask = None
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.position += 2
                    mask = tokens.integer()
                points = []
                while tokens.peek() == "(":
                    points.append(tokens.point(points[-1] if points else None))
                if len(points) < 2 or (keyword == "RECT" and len(points) != 2):
                    tokens.fail(f"a {keyword} with {len(points)} points")
                wiring[(keyword.lower(), layer, mask, tuple(points))] += 1
            elif keyword == "VIA":
                via = tokens.take()
                orientation = tokens.take() if tokens.peek() in ORIENTATIONS else None
                if tokens.peek() != "(":
                    tokens.fail(f"via {via} without a place")
                while tokens.peek() == "(":
                    point = tokens.point()
                    wiring[("via", via, point[0], point[1], orientation, None, None)] += 1
            elif keyword in NET_ATTRIBUTES:
                tokens.skip_attribute()
            else:
                tokens.fail(f"unknown special net attribute '{keyword}'")
    return count


def skip_section(lines, section):
    closing = "ENDEXT" if section == "BEGINEXT" else f"END {section}"
    for _, line in lines:
        if " ".join(line.split()) == closing:
            return
    raise LayoutError(f"{lines.path}: the file ends inside {section}")


def read_layout(path, supply_nets, masters, macro_names):
    layout = Layout()
    readers = {
        "VIAS": lambda lines: read_vias(lines, layout),
        "COMPONENTS": lambda lines: read_components(lines, layout, masters, macro_names),
        "PINS": lambda lines: read_pins(lines, layout, supply_nets),
        "SPECIALNETS": lambda lines: read_special_nets(lines, layout, supply_nets),
    }
    needed = {"COMPONENTS", "PINS", "SPECIALNETS"}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = Lines(path, handle)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "UNITS":
                    if len(words) != 5 or words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or not words[3].isdigit():
                        lines.fail(f"'{line.strip()}' is not a units statement")
                    layout.units = int(words[3])
                elif keyword in readers:
                    if keyword in layout.declared:
                        lines.fail(f"a second {keyword} section")
                    layout.declared[keyword] = section_count(lines, words)
                    layout.counted[keyword] = readers[keyword](lines)
                    if layout.counted[keyword] != layout.declared[keyword]:
                        lines.fail(f"{keyword} declares {layout.declared[keyword]} statements and holds "
                                   f"{layout.counted[keyword]}")
                elif keyword in SKIPPED_SECTIONS or keyword == "BEGINEXT":
                    skip_section(lines, keyword)
                elif words == ["END", "DESIGN"]:
                    break

                # Stop after the supply nets. The signal nets that follow are most of the file.
                if needed <= set(layout.counted):
                    break
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise LayoutError(f"{path}: not a text file")

    if layout.units is None:
        raise LayoutError(f"{path}: no UNITS statement")
    for section in sorted(needed):
        if section not in layout.counted:
            raise LayoutError(f"{path}: no {section} section")
        if layout.counted[section] == 0:
            raise LayoutError(f"{path}: the {section} section is empty")
    return layout


# Comparison

def quantity(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def describe_point(point):
    return "( " + " ".join(str(value) for value in point) + " )"


def describe_wiring(item):
    kind = item[0]
    if kind == "wire":
        _, layer, width, shape, style, mask, start, end = item
        extras = "".join(f" {label} {value}" for label, value in (("STYLE", style), ("MASK", mask))
                         if value is not None)
        return f"wire {layer} {width} {shape or 'no shape'}{extras} {describe_point(start)} {describe_point(end)}"
    if kind == "via":
        _, via, x, y, orientation, mask, array = item
        extras = "".join(f" {label} {value}" for label, value in
                         (("orientation", orientation), ("MASK", mask), ("array", array)) if value is not None)
        return f"via {via} at ( {x} {y} ){extras}"
    _, layer, mask, points = item
    return f"{kind} {layer}{'' if mask is None else f' MASK {mask}'} " + " ".join(map(describe_point, points))


def describe_shape(shape):
    kind, target, options, points = shape
    extras = "".join(f" {word}" for word in options)
    return f"{kind} {target}{extras} " + " ".join(map(describe_point, points))


def describe_macro(record):
    if record is None:
        return "absent"
    master, status, place, orientation = record
    if place is None:
        return f"{master} {status}"
    return f"{master} {status} {describe_point(place)} {orientation}"


def counter_differences(base, changed, describe):
    lines = []
    for item, count in sorted((base - changed).items(), key=lambda pair: describe(pair[0])):
        lines.extend([f"only in base:  {describe(item)}"] * count)
    for item, count in sorted((changed - base).items(), key=lambda pair: describe(pair[0])):
        lines.extend([f"only in round: {describe(item)}"] * count)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed DEF of the base revision")
    parser.add_argument("round", help="routed DEF of an ECO round")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--masters", nargs="+", default=["fakeram7_256x32", "fakeram_256x64"])
    parser.add_argument("--show", type=int, default=5, help="differences listed for each item")
    args = parser.parse_args()
    supply_nets = set(args.nets)
    masters = set(args.masters)

    print(f"     base  {args.base}")
    print(f"     round {args.round}")
    try:
        base = read_layout(args.base, supply_nets, masters, set())
        for net in args.nets:
            if not base.wiring.get(net):
                raise LayoutError(f"{args.base}: no wiring of {net} in SPECIALNETS")
        if not base.macros:
            raise LayoutError(f"{args.base}: no instance of {', '.join(args.masters)}")
        if not base.supply_pins:
            raise LayoutError(f"{args.base}: no pin on {', '.join(args.nets)}")
        changed = read_layout(args.round, supply_nets, masters, set(base.macros))
    except LayoutError as error:
        print(f"FAIL {'read':14} {error}")
        print("check_frozen: not judged, a layout could not be read")
        return 1

    differences = 0

    def result(item, lines, detail):
        nonlocal differences
        differences += len(lines)
        print(f"{'FAIL' if lines else 'PASS'} {item:14} {detail}")
        for line in lines[:args.show]:
            print(f"     {line}")
        if len(lines) > args.show:
            print(f"     and {len(lines) - args.show} more")

    # Units
    lines = [] if base.units == changed.units else [f"base {base.units}, round {changed.units}"]
    result("units", lines, f"{base.units} database units per micron in the base")

    # Supply wiring, net by net
    used_vias = set()
    for net in args.nets:
        base_wiring = base.wiring[net]
        round_wiring = changed.wiring.get(net, collections.Counter())
        for wiring in (base_wiring, round_wiring):
            used_vias.update(item[1] for item in wiring if item[0] == "via")
        wires = sum(count for item, count in base_wiring.items() if item[0] != "via")
        vias = sum(base_wiring.values()) - wires
        lines = counter_differences(base_wiring, round_wiring, describe_wiring)
        if net not in changed.wiring:
            lines.insert(0, f"{net} is not among the round's special nets")
        result(net, lines, f"{quantity(len(lines), 'difference')} in {quantity(wires, 'wire')} and "
               f"{quantity(vias, 'via')} of the base")

    # Via definitions that the supply wiring uses. Vias of the technology LEF are not in the DEF and are
    # compared by name only.
    lines = []
    for via in sorted(used_vias):
        before = base.via_definitions.get(via)
        after = changed.via_definitions.get(via)
        if before != after:
            lines.append(f"{via}: base {before or 'not in VIAS'}, round {after or 'not in VIAS'}")
    defined = sum(1 for via in used_vias if via in base.via_definitions)
    result("supply_vias", lines,
           f"{quantity(len(lines), 'difference')} in {quantity(defined, 'via definition')} "
           f"of the base that the supply nets use")

    # Supply pins
    lines = []
    shapes = sum(sum(pin_shapes.values()) for _, pin_shapes in base.supply_pins.values())
    for name in sorted(set(base.supply_pins) | set(changed.supply_pins)):
        before = base.supply_pins.get(name)
        after = changed.supply_pins.get(name)
        if before is None or after is None:
            lines.append(f"pin {name} is only in the {'round' if before is None else 'base'}")
            continue
        if before[0] != after[0]:
            lines.append(f"pin {name}: net {before[0]} in the base, {after[0]} in the round")
        lines.extend(f"pin {name} {line}" for line in counter_differences(before[1], after[1], describe_shape))
    result("supply_pins", lines,
           f"{quantity(len(lines), 'difference')} in {quantity(len(base.supply_pins), 'pin')} "
           f"with {quantity(shapes, 'shape')} of the base")

    # Macros
    lines = []
    for name in sorted(set(base.macros) | set(changed.macros)):
        before = base.macros.get(name)
        after = changed.macros.get(name)
        if before != after:
            lines.append(f"{name}: base {describe_macro(before)}, round {describe_macro(after)}")
    result("macros", lines,
           f"{quantity(len(lines), 'difference')} in {quantity(len(base.macros), 'macro')} of the base")

    print(f"check_frozen: {quantity(differences, 'difference')}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
