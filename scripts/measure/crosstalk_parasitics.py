#!/usr/bin/env python3
# Parasitics with each coupling grounded by its switching windows, for crosstalk_timing.tcl

import argparse
import re
import sys

SCENES = ("slow", "fast")
ESCAPE = re.compile(r"\\(.)")
ARRIVAL = re.compile(r"(?:\((\S+) (\S)\) )?r (\S+):(\S+) f (\S+):(\S+)$")
CLASSES = ("crossbar bus", "fill bus", "SRAM pins", "clock", "register port", "scan", "other")


def plain_name(name):
    return ESCAPE.sub(r"\1", name)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    if value != value or abs(value) == float("inf"):
        return None
    return value


class Parasitics:
    """One SPEF file, with every coupling kept as a pair of nets"""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = []
        self.net_index = {}
        self.ports = {}
        self.instance_pins = []
        self.prefixes = []
        self.values = []
        self.texts = []
        self.others = []
        self.owner_nets = []
        self.read()
        self.resolve()

    def read(self):
        section = None
        net = None
        with open(self.path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = {"key": fields[1], "name": plain_name(self.names.get(fields[1], fields[1])),
                           "head": [], "ground": [], "ground_sum": 0.0, "first": len(self.values),
                           "tail": [], "conn": []}
                    self.net_index[net["key"]] = len(self.nets)
                    self.nets.append(net)
                    section = "conn"
                    continue
                if net is None:
                    self.header.append(line)
                    if line.startswith("*NAME_MAP"):
                        section = "names"
                    elif line.startswith("*"):
                        fields = line.split()
                        if section == "names" and len(fields) == 2 and fields[0][1:].isdigit():
                            self.names[fields[0]] = fields[1]
                        elif not fields[0][1:].isdigit():
                            section = None
                    continue
                if section == "conn":
                    if line.startswith("*CAP"):
                        section = "cap"
                        continue
                    net["head"].append(line)
                    fields = line.split()
                    if fields and fields[0] in ("*I", "*P"):
                        net["conn"].append(fields)
                        if fields[0] == "*P":
                            self.ports[plain_name(fields[1])] = len(self.nets) - 1
                    continue
                if section == "cap":
                    if line.startswith("*RES") or line.startswith("*END"):
                        section = "tail"
                        net["tail"].append(line)
                        continue
                    fields = line.split()
                    if len(fields) == 3:
                        net["ground"].append(line)
                        net["ground_sum"] += float(fields[2])
                    elif len(fields) == 4:
                        self.prefixes.append(fields[0] + " " + fields[1] + " ")
                        self.texts.append(fields[3])
                        self.values.append(float(fields[3]))
                        self.others.append(fields[2])
                        self.owner_nets.append(len(self.nets) - 1)
                    elif fields:
                        raise ValueError(f"{self.path}: cannot read capacitance line {line.strip()}")
                    continue
                if section == "tail":
                    net["tail"].append(line)
                    if line.startswith("*END"):
                        net["last"] = len(self.values)
                        section = "gap"
                    continue
                if section == "gap" and line.strip():
                    raise ValueError(f"{self.path}: cannot read line {line.strip()} between nets")
        if not self.nets:
            raise ValueError(f"{self.path} holds no net")
        for net in self.nets:
            if "last" not in net:
                raise ValueError(f"{self.path}: net {net['name']} has no *END")
            net["head"] = "".join(net["head"])
            net["ground"] = "".join(net["ground"])
            net["tail"] = "".join(net["tail"])
        self.header = "".join(self.header)

    def resolve(self):
        # Nodes of instance pins and ports belong to the net whose *CONN lists them, the others are named by
        # their net.
        owner = {}
        for index, net in enumerate(self.nets):
            for fields in net["conn"]:
                owner[fields[1]] = index
        self.pairs = {}
        self.pair_of = []
        self.pair_nets = []
        self.pair_caps = []
        for position, node in enumerate(self.others):
            other = owner.get(node)
            if other is None:
                other = self.net_index.get(node.split(":")[0])
            if other is None:
                raise ValueError(f"{self.path}: coupling node {node} belongs to no net")
            own = self.owner_nets[position]
            key = (own, other) if own < other else (other, own)
            pair = self.pairs.get(key)
            if pair is None:
                pair = len(self.pair_nets)
                self.pairs[key] = pair
                self.pair_nets.append(key)
                self.pair_caps.append(0.0)
            self.pair_of.append(pair)
            self.pair_caps[pair] += self.values[position] / 2
        self.lines = {1: [prefix + text + "\n" for prefix, text in zip(self.prefixes, self.texts)]}
        self.lines[2] = [f"{prefix}{2 * value:.6g}\n" for prefix, value in zip(self.prefixes, self.values)]
        self.ground_total = sum(net["ground_sum"] for net in self.nets)
        self.coupling_total = sum(self.values)

    def write(self, path, pair_factors):
        with open(path, "w") as spef:
            spef.write(self.header)
            for net in self.nets:
                parts = []
                total = net["ground_sum"]
                for position in range(net["first"], net["last"]):
                    factor = pair_factors[self.pair_of[position]]
                    if factor:
                        parts.append(self.lines[factor][position])
                        total += factor * self.values[position]
                spef.write(f"*D_NET {net['key']} {total:.6g}\n{net['head']}*CAP\n{net['ground']}")
                spef.write("".join(parts))
                spef.write(net["tail"])
                spef.write("\n")


class Net:
    __slots__ = ("name", "constant", "clocks", "windows", "clock_net")

    def __init__(self, name):
        self.name = name
        self.constant = False
        self.clocks = set()
        self.windows = {scene: [] for scene in SCENES}
        self.clock_net = False


def read_windows(path):
    """Switching windows per net and scene from the timer's dump"""
    periods = {}
    nets = {}
    margin = None
    net = None
    scene = None
    pins = None
    arrivals = None

    def finish():
        if net is None:
            return
        for direction in (0, 1):
            late = [pin[1][direction] for pin in pins if pin[1][direction] is not None]
            high = [pin[1][direction] + (pin[2][direction] or 0.0) for pin in pins if pin[1][direction] is not None]
            low = [pin[3][direction] for pin in pins if pin[3][direction] is not None]
            driver = [pin[1][direction] for pin in pins if pin[0] == "d" and pin[1][direction] is not None]
            # Wire delay and slew to the latest load, from the slow scene that the latest arrivals come from
            wire = max(high) - max(driver or late) if high else 0.0
            for scene_name in SCENES:
                early = [line[2 * direction] for line in arrivals[scene_name] if line[2 * direction] is not None]
                latest = [line[2 * direction + 1] for line in arrivals[scene_name]
                          if line[2 * direction + 1] is not None]
                if early and latest:
                    net.windows[scene_name].append((min(early), max(latest) + wire))
                elif low and high:
                    net.windows[scene_name].append((min(low), max(high)))
        nets[net.name] = net

    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "net":
                finish()
                net = Net(fields[1])
                pins = []
                arrivals = {scene_name: [] for scene_name in SCENES}
                scene = None
            elif kind == "c":
                net.constant = fields[1] in ("0", "1")
            elif kind == "k":
                net.clock_net = True
            elif kind in ("d", "l"):
                if len(fields) != 7:
                    raise ValueError(f"{path}: cannot read pin line {line.strip()}")
                values = [number(field) for field in fields[1:7]]
                pins.append((kind, values[0:2], values[2:4], values[4:6]))
            elif kind == "s":
                scene = fields[1]
            elif kind.startswith("(") or kind == "r":
                match = ARRIVAL.match(line.strip())
                if not match or scene not in SCENES:
                    raise ValueError(f"{path}: cannot read arrival line {line.strip()}")
                # Arrivals without a clock, such as those of reset paths, belong to no clock's period.
                net.clocks.add(match.group(1) or "unclocked")
                arrivals[scene].append(tuple(number(match.group(index)) for index in range(3, 7)))
            elif kind == "clock":
                periods[fields[1]] = float(fields[2])
            elif kind == "margin":
                margin = float(fields[1])
            else:
                raise ValueError(f"{path}: cannot read line {line.strip()}")
    finish()
    if not periods or margin is None:
        raise ValueError(f"{path} names no clock period or margin")
    return nets, periods, margin


def merge(nets, names):
    """One record for a wire that crosses a bank pin"""
    parts = [nets[name] for name in names if name in nets]
    if len(parts) < 2:
        return
    joined = Net(names[0])
    joined.constant = all(part.constant for part in parts)
    joined.clock_net = any(part.clock_net for part in parts)
    for part in parts:
        joined.clocks |= part.clocks
    for scene in SCENES:
        windows = [window for part in parts for window in part.windows[scene]]
        if windows:
            # Rise and fall windows are merged into one span, which only widens them.
            joined.windows[scene] = [(min(window[0] for window in windows), max(window[1] for window in windows))]
    for name in names:
        nets[name] = joined


def overlaps(victim, aggressor, scene, periods, margin):
    if victim.constant or aggressor.constant:
        return False
    if not victim.windows[scene] or not aggressor.windows[scene]:
        return True
    if len(victim.clocks) != 1 or victim.clocks != aggressor.clocks:
        return True
    period = periods.get(next(iter(victim.clocks)))
    if period is None:
        return True
    for low, high in victim.windows[scene]:
        for other_low, other_high in aggressor.windows[scene]:
            length = high - low + 2 * margin
            other_length = other_high - other_low + 2 * margin
            if length >= period or other_length >= period:
                return True
            offset = (other_low - low) % period
            if offset <= length or offset + other_length >= period:
                return True
    return False


class Analysis:
    def __init__(self, arguments):
        self.level = arguments.level
        self.output = arguments.output
        self.top = Parasitics(arguments.spef)
        self.bank = Parasitics(arguments.bank_spef) if arguments.bank_spef else None
        self.banks = arguments.banks.split() if arguments.banks else []
        self.definitions = {"top": arguments.def_file, "bank": arguments.bank_def}
        self.force_overlap = arguments.force_overlap
        self.ground_factor = arguments.ground_factor
        self.nets = {}
        self.factors = {}

    def parts(self):
        """Each SPEF with the prefix of its nets' names in the timer"""
        yield "top", self.top, ""
        for bank in self.banks:
            yield bank, self.bank, bank + "/"

    def statistics(self):
        ground = sum(parasitics.ground_total for _, parasitics, _ in self.parts())
        coupling = sum(parasitics.coupling_total for _, parasitics, _ in self.parts())
        pairs = sum(len(parasitics.pair_nets) for _, parasitics, _ in self.parts())
        return f"wire {1e3 * (ground + coupling):.3f} coupling {1e3 * coupling:.3f} pairs {pairs}"

    def crossings(self):
        """Top nets joined to the bank nets behind the bank pins that they reach"""
        names = {}
        banks = set(self.banks)
        for net in self.top.nets:
            for fields in net["conn"]:
                if fields[0] != "*I":
                    continue
                instance, pin = fields[1].rsplit(":", 1)
                instance = plain_name(self.top.names.get(instance, instance))
                if instance not in banks:
                    continue
                inner = self.bank.ports.get(plain_name(pin))
                if inner is None:
                    raise ValueError(f"bank pin {pin} of {instance} has no port net in {self.bank.path}")
                names.setdefault(net["name"], [net["name"]]).append(instance + "/" + self.bank.nets[inner]["name"])
        return list(names.values())

    def derive(self, name, source):
        if source not in ("ground", "bound"):
            self.nets, periods, margin = read_windows(source)
            if self.banks:
                for names in self.crossings():
                    merge(self.nets, names)
        lines = []
        counts = {scene: [0, 0.0] for scene in SCENES}
        missing = set()
        written = {}
        for part, parasitics, prefix in self.parts():
            if source == "ground":
                factors = {scene: [self.ground_factor] * len(parasitics.pair_nets) for scene in SCENES}
            elif source == "bound":
                factors = {scene: [2] * len(parasitics.pair_nets) for scene in SCENES}
            else:
                records = []
                for net in parasitics.nets:
                    record = self.nets.get(prefix + net["name"])
                    if record is None:
                        missing.add(prefix + net["name"])
                    records.append(record)
                factors = {}
                for scene in SCENES:
                    factors[scene] = []
                    for first, second in parasitics.pair_nets:
                        victim = records[first]
                        aggressor = records[second]
                        if self.force_overlap or victim is None or aggressor is None:
                            active = True
                        else:
                            active = overlaps(victim, aggressor, scene, periods, margin)
                        factors[scene].append(2 if active else 1)
            self.factors[part] = factors
            for scene in SCENES:
                active = [pair for pair, factor in enumerate(factors[scene]) if factor == 2]
                counts[scene][0] += len(active)
                counts[scene][1] += sum(parasitics.pair_caps[pair] for pair in active)
            if source == "ground":
                path = f"{self.output}/{name}_{part if part == 'top' else 'bank'}.spef"
                if path not in written:
                    parasitics.write(path, factors["slow"])
                    written[path] = True
                lines.append(f"spef all all {'-' if part == 'top' else part} {path}")
                continue
            for scene in SCENES:
                late = factors[scene]
                early = [0 if factor == 2 else 1 for factor in late]
                for corner, pair_factors in (("max", late), ("min", early)):
                    signature = (id(parasitics), tuple(pair_factors))
                    path = written.get(signature)
                    if path is None:
                        path = f"{self.output}/{name}_{scene}_{corner}_{part}.spef"
                        parasitics.write(path, pair_factors)
                        written[signature] = path
                    lines.append(f"spef {scene} {corner} {'-' if part == 'top' else part} {path}")
        if missing and source not in ("ground", "bound"):
            coupled = len(missing)
            example = sorted(missing)[0]
            raise ValueError(f"{coupled} nets of the parasitics have no window, for example {example}")
        for scene in SCENES:
            lines.append(f"active {scene} {counts[scene][0]} {1e3 * counts[scene][1]:.3f}")
        return lines

    def classify(self, parasitics, net, record, ends):
        """Class of a victim by its own pins first, then by the ends of its worst path"""
        names = [net["name"]]
        pins = []
        cells = []
        for fields in net["conn"]:
            if fields[0] == "*P":
                names.append(plain_name(fields[1]))
                continue
            instance, pin = fields[1].rsplit(":", 1)
            instance = plain_name(parasitics.names.get(instance, instance))
            names.append(instance)
            pins.append(pin)
            if "*D" in fields:
                cells.append(fields[fields.index("*D") + 1])
            if parasitics is self.top and instance in self.banks:
                names.append(pin)
        text = " ".join(names)
        if (record is not None and record.clock_net) or "CLK" in pins:
            return "clock"
        if any(cell.startswith("fakeram") for cell in cells):
            return "SRAM pins"
        if "SI" in pins or "SE" in pins or re.search(r"scan_", text) or ends[1].endswith("/SI"):
            return "scan"
        text = " ".join([text, *ends])
        if re.search(r"xbar|xbi_|xbo_|u_link|spine", text):
            return "crossbar bus"
        if re.search(r"fill", text):
            return "fill bus"
        if re.search(r"(^|[ ./])(reg_|u_regs|u_reg_port)", text):
            return "register port"
        return "other"

    def report(self, victims_path, output_path, count):
        """Worst victims of each check by class, with their main aggressors and coupled lengths"""
        parts = {part: (parasitics, prefix) for part, parasitics, prefix in self.parts()}
        located = {}
        for part, parasitics, prefix in self.parts():
            for index, net in enumerate(parasitics.nets):
                located[prefix + net["name"]] = (part, index)
        per_net = {}
        for part, parasitics, _ in self.parts():
            for pair, (first, second) in enumerate(parasitics.pair_nets):
                per_net.setdefault((part, first), []).append((pair, second))
                per_net.setdefault((part, second), []).append((pair, first))
        candidates = {}
        with open(victims_path) as victims:
            for line in victims:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] != "victim" or len(fields) != 7:
                    raise ValueError(f"{victims_path}: cannot read line {line.strip()}")
                _, check, scene, slack, name, start, end = fields
                if name not in located:
                    continue
                part, index = located[name]
                parasitics, prefix = parts[part]
                net = parasitics.nets[index]
                factors = self.factors[part][scene]
                links = per_net.get((part, index), [])
                total = sum(parasitics.pair_caps[pair] for pair, _ in links)
                active = sum(parasitics.pair_caps[pair] for pair, _ in links if factors[pair] == 2)
                # Couplings below 0.5 fF move a victim by well under a picosecond.
                if active < 0.5e-3:
                    continue
                group = self.classify(parasitics, net, self.nets.get(name), (start, end))
                entry = {"name": name, "slack": float(slack), "total": total, "active": active, "part": part,
                         "net": net, "parasitics": parasitics, "prefix": prefix, "ground": net["ground_sum"],
                         "aggressors": sorted(((parasitics.pair_caps[pair], other, factors[pair] == 2)
                                               for pair, other in links), reverse=True)[:3]}
                entries = candidates.setdefault((check, group), {})
                if name not in entries:
                    entries[name] = entry
        chosen = {key: sorted(entries.values(), key=lambda entry: (entry["slack"], -entry["active"]))[:count]
                  for key, entries in candidates.items()}
        wanted = {"top": set(), "bank": set()}
        for entries in chosen.values():
            for entry in entries:
                level = "top" if entry["part"] == "top" else "bank"
                wanted[level].add(entry["net"]["name"])
                for _, other, _ in entry["aggressors"]:
                    wanted[level].add(entry["parasitics"].nets[other]["name"])
        routes = {}
        for level, names in wanted.items():
            if names:
                if not self.definitions[level]:
                    raise ValueError(f"no routed DEF of the {level} for the coupled lengths")
                routes[level] = read_routes(self.definitions[level], names)
        lines = []
        for check in ("setup", "hold"):
            for group in CLASSES:
                entries = chosen.get((check, group), [])
                if not entries:
                    lines.append(f"{check} {group}: no victim with 0.5 fF switching on the worst paths")
                    continue
                for entry in entries:
                    level = "top" if entry["part"] == "top" else "bank"
                    parasitics = entry["parasitics"]
                    wires, tracks = routes[level]
                    victim = entry["net"]["name"]
                    if victim not in wires:
                        raise ValueError(f"net {victim} has no route in {self.definitions[level]}")
                    aggressors = []
                    for cap, other, active in entry["aggressors"]:
                        other_name = parasitics.nets[other]["name"]
                        if other_name not in wires:
                            raise ValueError(f"net {other_name} has no route in {self.definitions[level]}")
                        length = coupled_length(wires[victim], wires[other_name], tracks)
                        aggressors.append(f"{entry['prefix']}{other_name} {1e3 * cap:.2f} fF "
                                          f"{'switching' if active else 'quiet'} {length:.1f} um")
                    lines.append(f"{check} {group}: {entry['name']} slack {entry['slack']:.1f} ps, coupling "
                                 f"{1e3 * entry['total']:.2f} fF of which {1e3 * entry['active']:.2f} fF switching "
                                 f"in its window, ground {1e3 * entry['ground']:.2f} fF; aggressors "
                                 + ", ".join(aggressors))
        with open(output_path, "w") as output:
            output.write("\n".join(lines) + "\n")
        return [f"victims {len(lines)}"]


    def links(self, paths_path, output_path):
        """Top wire length, coupling and main aggressors of each link's worst path, and its cells' places"""
        located = {net["name"]: index for index, net in enumerate(self.top.nets)}
        per_net = {}
        for pair, (first, second) in enumerate(self.top.pair_nets):
            per_net.setdefault(first, []).append((pair, second))
            per_net.setdefault(second, []).append((pair, first))
        paths = []
        cells = set()
        with open(paths_path) as listing:
            for line in listing:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] != "link" or len(fields) < 3 or "nets" not in fields or "cells" not in fields:
                    raise ValueError(f"{paths_path}: cannot read line {line.strip()}")
                nets_at = fields.index("nets")
                cells_at = fields.index("cells")
                name = fields[1]
                nets = fields[nets_at + 1:cells_at]
                path_cells = fields[cells_at + 1:]
                for net in nets:
                    if net not in located:
                        raise ValueError(f"net {net} of link {name} is not in {self.top.path}")
                cells.update(path_cells)
                paths.append((name, nets, path_cells))
        if not paths:
            raise ValueError(f"{paths_path} names no link")
        if not self.definitions["top"]:
            raise ValueError("no routed DEF of the top for the wire lengths")
        wires, gaps = read_routes(self.definitions["top"], {net for _, nets, _ in paths for net in nets})
        units = next(iter(gaps.values()))[1]
        places = read_places(self.definitions["top"], cells)
        factors = self.factors.get("top", {}).get("slow")
        lines = []
        for name, nets, path_cells in paths:
            length = 0.0
            total = 0.0
            active = 0.0
            aggressors = []
            own = {located[net] for net in nets}
            for net in nets:
                if net not in wires:
                    raise ValueError(f"net {net} of link {name} has no route in {self.definitions['top']}")
                length += sum(high - low for _, _, _, low, high in merge_pieces(wires[net])) / units
                for pair, other in per_net.get(located[net], []):
                    if other in own:
                        continue
                    cap = self.top.pair_caps[pair]
                    switching = factors is None or factors[pair] == 2
                    total += cap
                    active += cap if switching else 0.0
                    aggressors.append((cap, self.top.nets[other]["name"], net, switching))
            aggressors.sort(reverse=True)
            text = ", ".join(f"{other} {1e3 * cap:.2f} fF on {net}{'' if switching else ' quiet'}"
                             for cap, other, net, switching in aggressors[:3])
            lines.append(f"link {name} nets {len(nets)} wire {length:.1f} coupling {1e3 * total:.2f} "
                         f"switching {1e3 * active:.2f} aggressors {text or 'none'}")
            for cell in path_cells:
                if cell not in places:
                    raise ValueError(f"cell {cell} of link {name} has no place in {self.definitions['top']}")
                lines.append(f"place {name} {cell} {places[cell][0]:.3f} {places[cell][1]:.3f}")
        with open(output_path, "w") as output:
            output.write("\n".join(lines) + "\n")
        return [f"links {len(paths)}"]


