"""Checks one level's layout results: macros, placement, supplies, routing, router DRC and slack."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "route", "eco", "finish"]
ROUTED_STAGES = ["route", "eco", "finish"]
WAIVABLE = {"drc", "setup", "hold"}
SIGNOFF_ITEMS = {"setup": "setup/func/slow", "hold": "hold/func/fast"}

CORE = re.compile(r"\[INFO IFP-0101\] Core BBox: \(\s*([-\d.]+)\s+([-\d.]+)\s*\) \(\s*([-\d.]+)\s+([-\d.]+)\s*\) um$")
MACRO = re.compile(r"\[INFO MPL-0035\] Macro (\S+) placed\. Bounding box \(([-\d.]+)um, ([-\d.]+)um\), "
                   r"\(([-\d.]+)um, ([-\d.]+)um\)\. Orientation (\w+)$")
ROUTER_COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$")
GRID_CONNECTED = re.compile(r"\[INFO PSM-0040\] All shapes on net (\S+) are connected\.$")
WIRING = re.compile(r"^wiring faults (\d+)$")

HEADER = {
    "stage": re.compile(r"stage (\w+)$"),
    "setup": re.compile(r"setup worst slack \(slow\) (-?[\d.]+|-?[Ii]nf) ps$"),
    "setup_total": re.compile(r"setup total negative slack (-?[\d.]+) ps$"),
    "hold": re.compile(r"hold worst slack \(fast\) (-?[\d.]+|-?[Ii]nf) ps$"),
    "hold_total": re.compile(r"hold total negative slack (-?[\d.]+) ps$"),
    "cells": re.compile(r"cells (\d+) \(taps and fill left out\), SLVT (\d+) \(([\d.]+)%\)$"),
    "area": re.compile(r"standard cell area ([\d.]+) um2, core ([\d.]+) um2, SRAM or block area ([\d.]+) um2$"),
    "utilization": re.compile(r"utilization ([\d.]+)% of the core less blocks$"),
}
HEADER_END = ("Startpoint:", "Endpoint", "No paths found", "max_delay/", "min_delay/", "Cell type report")

DRC_LINES = [re.compile(r"violation type: \S.*$"), re.compile(r"\tsrcs: .*$"),
             re.compile(r"\tbbox = \([-\d. ]+,[-\d. ]+\) - \([-\d. ]+,[-\d. ]+\) on Layer \S+$")]


class Findings:
    def __init__(self):
        self.items = []

    def add(self, item, text):
        self.items.append((item, text))


def read_lines(path, findings, what):
    if not path.is_file():
        findings.add("report", f"missing {what}: {path}")
        return None
    with open(path, errors="replace") as file:
        return file.read().splitlines()


def matches(lines, trigger, pattern, path, findings):
    """Lines holding the trigger, each of which must match the pattern."""
    found = []
    for number, line in enumerate(lines, 1):
        if trigger not in line:
            continue
        match = pattern.search(line)
        if match is None:
            findings.add("report", f"unparsed line {path}:{number}: {line.strip()}")
        else:
            found.append(match)
    return found


# Stage report header
def read_report(path, stage, findings):
    lines = read_lines(path, findings, f"{stage} report")
    if lines is None:
        return None
    values = {}
    for number, line in enumerate(lines, 1):
        if line.startswith(HEADER_END):
            break
        for name, pattern in HEADER.items():
            match = pattern.match(line)
            if match:
                values[name] = match.groups()
                break
        else:
            findings.add("report", f"unparsed line {path}:{number}: {line}")
    for name in HEADER:
        if name not in values:
            findings.add("report", f"{path} gives no {name.replace('_', ' ')} line")
    if "stage" in values and values["stage"][0] != stage:
        findings.add("report", f"{path} is the report of stage {values['stage'][0]}, not {stage}")
    return values


# Errors of a stage, such as a failed placement or supply check
def check_errors(lines, path, findings):
    for number, line in enumerate(lines, 1):
        if "[ERROR" in line or line.startswith("Error:"):
            item = "placement" if "DPL-" in line else "supply" if "PSM-" in line else "stage"
            findings.add(item, f"{path}:{number}: {line.strip()}")
        elif "PSM-" in line and "nconnected" in line:
            findings.add("supply", f"{path}:{number}: {line.strip()}")


# Macros inside the core and apart, and all of them placed by a logged step
def check_macros(lines, path, block_area, findings):
    cores = matches(lines, "IFP-0101", CORE, path, findings)
    macros = {}
    for match in matches(lines, "MPL-0035", MACRO, path, findings):
        macros[match.group(1)] = [float(value) for value in match.groups()[1:5]]
    if not cores:
        findings.add("report", f"{path} gives no core outline")
        return
    left, bottom, right, top = (float(value) for value in cores[-1].groups())
    tolerance = 0.0005
    for name, (x1, y1, x2, y2) in macros.items():
        if x1 < left - tolerance or y1 < bottom - tolerance or x2 > right + tolerance or y2 > top + tolerance:
            findings.add("macros", f"{name} at ({x1}, {y1}) ({x2}, {y2}) lies outside the core")
    names = sorted(macros)
    for index, first in enumerate(names):
        a = macros[first]
        for second in names[index + 1:]:
            b = macros[second]
            if min(a[2], b[2]) - max(a[0], b[0]) > tolerance and min(a[3], b[3]) - max(a[1], b[1]) > tolerance:
                findings.add("macros", f"{first} overlaps {second}")
    placed_area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in macros.values())
    if block_area is not None and abs(placed_area - block_area) > 0.1 + 0.001 * block_area:
        findings.add("macros", f"{path} places {len(macros)} macros of {placed_area:.1f} um2, "
                     f"the stage report counts {block_area:.1f} um2 of blocks")


# Nets with two or more connections and no wire in a routed DEF
def check_routed(path, findings):
    if not path.is_file():
        findings.add("report", f"missing routed DEF: {path}")
        return
    nets = 0
    unrouted = []
    inside = False
    name = None
    pins = 0
    routed = False
    header = False
    with open(path, errors="replace") as file:
        for line in file:
            text = line.strip()
            if not inside:
                inside = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("NEW "):
                continue
            if text.startswith("- "):
                if name is not None and pins > 1 and not routed:
                    unrouted.append(name)
                nets += 1
                name = text.split()[1]
                pins = 0
                routed = False
                header = True
            if header:
                part, plus, rest = text.partition("+")
                pins += part.count("(")
                if plus:
                    header = False
                    text = plus + rest
            if not header and re.search(r"\+ (ROUTED|FIXED|COVER)\b", text):
                routed = True
    if nets == 0:
        findings.add("report", f"{path} has no nets")
        return
    if pins > 1 and not routed:
        unrouted.append(name)
    if unrouted:
        findings.add("routing", f"{len(unrouted)} of {nets} nets in {path} have no wire, such as "
                     + ", ".join(unrouted[:5]))


def check_drc_report(path, findings):
    lines = read_lines(path, findings, "DRC report")
    if lines is None:
        return
    count = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not any(pattern.match(line) for pattern in DRC_LINES):
            findings.add("report", f"unparsed line {path}:{number}: {line.strip()}")
        elif line.startswith("violation type:"):
            count += 1
    if count:
        findings.add("drc", f"{path} lists {count} router DRC violations")


def check_router_count(lines, path, findings):
    counts = matches(lines, "Number of violations", ROUTER_COUNT, path, findings)
    if not counts:
        findings.add("report", f"{path} gives no router violation count")
    elif int(counts[-1].group(1)):
        findings.add("drc", f"the router ends with {counts[-1].group(1)} violations in {path}")


def check_wiring(lines, path, findings):
    counts = matches(lines, "wiring faults", WIRING, path, findings)
    if not counts:
        findings.add("routing", f"{path} shows no wiring check for opens")
    elif int(counts[-1].group(1)):
        findings.add("routing", f"{path} reports {counts[-1].group(1)} wiring faults, such as opens")


def check_supplies(lines, path, supplies, findings):
    connected = {match.group(1) for match in matches(lines, "PSM-0040", GRID_CONNECTED, path, findings)}
    for net in supplies:
        if net not in connected:
            findings.add("supply", f"{path} shows no passed connectivity check of supply net {net}")


# Pending rows: the project's own keys flow-LEVEL-ITEM, and the sign-off command's slack rows
def read_pending(path, findings):
    rows = []
    if not path.is_file():
        return rows
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) < 2:
                findings.add("report", f"unparsed line {path}:{number}: a row needs a key and a reason")
                continue
            rows.append(parts[0])
    return rows


def waived_by(row, level, item):
    if ":" not in row:
        return fnmatch.fnmatchcase(f"flow-{level}-{item}", row)
    parts = row.split(":")
    if item not in SIGNOFF_ITEMS or len(parts) not in (2, 3) or parts[1] != "slack":
        return False
    if not fnmatch.fnmatchcase(level, parts[0]):
        return False
    return len(parts) == 2 or fnmatch.fnmatchcase(SIGNOFF_ITEMS[item], parts[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", type=Path, help="the level's flow folder, build/LEVEL by default")
    parser.add_argument("--stage", default="finish", choices=STAGES[1:], help="the last stage that the flow ran")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--log", default="{stage}/{stage}.log", help="log of a stage within the level's folder")
    arguments = parser.parse_args()
    build = arguments.build or Path("build") / arguments.level
    findings = Findings()
    stages = STAGES[:STAGES.index(arguments.stage) + 1]
    last = stages[-1]

    # Logs and reports of every stage
    logs = {}
    reports = {}
    for stage in stages:
        path = build / arguments.log.format(stage=stage)
        lines = read_lines(path, findings, f"{stage} log")
        if lines is not None:
            logs[stage] = (path, lines)
            check_errors(lines, path, findings)
        if stage != "floorplan":
            reports[stage] = read_report(build / stage / "report.txt", stage, findings)

    # Macros
    if "floorplan" in logs:
        area = reports.get("place") or {}
        block_area = float(area["area"][2]) if "area" in area else None
        check_macros(logs["floorplan"][1], logs["floorplan"][0], block_area, findings)

    # Supplies
    if last in logs:
        check_supplies(logs[last][1], logs[last][0], arguments.supplies, findings)

    # Result, routing and router DRC
    result = build / last / ("final.def" if last == "finish" else f"{last}.def")
    if last in ROUTED_STAGES:
        check_routed(result, findings)
        if last in logs:
            check_wiring(logs[last][1], logs[last][0], findings)
        if last == "finish":
            check_drc_report(build / "finish" / "drc.rpt", findings)
        elif last in logs:
            check_router_count(logs[last][1], logs[last][0], findings)
    elif not result.is_file():
        findings.add("report", f"missing {last} result: {result}")

    # Slack at the last stage
    report = reports.get(last) or {}
    for item in ("setup", "hold"):
        if item in report:
            slack = float(report[item][0])
            if slack < 0:
                findings.add(item, f"worst {item} slack {slack:.1f} ps at stage {last}")

    # Verdict
    rows = read_pending(arguments.pending, findings)
    used = set()
    failed = False
    for item, text in findings.items:
        rows_for_item = [row for row in rows if item in WAIVABLE and waived_by(row, arguments.level, item)]
        if rows_for_item:
            used.update(rows_for_item)
            print(f"PENDING {arguments.level} {item}: {text} (listed as {rows_for_item[0]})")
        else:
            failed = True
            print(f"FAIL {arguments.level} {item}: {text}")
    for row in rows:
        if row.startswith(f"flow-{arguments.level}-") and row not in used:
            failed = True
            print(f"FAIL {arguments.level} pending: the row {row} lists nothing that fails")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {arguments.level}: flow checks through stage {last} in {build}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
