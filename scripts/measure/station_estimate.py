#!/usr/bin/env python3
# Setup slack at SS of each link's worst windowed path with a wire station on the top's wire, from the link table's
# reports

import argparse
import re
import sys

POINT = re.compile(r"^\s*(?:[-0-9.]+\s+)*?([-0-9.]+)\s+([-0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
FIGURE = re.compile(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+(clock network delay|clock uncertainty|clock reconvergence pessimism|library setup time|clock clk \(rise edge\))")


def read_paths(path):
    paths = {}
    current = None
    for line in open(path):
        if line.startswith("link "):
            current = {"points": [], "figures": []}
            paths[line.split()[1]] = current
            continue
        if current is None:
            continue
        match = FIGURE.match(line)
        if match:
            current["figures"].append((match.group(3), float(match.group(1))))
            continue
        match = POINT.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            current["points"].append({"pin": pin, "cell": cell, "delay": float(delay), "time": float(time)})
    for name, record in paths.items():
        kinds = [kind for kind, _ in record["figures"]]
        if kinds.count("clock network delay") != 2 or "library setup time" not in kinds or not record["points"]:
            raise ValueError(f"{path}: path of {name} is incomplete")
        figures = {}
        for kind, value in record["figures"]:
            figures.setdefault(kind, []).append(value)
        record["launch"], record["capture"] = figures["clock network delay"]
        record["period"] = figures["clock clk (rise edge)"][-1]
        record["uncertainty"] = figures["clock uncertainty"][0]
        record["setup"] = figures["library setup time"][0]
        record["pessimism"] = figures.get("clock reconvergence pessimism", [0.0])[0]
        record["required"] = (record["period"] + record["capture"] + record["uncertainty"] + record["pessimism"]
                              + record["setup"])
        record["arrival"] = record["points"][-1]["time"]
    return paths


def read_places(path):
    places = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "place":
            raise ValueError(f"{path}: cannot read line {line.strip()}")
        places[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return places


def instance(pin):
    return pin.rsplit("/", 1)[0]


def station_logic(points):
    """Input pins of the mux ahead of an input station's register: the OAI22 and AO32 stages at the path's end"""
    first = len(points) - 1
    while first > 0 and re.match(r"(OAI22|AO32)", points[first - 1]["cell"]):
        first -= 1
    return first


def wire_cells(name, record, places):
    """Input pins of the top's wire stages between the bank pins and the switch, in path order"""
    points = record["points"]
    end = station_logic(points) if name.endswith("to_switch") else len(points)
    stages = []
    for index, point in enumerate(points[:end]):
        cell = instance(point["pin"])
        if "/" in cell or (name, cell) not in places or index == 0:
            continue
        if index + 1 < len(points) and instance(points[index + 1]["pin"]) == cell:
            if cell.startswith("u_xbar.") or cell.startswith("u_fill_bus."):
                continue
            stages.append((index, cell))
    return stages


def split_at(name, record, places, where):
    """Index of the input pin at which the path splits, at the wire's midpoint or beside the bank"""
    stages = wire_cells(name, record, places)
    if len(stages) < 2:
        raise ValueError(f"{name}: fewer than two top wire stages")
    if where == "bank":
        return stages[-1][0] if not name.endswith("to_switch") else stages[0][0]
    spots = [places[(name, cell)] for _, cell in stages]
    steps = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(spots, spots[1:])]
    half = sum(steps) / 2
    walked = 0.0
    for (index, _), step in zip(stages[1:], steps):
        walked += step
        if walked >= half:
            return index
    return stages[-1][0]


def estimate(name, record, split, station_clock, clock_to_output, mux):
    points = record["points"]
    before = points[split]["time"]
    part_a = (record["period"] + station_clock + record["uncertainty"] + record["setup"]) - (before + mux)
    part_b = record["required"] - (station_clock + clock_to_output + record["arrival"] - before)
    return part_a, part_b, before


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="report folder of the link table at the flat level")
    arguments = parser.parse_args()
    folder = arguments.reports
    paths = read_paths(f"{folder}/links_worst.txt")
    places = read_places(f"{folder}/links_places.txt")
    lines = []
    for bank in range(8):
        outbound = paths[f"bank{bank}.to_switch"]
        points = outbound["points"]
        mux_start = station_logic(points)
        mux = points[-1]["time"] - points[mux_start - 1]["time"]
        station_clock = outbound["capture"]
        clock_to_output = points[1]["delay"] if points[1]["pin"].endswith(("/QN", "/Q")) else None
        if clock_to_output is None:
            raise ValueError(f"bank{bank}.to_switch: no clock-to-output stage at the start")
        lines.append(f"bank{bank} figures: station input mux {mux:.1f} ps, register clock-to-output "
                     f"{clock_to_output:.1f} ps, station clock {station_clock:.1f} ps (input station of bank {bank})")
        for kind, where in (("to_switch", "mid"), ("from_switch", "mid"), ("fill", "mid"), ("fill", "bank")):
            name = f"bank{bank}.{kind}"
            record = paths[name]
            today = record["required"] - record["arrival"]
            try:
                split = split_at(name, record, places, where)
            except ValueError as error:
                lines.append(f"{name:<18} not estimated ({error})")
                continue
            part_a, part_b, before = estimate(name, record, split, station_clock, clock_to_output, mux)
            label = {"mid": "station at midpoint", "bank": "register beside the fill pins"}[where]
            need = "needs a station" if today < 0 else "no station needed"
            lines.append(f"{name:<18} {label:<30} today {today:7.1f} ps ({need}), split at "
                         f"{record['points'][split]['pin']}, part A {part_a:7.1f} ps, part B {part_b:7.1f} ps")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, KeyError, IndexError) as error:
        print(f"station estimate: not measured ({error}): FAIL")
        sys.exit(2)
