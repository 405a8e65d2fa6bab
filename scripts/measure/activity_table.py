#!/usr/bin/env python3
"""Switching activity of every RTL bit in one window, from two SAIF files that runs ending at its edges wrote from time 0."""

import argparse
import re
import sys

NET = re.compile(r"^\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1ps\)$")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def table(start_path, end_path, scope, output_path):
    scope = scope.split("/")
    path = []
    duration = None
    timescale = False
    rows = []
    with open(start_path) as start, open(end_path) as end:
        for number, (early, late) in enumerate(zip(start, end), 1):
            early = early.strip()
            late = late.strip()
            early_net = NET.match(early)
            late_net = NET.match(late)

            # Bits
            if early_net and late_net:
                if early_net.group(1) != late_net.group(1):
                    raise Unreadable(f"line {number}: {early_net.group(1)} against {late_net.group(1)}")
                instances = [name for name in path if name is not None]
                if instances[:len(scope)] != scope:
                    continue
                t0, t1, _, _, _, toggles = (int(b) - int(a) for a, b in zip(early_net.groups()[1:],
                                                                              late_net.groups()[1:]))
                if min(t0, t1, toggles) < 0:
                    raise Unreadable(f"line {number}: {late_net.group(1)} counts less in the later file")
                rows.append(("/".join(instances[len(scope):] + [unescape(late_net.group(1))]), toggles, t0, t1))
                continue

            # Structure
            if early != late and not (DURATION.match(early) and DURATION.match(late)):
                if not (early.startswith("//") and late.startswith("//")):
                    raise Unreadable(f"line {number} differs: {late[:80]}")
            if late.startswith("(INSTANCE "):
                path.append(unescape(late.split(None, 1)[1]))
            elif late == "(NET":
                path.append(None)
            elif late == ")":
                if path:
                    path.pop()
            elif DURATION.match(late):
                duration = int(DURATION.match(late).group(1)) - int(DURATION.match(early).group(1))
            elif TIMESCALE.match(late):
                timescale = True
        if start.readline() or end.readline():
            raise Unreadable("the files have different lengths")

    if not timescale:
        raise Unreadable("the time scale is not 1 ps")
    if duration is None or duration <= 0:
        raise Unreadable(f"the window lasts {duration} ps")
    if not rows:
        raise Unreadable(f"nothing under {'/'.join(scope)}")
    with open(output_path, "w") as output:
        output.write(f"# {len(rows)} bits over {duration} ps: name, transitions per ps, share of time at 1\n")
        for name, toggles, t0, t1 in rows:
            duty = t1 / (t0 + t1) if t0 + t1 else 0.0
            output.write(f"{name} {toggles / duration:.6e} {duty:.6f}\n")
    return len(rows), duration


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="SAIF of the run that ends where the window starts")
    parser.add_argument("end", help="SAIF of the run that ends where the window ends")
    parser.add_argument("output", help="table of the window's activity")
    parser.add_argument("--scope", required=True, help="instance path of the design in the files, such as tb/dut")
    arguments = parser.parse_args()
    try:
        bits, duration = table(arguments.start, arguments.end, arguments.scope, arguments.output)
    except (OSError, Unreadable) as error:
        print(f"activity table: {error}", file=sys.stderr)
        return 2
    print(f"{arguments.output}: {bits} bits over {duration / 1000:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
