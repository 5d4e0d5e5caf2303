#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py: turn output ports of a netlist into wires
# ==============================================================================
"""Copy a Verilog netlist, with the named output ports of its top module made into plain wires.

The logic that drove them stays, so the copy is the same netlist seen without those outputs.
"""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    body_end = text.find("endmodule", start)
    body = text[start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in module {top}")
    return text[:start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove, once for each")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = remove_ports(text, arguments.top, arguments.port)
    except ValueError as error:
        sys.exit(f"remove_ports: {arguments.netlist}: {error}")
    with open(arguments.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
