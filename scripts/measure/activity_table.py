#!/usr/bin/env python3
"""Switching activity of one window, from two SAIF files of runs that started recording at the same time and ended
at the window's edges: a table of every bit, or a SAIF file of the window, and optionally the clock gates whose
output moved in the window."""

import argparse
import os
import re
import sys

NET = re.compile(r"^\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE 1ps\)$")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def window(start_path, end_path, scope, output_path, saif, gates):
    scope = scope.split("/")
    path = []
    duration = None
    timescale = False
    rows = []
    bits = 0
    files = [open(start_path), open(end_path)]
    part_path = output_path + ".part"
    output = open(part_path, "w")
    try:
        for number, texts in enumerate(zip(*files), 1):
            texts = [text.strip() for text in texts]
            early, late = texts
            nets = [NET.match(text) for text in texts]

            # Bits
            if all(nets):
                name = nets[1].group(1)
                if nets[0].group(1) != name:
                    raise Unreadable(f"line {number}: {nets[0].group(1)} against {name}")
                instances = [entry for entry in path if entry is not None]
                if instances[:len(scope)] != scope:
                    if saif:
                        output.write(late + "\n")
                    continue
                counts = [int(nets[1].group(field)) - int(nets[0].group(field)) for field in range(2, 8)]
                if min(counts) < 0:
                    raise Unreadable(f"line {number}: {name} counts less in the later file")
                bits += 1
                if unescape(name) == "GCLK" and instances and instances[-1].split(".")[-1] == "u_cell":
                    gates.append((".".join(instances[len(scope):]), counts[5]))
                if saif:
                    output.write(f"({name} (T0 {counts[0]}) (T1 {counts[1]}) (TZ {counts[2]}) (TX {counts[3]}) "
                                 f"(TB {counts[4]}) (TC {counts[5]}))\n")
                else:
                    bit = "/".join(instances[len(scope):] + [unescape(name)])
                    rows.append((bit, counts[5], counts[0], counts[1]))
                continue

            # Structure
            if DURATION.match(early) and DURATION.match(late):
                duration = int(DURATION.match(late).group(1)) - int(DURATION.match(early).group(1))
                if saif:
                    output.write(f"(DURATION {duration})\n")
                continue
            if early != late and not (early.startswith("//") and late.startswith("//")):
                raise Unreadable(f"line {number} differs: {late[:80]}")
            if saif:
                output.write(late + "\n")
            if late.startswith("(INSTANCE "):
                path.append(unescape(late.split(None, 1)[1]))
            elif late == "(NET":
                path.append(None)
            elif late == ")":
                if path:
                    path.pop()
            elif TIMESCALE.match(late):
                timescale = True
        if any(handle.readline() for handle in files):
            raise Unreadable("the files have different lengths")
        if not timescale:
            raise Unreadable("the time scale is not 1 ps")
        if duration is None or duration <= 0:
            raise Unreadable(f"the window lasts {duration} ps")
        if not bits:
            raise Unreadable(f"nothing under {'/'.join(scope)}")
        if not saif:
            output.write(f"# {bits} bits over {duration} ps: name, transitions per ps, share of time at 1\n")
            for name, toggles, t0, t1 in rows:
                duty = t1 / (t0 + t1) if t0 + t1 else 0.0
                output.write(f"{name} {toggles / duration:.6e} {duty:.6f}\n")
        output.close()
        os.replace(part_path, output_path)
    finally:
        for handle in files:
            handle.close()
        if not output.closed:
            output.close()
            os.remove(part_path)
    return bits, duration


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="SAIF of the run that ends where the window starts")
    parser.add_argument("end", help="SAIF of the run that ends where the window ends")
    parser.add_argument("--output", required=True, help="table or SAIF file of the window's activity")
    parser.add_argument("--scope", required=True, help="instance path of the design in the files, such as tb/dut")
    parser.add_argument("--saif", action="store_true", help="write the window as a SAIF file instead of a table")
    parser.add_argument("--gates", help="report of the clock gates' output transitions in the window")
    arguments = parser.parse_args()
    gates = []
    try:
        bits, duration = window(arguments.start, arguments.end, arguments.scope, arguments.output, arguments.saif,
                                gates)
        if arguments.gates:
            if not gates:
                raise Unreadable("no clock gate output in the files")
            with open(arguments.gates, "w") as report:
                for gate, toggles in gates:
                    report.write(f"{'open' if toggles else 'closed'} {gate} {toggles}\n")
    except (OSError, Unreadable) as error:
        print(f"activity table: {error}", file=sys.stderr)
        return 2
    print(f"{arguments.output}: {bits} bits over {duration / 1000:.1f} ns")
    if arguments.gates:
        opened = sum(1 for gate, toggles in gates if toggles)
        print(f"{arguments.gates}: {len(gates) - opened} of {len(gates)} clock gates closed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
