#!/usr/bin/env python3
"""Coupling share of the total capacitance of each net that must not glitch."""

import argparse
import collections
import sys

CLASSES = ("clock", "reset", "scan_enable", "synchronizer")
UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
AGGRESSORS = 3


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Ground and coupling capacitance by net in fF, with the couplings of the wanted nets by their far node."""
    scale = None
    names = {}
    section = None
    net = None
    net_total = 0.0
    nets = {}
    pin_nets = {}
    couplings = collections.defaultdict(list)
    ground = collections.defaultdict(float)
    coupled = collections.defaultdict(float)
    mismatches = []

    def name_of(token):
        return unescape(names.get(token, token))

    def close_net():
        if net is None:
            return
        total = ground[net] + coupled[net]
        if abs(total - net_total) > 1e-3 + 1e-3 * net_total:
            mismatches.append(f"{net} totals {net_total:.4f} fF, its caps {total:.4f} fF")

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise Unreadable(f"{path}:{number}: cannot read the capacitance unit")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                close_net()
                if scale is None:
                    raise Unreadable(f"{path}:{number}: a net ahead of the capacitance unit")
                if len(fields) != 3:
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                net = name_of(fields[1])
                nets[fields[1]] = net
                net_total = float(fields[2]) * scale
                ground[net] += 0.0
                section = None
            elif keyword == "*CONN":
                section = "connections"
            elif keyword == "*CAP":
                section = "caps"
            elif keyword in ("*RES", "*INDUC"):
                section = "other"
            elif keyword == "*END":
                section = None
            elif keyword.startswith("*") and section in (None, "names", "ports") and not keyword[1:].isdigit():
                section = "header"
            elif section == "names":
                if len(fields) != 2:
                    raise Unreadable(f"{path}:{number}: cannot read the name map line '{line.strip()}'")
                names[fields[0]] = fields[1]
            elif section == "connections":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    raise Unreadable(f"{path}:{number}: cannot read the connection '{line.strip()}'")
                pin_nets[fields[1]] = net
            elif section == "caps":
                try:
                    value = float(fields[-1]) * scale
                except ValueError:
                    raise Unreadable(f"{path}:{number}: cannot read the capacitance '{line.strip()}'")
                if len(fields) == 3:
                    ground[net] += value
                elif len(fields) == 4:
                    coupled[net] += value
                    if net in wanted:
                        couplings[net].append((fields[1], fields[2], value))
                else:
                    raise Unreadable(f"{path}:{number}: cannot read the capacitance '{line.strip()}'")
            elif section in ("ports", "other", "header"):
                continue
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    close_net()
    if not nets:
        raise Unreadable(f"{path}: no net")
    if sum(coupled.values()) <= 0:
        raise Unreadable(f"{path} holds no coupling capacitance")
    if mismatches:
        raise Unreadable(f"{path}: {len(mismatches)} nets whose caps do not add up to their total, "
                         f"first {mismatches[0]}")

    # Far node of each coupling, by the pins of the other nets or by the net of an internal node
    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        owner = node.rsplit(":", 1)[0]
        if owner in nets:
            return nets[owner]
        raise Unreadable(f"{path}: coupling node {node} belongs to no net")

    aggressors = {}
    for victim, pairs in couplings.items():
        by_net = collections.defaultdict(float)
        for first, second, value in pairs:
            ends = [net_of(first), net_of(second)]
            if victim not in ends:
                raise Unreadable(f"{path}: a coupling of {victim} between {first} and {second} misses it")
            ends.remove(victim)
            by_net[ends[0]] += value
        aggressors[victim] = sorted(by_net.items(), key=lambda item: -item[1])
    return ground, coupled, aggressors


def read_nets(path):
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[0] not in CLASSES:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            nets[fields[1]] = (fields[0], float(fields[2]), None if fields[3] == "-" else float(fields[3]))
    return nets


def read_slews(path):
    slews = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            slews[fields[0]] = float(fields[1])
    return slews


def slew_text(value):
    return "-" if value is None else f"{value:.1f}"


def screen(arguments):
    nets = read_nets(arguments.nets)
    slews = read_slews(arguments.slews)
    ground, coupled, aggressors = read_spef(arguments.spef, set(nets))
    missing = sorted(name for name in nets if name not in ground)
    if missing:
        raise Unreadable(f"{len(missing)} screened nets are not in {arguments.spef}, first {missing[0]}")

    # Table
    rows = []
    fastest = []
    for name, (kind, pin, slew) in nets.items():
        coupling = coupled[name]
        total = ground[name] + coupling + pin
        if total <= 0:
            raise Unreadable(f"{name} has no capacitance")
        top = aggressors.get(name, [])[:AGGRESSORS]
        aggressor_slews = [slews[other] for other, _ in top if other in slews]
        aggressor_slew = min(aggressor_slews) if aggressor_slews else None
        if aggressor_slew is not None:
            fastest.append((aggressor_slew, name))
        rows.append((coupling / total, name, kind, ground[name], pin, coupling, total, slew, aggressor_slew, top))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines = ["slew: the slower edge of the net's driver at SS, aggr.: the fastest edge of its three largest aggressors",
             "",
             f"{'net':<44} {'class':<12} {'wire':>7} {'pin':>7} {'coupling':>8} {'total':>7} {'ratio':>6} "
             f"{'slew':>6} {'aggr.':>6}  aggressors (fF)",
             f"{'':<44} {'':<12} {'fF':>7} {'fF':>7} {'fF':>8} {'fF':>7} {'':>6} {'ps':>6} {'ps':>6}"]
    for ratio, name, kind, wire, pin, coupling, total, slew, aggressor_slew, top in rows:
        listed = ", ".join(f"{other} {value:.3f}" for other, value in top)
        lines.append(f"{name:<44} {kind:<12} {wire:7.3f} {pin:7.3f} {coupling:8.3f} {total:7.3f} {ratio:6.3f} "
                     f"{slew_text(slew):>6} {slew_text(aggressor_slew):>6}  {listed}")

    # Classes
    summary = []
    failed = False
    for kind in CLASSES:
        members = [row for row in rows if row[2] == kind]
        above = [row for row in members if row[0] > arguments.limit]
        if not members:
            note = "expected, none found: FAIL" if kind in arguments.classes else "none at this level"
            failed = failed or kind in arguments.classes
            summary.append(f"{arguments.level} {kind}: 0 nets, {note}")
            continue
        worst = members[0]
        summary.append(f"{arguments.level} {kind}: {len(members)} nets, {len(above)} above {arguments.limit:.3f}, "
                       f"worst ratio {worst[0]:.3f} on {worst[1]}")
    if fastest:
        fastest.sort()
        summary.append(f"{arguments.level} fastest aggressor slew at SS {fastest[0][0]:.1f} ps "
                       f"(an aggressor of {fastest[0][1]}), "
                       f"median {fastest[len(fastest) // 2][0]:.1f} ps over the screened nets' three largest")
    above = [row for row in rows if row[0] > arguments.limit]
    worst = rows[0]
    verdict = "FAIL" if failed or above else "PASS"
    result = (f"noise screen, {arguments.level}: {len(rows)} nets, {len(above)} with coupling above "
              f"{arguments.limit:.3f} of their capacitance, worst {worst[0]:.3f} on {worst[1]} ({worst[2]}): {verdict}")

    with open(arguments.output, "w") as report:
        report.write("\n".join(summary + [""] + lines + ["", result]) + "\n")
    for line in summary:
        print(line)
    for row in above[:10]:
        listed = ", ".join(f"{other} {value:.3f} fF" for other, value in row[9])
        print(f"{arguments.level} above: {row[1]} ({row[2]}) {row[0]:.3f} of {row[6]:.3f} fF, aggressors {listed}")
    print(result)
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--slews", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--classes", nargs="+", choices=CLASSES, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return screen(arguments)
    except (OSError, Unreadable, ValueError) as error:
        print(f"noise screen, {arguments.level}: not screened ({error}): FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