def read_places(path, names):
    """Placed origin of the named instances in um"""
    places = {}
    units = None
    in_components = False
    with open(path) as definition:
        for line in definition:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = float(fields[3])
            elif fields[0] == "COMPONENTS":
                in_components = True
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == "COMPONENTS":
                break
            elif in_components and fields[0] == "-" and plain_name(fields[1]) in names:
                for marker in ("PLACED", "FIXED"):
                    if marker in fields:
                        at = fields.index(marker)
                        places[plain_name(fields[1])] = (int(fields[at + 2]) / units, int(fields[at + 3]) / units)
    return places


def read_routes(path, names):
    """Wire pieces of the named nets, by layer and direction, and the track gaps of each layer"""
    wires = {}
    gaps = {}
    offsets = {}
    units = None
    in_nets = False
    current = None
    layer = None
    with open(path) as definition:
        for line in definition:
            fields = line.split()
            if not fields:
                continue
            if not in_nets:
                if fields[0] == "UNITS":
                    units = float(fields[3])
                elif fields[0] == "TRACKS":
                    key = (fields[8], fields[1])
                    start, step = int(fields[2]), int(fields[6])
                    offsets.setdefault(key, [step, set()])[1].add(start % step)
                elif fields[0] == "NETS":
                    in_nets = True
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == "NETS":
                break
            if fields[0] == "-":
                name = plain_name(fields[1])
                current = wires.setdefault(name, []) if name in names else None
                continue
            if current is None:
                continue
            if fields[0] == "NEW":
                position = 1
            elif fields[0] == "+" and len(fields) > 2 and fields[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = 2
            else:
                continue
            layer = fields[position]
            position += 1
            points = []
            tokens = fields[position:]
            index = 0
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    point = tokens[index + 1:close]
                    previous = points[-1] if points else (None, None)
                    x = previous[0] if point[0] == "*" else int(point[0])
                    y = previous[1] if point[1] == "*" else int(point[1])
                    points.append((x, y))
                    index = close + 1
                elif tokens[index] == "RECT":
                    break
                else:
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if y0 == y1 and x0 != x1:
                    current.append((layer, "Y", y0, min(x0, x1), max(x0, x1)))
                elif x0 == x1 and y0 != y1:
                    current.append((layer, "X", x0, min(y0, y1), max(y0, y1)))
    if units is None or not offsets:
        raise ValueError(f"{path}: no units or tracks")
    for (layer, axis), (step, starts) in offsets.items():
        starts = sorted(starts)
        spacing = [b - a for a, b in zip(starts, starts[1:])] + [starts[0] + step - starts[-1]]
        gaps[(layer, axis)] = (max(spacing), units)
    return wires, gaps


def coupled_length(victim, aggressor, gaps):
    """Parallel run on the same layer at the next track, in um"""
    total = 0.0
    for layer, axis, place, low, high in merge_pieces(victim):
        gap = gaps.get((layer, axis))
        if gap is None:
            continue
        for other_layer, other_axis, other_place, other_low, other_high in merge_pieces(aggressor):
            if other_layer != layer or other_axis != axis:
                continue
            if 0 < abs(other_place - place) <= gap[0]:
                total += max(0, min(high, other_high) - max(low, other_low)) / gap[1]
    return total


def merge_pieces(pieces):
    lines = {}
    for layer, axis, place, low, high in pieces:
        lines.setdefault((layer, axis, place), []).append((low, high))
    merged = []
    for (layer, axis, place), spans in lines.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if low > end:
                merged.append((layer, axis, place, start, end))
                start, end = low, high
            else:
                end = max(end, high)
        merged.append((layer, axis, place, start, end))
    return merged


def serve(arguments):
    analysis = Analysis(arguments)
    print(f"ready {analysis.statistics()}", flush=True)
    for line in sys.stdin:
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "derive" and len(fields) == 3:
                replies = analysis.derive(fields[1], fields[2])
            elif fields[0] == "report" and len(fields) == 4:
                replies = analysis.report(fields[1], fields[2], int(fields[3]))
            elif fields[0] == "links" and len(fields) == 3:
                replies = analysis.links(fields[1], fields[2])
            elif fields[0] == "quit":
                break
            else:
                raise ValueError(f"unknown request {line.strip()}")
        except (ValueError, OSError, KeyError, IndexError) as error:
            print(f"error {error}", flush=True)
            continue
        for reply in replies:
            print(reply)
        print("done", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("bank", "top", "flat"))
    parser.add_argument("--spef", required=True)
    parser.add_argument("--bank-spef")
    parser.add_argument("--banks")
    parser.add_argument("--def-file")
    parser.add_argument("--bank-def")
    parser.add_argument("--output", required=True)
    parser.add_argument("--force-overlap", action="store_true")
    parser.add_argument("--ground-factor", type=int, choices=(1, 2), default=1)
    arguments = parser.parse_args()
    try:
        serve(arguments)
    except (ValueError, OSError) as error:
        print(f"error {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
