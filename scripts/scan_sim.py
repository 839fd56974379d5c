#!/usr/bin/env python3
"""Scan chains of a flat gate netlist: trace them for the shift testbench, or make a faulty copy."""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MODEL = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)
MODEL_OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

BUFFER = re.compile(r"^(BUF|HB)x")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class TraceError(Exception):
    pass


def base_name(master):
    return VT_SUFFIX.sub("", master)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text, outputs):
        self.text = text
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        self.instances = {}
        self.clocks = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.rstrip() for pin, net in CONNECTION.findall(body) if net}
            self.instances[name] = (master, pins, match.span(3))
            cell_outputs = outputs.get(VT_SUFFIX.sub("_ASAP7_75t_R", master), set())
            for pin, net in pins.items():
                if pin in cell_outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        return base_name(self.instances[name][0])

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def scan_flops(self):
        return [name for name in self.instances if SCAN_FLOP.match(self.kind(name))]

    # Scan inputs and scan outputs reached from a net through buffers and inverters, with the
    # number of inversions on the way
    def ends(self, net):
        found = []
        seen = set()
        queue = collections.deque([(net, 0)])
        while queue:
            net, inversion = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inversion))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if BUFFER.match(kind) or INVERTER.match(kind):
                    output = self.pin(name, "Y")
                    if output:
                        queue.append((output, inversion ^ bool(INVERTER.match(kind))))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", name, inversion))
        return found

    # The port behind buffers and inverters, and whether it arrives inverted
    def source_of(self, net):
        inversion = 0
        for _ in range(64):
            if net is None or self.ports.get(net) == "input":
                return net, inversion
            driver = self.drivers.get(net)
            if driver is None or not (BUFFER.match(self.kind(driver[0])) or INVERTER.match(self.kind(driver[0]))):
                return None, inversion
            inversion ^= bool(INVERTER.match(self.kind(driver[0])))
            net = self.pin(driver[0], "A")
        return None, inversion

    # The clock port behind buffers, inverters and clock gates, whether the flop sees it inverted, and
    # the gates on the way
    def clock_of(self, name):
        start = net = self.pin(name, "CLK")
        if start in self.clocks:
            return self.clocks[start]
        inversion = 0
        gates = []
        for _ in range(64):
            if net is None:
                break
            if self.ports.get(net) == "input":
                self.clocks[start] = (net, inversion, tuple(gates))
                return self.clocks[start]
            if net not in self.drivers:
                break
            driver, _pin = self.drivers[net]
            kind = self.kind(driver)
            if CLOCK_GATE.match(kind):
                gates.append(driver)
                net = self.pin(driver, "CLK")
            elif BUFFER.match(kind) or INVERTER.match(kind):
                net = self.pin(driver, "A")
                inversion ^= bool(INVERTER.match(kind))
            else:
                raise TraceError(f"the clock of {plain(name)} comes from {plain(driver)} ({kind})")
        raise TraceError(f"the clock of {plain(name)} reaches no input port")

    # The stages from scan_in to scan_out, each a flop and the inversions on the path into its SI, and
    # the inversions in front of scan_out
    def trace(self, chain):
        source = f"scan_in[{chain}]"
        sink = f"scan_out[{chain}]"
        if self.ports.get(source) != "input" or self.ports.get(sink) != "output":
            raise TraceError(f"no ports {source} and {sink}")
        stages = []
        on_chain = set()
        net = source
        while True:
            ends = self.ends(net)
            where = f"{plain(stages[-1][0])} (stage {len(stages) - 1})" if stages else source
            if len(ends) != 1:
                listed = ", ".join(plain(end[1]) for end in ends[:4]) or "nothing"
                raise TraceError(f"after {where} the chain reaches {listed}")
            kind, name, inversion = ends[0]
            if kind == "port":
                if name != sink:
                    raise TraceError(f"after {where} the chain ends at {name}")
                return stages, inversion
            if name in on_chain:
                raise TraceError(f"the chain comes back to {plain(name)}")
            on_chain.add(name)
            stages.append((name, inversion))
            net = self.pin(name, "QN")
            if net is None:
                raise TraceError(f"{plain(name)} has no QN connection")


def cell_outputs(model_dir):
    outputs = {}
    for path in sorted(pathlib.Path(model_dir).glob("*.v")):
        for name, body in MODEL.findall(path.read_text()):
            outputs[name] = {pin.strip() for line in MODEL_OUTPUT.findall(body) for pin in line.split(",")}
    if not outputs:
        sys.exit(f"no cell models in {model_dir}")
    return outputs


