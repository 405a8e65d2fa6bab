#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan_in port to its scan_out: length and inversion."""

import argparse
import collections
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_\w+$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MAX_PATH_CELLS = 64


class Unreadable(Exception):
    pass


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = collections.defaultdict(list)
        self.aliases = collections.defaultdict(list)

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise Unreadable(f"{self.name}: cannot read '{expression[:60]}'")
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        if re.match(r"^\d*'[bhd]", expression):
            return [None]
        match = re.match(rf"^({IDENTIFIER})\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        if not match:
            raise Unreadable(f"{self.name}: cannot read '{expression[:60]}'")
        name, high, low = match.groups()
        if high is None:
            if bit_name(name) in self.ranges:
                high, low = self.ranges[bit_name(name)]
                return [bit_name(name, i) for i in indices(high, low)]
            return [bit_name(name)]
        if low is None:
            return [bit_name(name, int(high))]
        return [bit_name(name, i) for i in indices(int(high), int(low))]


def indices(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return parts


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
            module = Module(bit_name(match.group(1)))
            body = match.group(2)
            statements = body[body.find(";") + 1:].split(";")
            for statement in statements:
                declaration = re.match(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                if declaration:
                    kind, high, low, names = declaration.groups()
                    for name in re.split(r"[\s,]+", names.strip()):
                        if not name:
                            continue
                        if high is not None:
                            module.ranges[bit_name(name)] = (int(high), int(low))
                        if kind != "wire":
                            module.ports[bit_name(name)] = kind
            for statement in statements:
                statement = statement.strip()
                if not statement or re.match(r"^(input|output|inout|wire|supply0|supply1)\b", statement):
                    continue
                assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                if assign:
                    for target, source in zip(module.bits(assign.group(1)), module.bits(assign.group(2))):
                        if target and source:
                            module.aliases[source].append(target)
                    continue
                instance = re.match(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise Unreadable(f"{path}: {module.name}: cannot read '{statement[:80]}'")
                master, name, connections = instance.groups()
                pins = {}
                for pin, net in re.findall(rf"\.({IDENTIFIER})\s*\(((?:[^()]|\([^()]*\))*)\)", connections, re.S):
                    pins[bit_name(pin)] = module.bits(net)
                module.instances.append((bit_name(master), bit_name(name), pins))
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}
        for module in modules.values():
            for master, name, pins in module.instances:
                for pin, nets in pins.items():
                    for offset, net in enumerate(nets):
                        if net is not None:
                            module.loads[net].append((master, name, pin, offset, len(nets)))

    def port_width(self, master, pin):
        high, low = self.modules[master].ranges.get(pin, (0, 0))
        return abs(high - low) + 1, max(high, low)

    def chain(self, module_name, index):
        """Flops and inversions from scan_in[index] to scan_out[index] inside a module."""
        key = (module_name, index)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        net = bit_name("scan_in", index)
        flops = 0
        inversions = 0
        for _ in range(100000):
            ends = self.next_stops(module, net)
            if len(ends) != 1:
                what = "no" if not ends else "several"
                raise Unreadable(f"{module_name} chain {index}: {what} continuation after net {net}")
            kind, detail, inverted, net = ends[0]
            inversions += inverted
            if kind == "port":
                if detail != bit_name("scan_out", index):
                    raise Unreadable(f"{module_name} chain {index} ends at {detail}")
                self.cache[key] = (flops, inversions % 2)
                return self.cache[key]
            if kind == "flop":
                flops += 1
                inversions += 1
            elif kind == "block":
                inner_flops, inner_inversions = detail
                flops += inner_flops
                inversions += inner_inversions
        raise Unreadable(f"{module_name} chain {index} does not end")

    def next_stops(self, module, start):
        """Chain elements reached from a net through buffers and inverters."""
        ends = []
        pending = [(start, 0, 0)]
        while pending:
            net, inverted, depth = pending.pop()
            if depth > MAX_PATH_CELLS:
                raise Unreadable(f"{module.name}: more than {MAX_PATH_CELLS} cells after net {start}")
            for alias in module.aliases.get(net, []):
                pending.append((alias, inverted, depth + 1))
            if re.match(r"^scan_out\[\d+\]$", net) and module.ports.get(net.split("[")[0]) == "output":
                ends.append(("port", net, inverted, None))
            for master, name, pin, offset, width in module.loads.get(net, []):
                outputs = self.instance_pins(module, name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    ends.append(("flop", name, inverted, outputs["QN"][0]))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    pending.append((outputs["Y"][0], inverted + bool(INVERTER.match(master)), depth + 1))
                elif master in self.modules and pin == "scan_in":
                    _, high = self.port_width(master, "scan_in")
                    inner = high - offset
                    ends.append(("block", self.chain(master, inner), inverted,
                                 outputs["scan_out"][offset]))
        return ends

    def instance_pins(self, module, name):
        if not hasattr(module, "pin_index"):
            module.pin_index = {instance: pins for _, instance, pins in module.instances}
        return module.pin_index[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--output", required=True, help="chain table for the scan bench")
    parser.add_argument("--table", help="chain table to read, with each chain's ports")
    arguments = parser.parse_args()
    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise Unreadable(f"no module {arguments.top}")
        top = modules[arguments.top]
        if "scan_in" not in top.ranges:
            raise Unreadable(f"{arguments.top} has no scan_in bus")
        high, low = top.ranges["scan_in"]
        tracer = Tracer(modules)
        chains = [(index, *tracer.chain(arguments.top, index)) for index in indices(low, high)]
        empty = [index for index, flops, _ in chains if flops == 0]
        if empty:
            raise Unreadable(f"chains {' '.join(map(str, empty))} hold no flop")
    except (OSError, Unreadable, KeyError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2
    with open(arguments.output, "w") as output:
        output.write(f"{len(chains)}\n")
        for index, flops, inversion in chains:
            output.write(f"{index} {flops} {inversion}\n")
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write(f"# Scan chains of {arguments.top}, traced through its netlist\n")
            table.write(f"{'chain':>5}  {'scan_in':<13} {'scan_out':<13} {'flops':>6}  inverted\n")
            for index, flops, inversion in chains:
                table.write(f"{index:>5}  {bit_name('scan_in', index):<13} {bit_name('scan_out', index):<13} "
                            f"{flops:>6}  {'yes' if inversion else 'no'}\n")
    lengths = [flops for _, flops, _ in chains]
    print(f"{arguments.top}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
