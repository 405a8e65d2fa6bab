#!/usr/bin/env python3
"""Threshold-voltage mix of each level's standard cells, from a netlist or a DEF."""

import argparse
import collections
import re
import sys

FLAVORS = ("L", "R", "SL", "SRAM")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri|assign|reg)\b")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*\))?\s*(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(", re.S)


class Unreadable(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_masters(path):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"{path}: module {name} has no header")
        masters = collections.Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Unreadable(f"{path}: module {name}: cannot read '{statement[:80]}'")
            masters[instance.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise Unreadable(f"{path}: no module")

    # Hierarchy below the one module that nothing instantiates
    used = {master for masters in modules.values() for master in masters if master in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules ({' '.join(tops)})")

    def flatten(name, depth=0):
        if depth > 64:
            raise Unreadable(f"{path}: hierarchy too deep under {name}")
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return tops[0], flatten(tops[0])


def def_masters(path):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise Unreadable(f"{path}: no DESIGN or COMPONENTS section")
    masters = collections.Counter()
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        masters[fields[2]] += 1
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(entries)} components where the header gives {section.group(1)}")
    return design.group(1), masters


def level_mix(path):
    name, masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
    flavors = collections.Counter()
    macros = collections.Counter()
    physical = 0
    for master, count in masters.items():
        cell = KIT_CELL.match(master)
        if not cell:
            macros[master] += count
        elif PHYSICAL_ONLY.match(cell.group(1)):
            physical += count
        else:
            flavors[cell.group(2)] += count
    return name, flavors, macros, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="one netlist (.v) or DEF (.def) for each level")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    shares = []
    try:
        for path in arguments.files:
            name, flavors, macros, physical = level_mix(path)
            cells = sum(flavors.values())
            if cells == 0:
                raise Unreadable(f"{path}: no standard cell")
            share = 100.0 * flavors["SL"] / cells
            counts = ", ".join(f"{flavor} {flavors[flavor]}" for flavor in FLAVORS)
            blocks = ", ".join(f"{master} {count}" for master, count in sorted(macros.items())) or "none"
            print(f"{name}: {cells} cells ({counts}), SLVT {share:.1f}%; "
                  f"left out: {physical} fill, tap and decap cells, blocks {blocks}")
            shares.append((name, share))
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"Vt mix: not measured ({error}), limit {arguments.limit:g}% SLVT: FAIL")
        return 2

    worst = max(share for _, share in shares)
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    figures = ", ".join(f"{name} {share:.1f}%" for name, share in shares)
    print(f"Vt mix: SLVT {figures}, limit {arguments.limit:g}% per level: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