def read_netlist(path, model_dir):
    text = pathlib.Path(path).read_text()
    if text.count("endmodule") != 1:
        sys.exit(f"{path}: expected one flat module")
    return Netlist(text, cell_outputs(model_dir))


def chain_numbers(netlist):
    return sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in["))


def trace_all(netlist, clocks):
    chains = []
    failures = []
    for chain in chain_numbers(netlist):
        try:
            stages, out_inversion = netlist.trace(chain)
            if not stages:
                raise TraceError("the chain is empty")
            seen = collections.Counter(netlist.clock_of(name)[:2] for name, _ in stages)
            if len(seen) > 1:
                listed = ", ".join(f"{count} on {'inverted ' * inversion}{clock}" for (clock, inversion), count in seen.items())
                raise TraceError(f"the chain mixes clocks: {listed}")
            (clock, clock_inversion), = seen
            if clock not in clocks or clock_inversion:
                raise TraceError(f"the chain is clocked by {'inverted ' * clock_inversion}{clock}")
            chains.append((chain, clock, stages, out_inversion))
        except TraceError as error:
            failures.append(f"chain {chain}: {error}")
    return chains, failures


# Scan enables of the chain flops and of the clock gates in front of them that do not follow the enable
# port; the simulation shows what they break
def enable_notes(netlist, chains, enable):
    flops = set()
    gates = set()
    behind_gates = 0
    for _chain, _clock, stages, _ in chains:
        for name, _ in stages:
            if netlist.source_of(netlist.pin(name, "SE")) != (enable, 0):
                flops.add(name)
            open_gates = [gate for gate in netlist.clock_of(name)[2] if netlist.source_of(netlist.pin(gate, "SE")) != (enable, 0)]
            gates.update(open_gates)
            behind_gates += bool(open_gates)
    notes = []
    if flops:
        notes.append(f"{len(flops)} chain flops with SE not on {enable}, {plain(min(flops))} the first")
    if gates:
        notes.append(f"{len(gates)} clock gates with SE not on {enable}, in front of {behind_gates} chain flops, "
                     f"{plain(min(gates))} the first")
    return notes


def hex_bits(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def write_trace(chains, out_dir, clocks):
    out_dir.mkdir(parents=True, exist_ok=True)
    longest = max(len(stages) for _chain, _clock, stages, _inversion in chains)
    lengths, clock_numbers, inversions, out_inversions, peeks, rows = [], [], [], [], [], []
    for chain, clock, stages, out_inversion in chains:
        # Polarity of each stage's state against the bit that entered at scan_in
        polarity = []
        state = 0
        for index, (name, inversion) in enumerate(stages):
            state = inversion if index == 0 else state ^ 1 ^ inversion
            polarity.append(state)
            rows.append(f"{chain} {index} {inversion} {state} {plain(name)}")
        lengths.append(str(len(stages)))
        clock_numbers.append(str(clocks.index(clock)))
        inversions.append(hex_bits(polarity + [0] * (longest - len(stages))))
        out_inversions.append(str(state ^ 1 ^ out_inversion))
        pad = f"{longest - len(stages)}'b0, " if longest > len(stages) else ""
        outputs = ",\n    ".join(f"dut.{name} .QN" if name.startswith("\\") else f"dut.{name}.QN" for name, _ in reversed(stages))
        peeks.append(f"  assign qn[{chain}] = {{{pad}\n    {outputs}}};")

    chain_count = max(chain for chain, *_ in chains) + 1
    if [chain for chain, *_ in chains] != list(range(chain_count)):
        sys.exit("the chains are not numbered 0 to N-1")
    (out_dir / "scan_chains.svh").write_text("\n".join([
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int LONGEST = {longest};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(lengths)}}};",
        f"  localparam int CLOCK [CHAINS] = '{{{', '.join(clock_numbers)}}};",
        f"  localparam bit [LONGEST-1:0] POLARITY [CHAINS] = '{{\n    {', '.join(inversions)}}};",
        f"  localparam bit OUT_POLARITY [CHAINS] = '{{{', '.join(out_inversions)}}};",
        "  wire [LONGEST-1:0] qn [CHAINS];",
        *peeks,
        "",
    ]))
    (out_dir / "chains.txt").write_text("chain stage path_inversions polarity flop\n" + "\n".join(rows) + "\n")


