#!/usr/bin/env python3
# ==============================================================================
# count_buffers.py: buffers of a netlist by purpose
# ==============================================================================
"""Count the buffers and delay cells of a flat netlist by what they drive.

A buffer belongs to the clock if its output reaches a clock pin through other
buffers, to a reset if it reaches only reset pins, and to scan enable if it
reaches only scan enable pins. Port buffers sit on a net of a port. Hold and
repair buffers are told apart by the names that repair gives them. Tie cells
and spare cells are counted too.

Usage: count_buffers.py NETLIST [NETLIST ...]
"""

import collections
import re
import sys

INST_RE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]+\]\s*)?([^;]+);", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
BUFFER_RE = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")

CLASSES = ["clock", "reset", "scan enable", "ports", "hold", "setup repair", "slew, load and fan-out repair",
           "macro pins (ECO)", "spare", "other"]
ROWS = {"spare": "spare cells, all kinds"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    text = open(path).read()
    insts = {}
    loads = collections.defaultdict(list)
    for m in INST_RE.finditer(text):
        cell, name, body = m.group(1), clean(m.group(2)), m.group(3)
        pins = {p: clean(n) for p, n in PIN_RE.findall(body)}
        insts[name] = (cell, pins)
        for p, n in pins.items():
            if p not in OUTPUT_PINS and not p.endswith("_DOUT"):
                loads[n].append((name, p))
    if not insts:
        sys.exit(f"error: no instances read from {path}")
    ports = set()
    for m in PORT_RE.finditer(text):
        for port in m.group(2).split(","):
            ports.add(clean(port))
    return insts, loads, ports


def reach(insts, loads, net, seen=None):
    """Set of (cell kind, pin) that a net reaches through buffers."""
    seen = set() if seen is None else seen
    found = set()
    if net in seen:
        return found
    seen.add(net)
    for inst, pin in loads.get(net, []):
        cell, pins = insts[inst]
        if BUFFER_RE.match(cell) or cell.startswith("sg13g2_inv_"):
            out = pins.get("X", pins.get("Y"))
            if out is not None:
                found |= reach(insts, loads, out, seen)
                continue
        found.add(pin)
    return found


def classify(name, cell, pins, insts, loads, ports):
    if name.startswith("spare_"):
        return "spare"
    out = pins.get("X")
    if name.startswith(("clk_", "clkbuf_")):
        return "clock"
    if name.startswith("reset_tree_"):
        return "reset"
    ends = reach(insts, loads, out) if out else set()
    if ends & CLOCK_PINS or "GATE" in ends and name.startswith("clk"):
        return "clock"
    if ends and ends <= {"RESET_B"}:
        return "reset"
    if ends and ends <= {"SCE"}:
        return "scan enable"
    if name.startswith(("input", "output", "port_buffer_")) or out in ports or pins.get("A") in ports:
        return "ports"
    if name.startswith("eco_pin_buffer_"):
        return "macro pins (ECO)"
    if name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold"
    if name.startswith("rebuffer") or name.startswith("split"):
        return "setup repair"
    if name.startswith(("load_slew", "fanout", "max_cap", "max_length", "wire")):
        return "slew, load and fan-out repair"
    return "other"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for path in sys.argv[1:]:
        insts, loads, ports = read(path)
        counts = collections.Counter()
        for name, (cell, pins) in insts.items():
            if BUFFER_RE.match(cell):
                counts[classify(name, cell, pins, insts, loads, ports)] += 1
                counts["all buffers"] += 1
            elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                counts["tie cells"] += 1
            if name.startswith("spare_") and not BUFFER_RE.match(cell):
                counts["spare"] += 1
            counts["instances"] += 1
        columns.append((path, counts))
    rows = CLASSES + ["all buffers", "tie cells", "instances"]
    print("purpose\t" + "\t".join(p for p, _ in columns))
    for row in rows:
        print(ROWS.get(row, row) + "\t" + "\t".join(str(c[row]) for _, c in columns))


if __name__ == "__main__":
    main()
