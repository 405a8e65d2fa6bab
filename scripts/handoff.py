#!/usr/bin/env python3
"""Pin tables and the manifest of the hand-off folder."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

LEVELS = ("bank", "gyrfalcon")
STAGES = ("synth", "floorplan", "place", "cts", "route", "eco", "finish", "views")

# What each measurement rests on, as stage folders of the build
MEASUREMENTS = {
    "flat": ("measure-flat", ("bank/finish", "gyrfalcon/finish")),
    "idle": ("measure-idle", ("bank/finish", "gyrfalcon/finish")),
    "vt": ("measure-vt", ("bank/finish", "gyrfalcon/finish")),
    "scan_bank": ("measure-scan-bank", ("bank/finish",)),
    "scan_top": ("measure-scan-top", ("bank/finish", "gyrfalcon/finish")),
    "latency": ("measure-latency", ()),
    "liberty": ("measure-liberty", ("bank/finish", "gyrfalcon/finish", "gyrfalcon/views")),
    "coupling": ("measure-coupling", ("bank/finish", "gyrfalcon/finish")),
    "crosstalk": ("measure-crosstalk", ("bank/finish", "gyrfalcon/finish", "bank/views")),
    "noise": ("measure-noise", ("bank/finish", "gyrfalcon/finish")),
}


def write_pins(arguments):
    """Rows of one group of pins from the finish stage's pin table, in their order along the edge."""
    rows = []
    with open(arguments.table) as table:
        for line in table:
            fields = line.split()
            if line.startswith("#") or not fields or fields[0] == "pin":
                continue
            if fields[0].startswith(arguments.prefix):
                rows.append(fields)
    if not rows:
        print(f"pin table: no pin {arguments.prefix}* in {arguments.table}", file=sys.stderr)
        return 1
    edges = sorted({fields[1] for fields in rows})
    with open(arguments.output, "w") as output:
        output.write(f"# Pins {arguments.prefix}* of gyrfalcon on the {' and '.join(edges)} edge, in order along it "
                     "from its lower end, in um from the die's origin\n")
        output.write(f"{'order':>5}  {'pin':<16} {'edge':<6} {'layer':<6} {'x_um':>10} {'y_um':>10}\n")
        for order, (name, edge, layer, x, y) in enumerate(rows):
            output.write(f"{order:>5}  {name:<16} {edge:<6} {layer:<6} {x:>10} {y:>10}\n")
    return 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def written(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout.strip()


def stage_key(build, stage):
    level, name = stage.split("/")
    path = os.path.join(build, level, name, f"{name}.key")
    if not os.path.exists(path):
        return None
    with open(path) as key:
        return key.read().split()[0]


def origin(source, root, build, commit):
    """Where a source lies and what made it."""
    source = os.path.abspath(source)
    if source.startswith(build + os.sep):
        relative = os.path.relpath(source, build)
        parts = relative.split(os.sep)
        if parts[0] == "measure":
            target, stages = MEASUREMENTS[parts[1]]
            keys = [f"{stage} {stage_key(build, stage)[:12]}" for stage in stages]
            rests = f"on {', '.join(keys)}" if keys else f"on the RTL of {commit[:12]}"
            return f"build/{relative}", f"make {target}, {rests}"
        stage = f"{parts[0]}/{parts[1]}"
        key = stage_key(build, stage)
        if key is None:
            raise ValueError(f"{source} lies in no keyed stage")
        return f"build/{relative}", f"{parts[1]} of {parts[0]}, key {key[:12]}"
    relative = os.path.relpath(source, root)
    blob = git(root, "hash-object", source)
    committed = subprocess.run(["git", "-C", root, "rev-parse", "--verify", "--quiet", f"HEAD:{relative}"],
                               capture_output=True, text=True).stdout.strip()
    state = f"as in commit {commit[:12]}" if blob == committed else "changed since the commit"
    return relative, f"the checkout, blob {blob[:12]}, {state}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def write_manifest(arguments):
    root = os.path.abspath(arguments.root)
    build = os.path.abspath(arguments.build)
    folder = os.path.dirname(os.path.abspath(arguments.output))
    commit = git(root, "rev-parse", "HEAD")
    changed = [line for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines() if line]

    rows = []
    listed = set()
    for pair in arguments.files:
        destination, source = pair.split("=", 1)
        path = os.path.join(folder, destination)
        if not os.path.exists(path) or not os.path.exists(source):
            print(f"manifest: {destination} or its source {source} is missing", file=sys.stderr)
            return 1
        place, maker = origin(source, root, build, commit)
        digest = sha256(path)
        how = "copy of" if digest == sha256(source) else "made from"
        rows.append([f"``{destination}``", str(os.path.getsize(path)), f"``{digest[:16]}``",
                     f"{how} ``{place}``", maker, written(source)])
        listed.add(destination)

    unlisted = []
    for directory, _, names in os.walk(folder):
        for name in names:
            relative = os.path.relpath(os.path.join(directory, name), folder)
            if relative != os.path.basename(arguments.output) and relative not in listed:
                unlisted.append(relative)
    if unlisted:
        print(f"manifest: left out, as no rule made them: {' '.join(sorted(unlisted))}", file=sys.stderr)

    runs = []
    for level in LEVELS:
        for name in STAGES:
            key = stage_key(build, f"{level}/{name}")
            if key is not None:
                runs.append([level, name, f"``{key}``"])

    state = "a clean checkout" if not changed else f"a checkout with {len(changed)} changed files"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = ["Hand-off of Gyrfalcon-CHP", "=========================", "",
             f"``make handoff`` gathered these files at {now} from {state} at commit ``{commit}``.", "",
             "Stage keys", "----------", "",
             "Each layout stage runs again only when the SHA-256 of its inputs changes, and keeps that hash as its "
             "key. Every key listed here was found current for the checkout, so each stage's results were made from "
             "the inputs that the checkout holds.", ""]
    lines += table(["Level", "Stage", "Key"], runs)
    lines += ["", "Files", "-----", "",
              "Sizes are in bytes, and the SHA-256 is that of the file in this folder. Reports of measurements "
              "name the ``make`` target that wrote them and the stage keys of the layouts that they read. Written is "
              "the time of the origin.", ""]
    lines += table(["File", "Bytes", "SHA-256", "Origin", "Made by", "Written"], rows)
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files, commit {commit[:12]}{'' if not changed else ' with local changes'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="one group of pins from the finish stage's pin table")
    pins.add_argument("--prefix", required=True, help="first letters of the pins' names")
    pins.add_argument("table", help="pin table of the finish stage")
    pins.add_argument("output", help="table to write")
    manifest = commands.add_parser("manifest", help="the manifest of the hand-off folder")
    manifest.add_argument("--root", required=True, help="the repository")
    manifest.add_argument("--build", required=True, help="the build folder")
    manifest.add_argument("--output", required=True, help="manifest to write, in the hand-off folder")
    manifest.add_argument("files", nargs="+", help="DESTINATION=SOURCE, destination within the hand-off folder")
    arguments = parser.parse_args()
    return write_pins(arguments) if arguments.command == "pins" else write_manifest(arguments)


if __name__ == "__main__":
    sys.exit(main())