def trace_command(arguments):
    netlist = read_netlist(arguments.netlist, arguments.models)
    chains, failures = trace_all(netlist, arguments.clock)
    for chain, clock, stages, out_inversion in chains:
        inverting = sum(1 for _name, inversion in stages if inversion)
        print(f"Scan trace: chain {chain} on {clock}, {len(stages)} flops, {inverting} paths with an odd number of inverters")
    on_chains = {name for _chain, _clock, stages, _ in chains for name, _ in stages}
    off_chains = [name for name in netlist.scan_flops() if name not in on_chains]
    if not failures and off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, {plain(min(off_chains))} the first")
    for note in enable_notes(netlist, chains, arguments.enable):
        print(f"Scan trace: warning: {note}")
    for failure in failures:
        print(f"Scan trace: FAIL {failure}")
    if failures:
        sys.exit(1)
    write_trace(chains, pathlib.Path(arguments.out), arguments.clock)
    print(f"Scan trace: {len(chains)} chains, {len(on_chains)} flops, written to {arguments.out}")


# Faults for the testbench to find: two stages of a chain swapped, or a stage fed a constant
def mutate_command(arguments):
    netlist = read_netlist(arguments.netlist, arguments.models)
    try:
        chains = {fault[0]: netlist.trace(fault[0])[0] for fault in arguments.swap + arguments.cut}
    except TraceError as error:
        sys.exit(f"the netlist does not trace: {error}")
    edits = []
    for chain, first, second in arguments.swap:
        stages = [name for name, _inversion in chains[chain]]
        if not 0 <= first < second < len(stages) - 1:
            sys.exit(f"chain {chain} cannot swap stages {first} and {second} of {len(stages)}")

        # Each stage from the first to the one behind the second takes the net that fed the stage behind
        # its new predecessor
        feeds = [netlist.pin(name, "SI") for name in stages]
        order = list(range(len(stages)))
        order[first], order[second] = second, first
        for position in range(first, second + 2):
            net = feeds[order[position - 1] + 1] if position else feeds[0]
            if net != feeds[order[position]]:
                edits.append((stages[order[position]], net))
        print(f"Scan fault: chain {chain} stages {first} and {second} swapped "
              f"({plain(stages[first])}, {plain(stages[second])})")
    for chain, stage in arguments.cut:
        stages = chains[chain]
        if not 0 <= stage < len(stages):
            sys.exit(f"chain {chain} has no stage {stage}")
        edits.append((stages[stage][0], "1'b0"))
        print(f"Scan fault: chain {chain} cut in front of stage {stage} ({plain(stages[stage][0])})")

    if len({name for name, _net in edits}) < len(edits):
        sys.exit("the faults touch one stage twice")
    text = netlist.text
    for name, net in sorted(edits, key=lambda edit: -netlist.instances[edit[0]][2][0]):
        start, end = netlist.instances[name][2]
        body, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({net} )", text[start:end])
        if count != 1:
            sys.exit(f"{plain(name)}: no single SI connection")
        text = text[:start] + body + text[end:]
    pathlib.Path(arguments.out).write_text(text)


def chain_stage(value):
    chain, stage = value.split(":")
    return int(chain), int(stage)


def chain_stages(value):
    chain, first, *second = (int(field) for field in value.split(":"))
    if len(second) > 1:
        raise ValueError(value)
    return chain, first, second[0] if second else first + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace every chain and write the testbench's chain file")
    trace.add_argument("netlist")
    trace.add_argument("--models", required=True, help="folder of the cell models")
    trace.add_argument("--clock", action="append", required=True, help="clock ports in the testbench's order")
    trace.add_argument("--enable", default="scan_en", help="scan enable port")
    trace.add_argument("--out", required=True, help="folder for scan_chains.svh and chains.txt")
    trace.set_defaults(run=trace_command)

    mutate = commands.add_parser("mutate", help="write a copy of the netlist with scan faults")
    mutate.add_argument("netlist")
    mutate.add_argument("--models", required=True)
    mutate.add_argument("--swap", type=chain_stages, action="append", default=[], metavar="CHAIN:FIRST[:SECOND]",
                        help="swap two stages, by default neighbours")
    mutate.add_argument("--cut", type=chain_stage, action="append", default=[], metavar="CHAIN:STAGE")
    mutate.add_argument("-o", "--out", required=True)
    mutate.set_defaults(run=mutate_command)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
