"""Copy of a flat netlist whose clock gate clones hang their loads back on the RTL gate they copy.

The top's clock stage clones clock gates by region and for the port registers. A clone has the gate's master,
and its enable, test enable and clock come from the same nets as the gate's, through buffers and inverters. The
reference has the RTL gate alone, so the registers behind a clone find no partner. Each clone is taken out and
its output net joins the gate's. A clone whose inputs do not trace back to those of one RTL gate, with the same
number of inversions, stops the copy.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+[ \t]|\S+)[ \t]*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CLONE = re.compile(r"^clock_(gate_clone|port_gate)_\d+$")


def source(net, drivers):
    """Net that drives net through buffers and inverters, and the number of inverters on the way."""
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = drivers[net]
        if not re.match(r"(BUF|INV|HB)", master):
            break
        if master.startswith("INV"):
            inversions += 1
        net = pins["A"]
    return net, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    # Instances and the drivers of buffer, inverter and gate outputs
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, master, name, pins))
        for output in ("Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (master, pins)

    # Each clone and the RTL gate whose inputs it shares
    gates = {}
    clones = []
    for match, master, name, pins in instances:
        if not master.startswith("ICG"):
            continue
        key = (master,) + tuple(source(pins[pin], drivers) for pin in ("ENA", "SE", "CLK"))
        if CLONE.match(name):
            clones.append((match, name, pins, key))
        else:
            gates.setdefault(key, []).append(pins["GCLK"])
    joins = {}
    for match, name, pins, key in clones:
        if key not in gates:
            sys.exit(f"fold_clones: clone {name} shares its inputs with no RTL clock gate")
        # RTL gates with the same inputs give the same clock, so any of them serves.
        joins[pins["GCLK"]] = sorted(gates[key])[0]

    # The clones go, and their output nets take the gate's name
    removed = {match.start() for match, name, pins, key in clones}
    pieces = []
    last = 0
    for match, master, name, pins in instances:
        if match.start() in removed:
            pieces.append(text[last:match.start()])
            last = match.end()
    pieces.append(text[last:])
    result = "".join(pieces)
    result = PIN.sub(lambda found: f".{found.group(1)}({joins.get(found.group(2), found.group(2))})", result)
    with open(arguments.output, "w") as file:
        file.write(result)
    print(f"fold_clones: {len(clones)} clones folded onto {len(set(joins.values()))} RTL clock gates")


if __name__ == "__main__":
    main()
