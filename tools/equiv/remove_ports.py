"""Copy of a flat netlist whose top module keeps the named outputs as inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()

    # Port list of the top module
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {arguments.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in arguments.port]
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    # Declarations turn into wires
    body = text[body_start:body_end]
    for port in arguments.port:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} is declared {count} times as an output of {arguments.top}")

    result = (text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):body_start]
              + body + text[body_end:])
    with open(arguments.output, "w") as file:
        file.write(result)


if __name__ == "__main__":
    main()
