#!/usr/bin/env python3
# ==============================================================================
# power_table.py: power at the workload by unit and by clock source
# ==============================================================================
"""Group the sign-off power report of a layout by unit and by clock source.

Inputs are the final netlist (Verilog), the per-instance power table that the
sign-off power check writes (instance, cell, internal, switching, leakage and
total power in watts) and the pin activity that it annotated (transitions per
second and duty of every pin, from the workload run of the final netlist).

Each register's clock pin is traced back through buffers and delay cells to its
source: a clock gate (the register is gated) or a clock port (free-running).
Spare flip-flops, whose clock pin is tied, are counted apart.
A register's load rate is the share of clock cycles in which its output
changes; it is the least enable activity that the register could have. A gated
register's enable activity is its gate's output pulse rate over the clock's.

Usage: power_table.py NETLIST INSTANCES_TSV ACTIVITY_TCL [--groups FILE] [--rst FILE]
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = {"clk": 125e6, "clk_axil": 62.5e6}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|dlygate4sd\d)_?\w*$")
INST_RE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    insts = {}
    driver = {}
    for m in INST_RE.finditer(text):
        cell, name, body = m.group(1), clean(m.group(2)), m.group(3)
        pins = {p: clean(n) for p, n in PIN_RE.findall(body)}
        insts[name] = (cell, pins)
        for p, n in pins.items():
            if p in OUTPUT_PINS:
                driver[n] = (name, p)
    if not insts:
        sys.exit(f"error: no instances read from {path}")
    return insts, driver


def read_power(path):
    power = {}
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or "total_w" not in head:
            sys.exit(f"error: unexpected header in {path}: {head}")
        col = head.index("total_w")
        for line in f:
            row = line.rstrip("\n").split("\t")
            if len(row) != len(head):
                sys.exit(f"error: unparsed line in {path}: {line!r}")
            power[row[0]] = float(row[col])
    return power


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        line = line.rstrip("\n")
        if not line.startswith("set "):
            continue
        m = pat.match(line)
        if not m:
            sys.exit(f"error: unparsed line in {path}: {line!r}")
        key = m.group(1).replace("\\", "")
        act[key] = (float(m.group(2)), float(m.group(3)))
    return act


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_port["):
        return "g_port[*]." + parts[1] if len(parts) > 1 else parts[0]
    return parts[0] if len(parts) > 1 else "(top)"


def group_of(name):
    """Register name without its bit index and cell suffix, ports folded."""
    base = name.split("$")[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"^g_port\[\d\]", "g_port[*]", base)


def trace(insts, driver, net):
    """Follow a clock net back to a clock gate or a port: (kind, source)."""
    seen = 0
    while seen < 64:
        seen += 1
        if net in CLOCK_PORTS:
            return "port", net
        if net not in driver:
            return "port", net
        inst, pin = driver[net]
        cell, pins = insts[inst]
        if cell == "sg13g2_slgcp_1":
            return "gate", inst
        if PASS_CELLS.match(cell) and "A" in pins:
            net = pins["A"]
            continue
        return "other", inst
    return "other", net


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("instances")
    ap.add_argument("activity")
    ap.add_argument("--groups", help="write the register groups as TSV")
    ap.add_argument("--rst", help="write the unit table as reStructuredText")
    a = ap.parse_args()

    insts, driver = read_netlist(a.netlist)
    power = read_power(a.instances)
    act = read_activity(a.activity)

    missing = [n for n, (c, _) in insts.items() if n not in power]
    if missing:
        sys.exit(f"error: {len(missing)} netlist instances have no power, first {missing[0]}")

    units = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: collections.Counter())
    classes = collections.Counter()
    totals = collections.Counter()
    port_of_gate = {}
    for name, (cell, pins) in insts.items():
        p = power[name]
        totals["all"] += p
        if cell.startswith("RM_IHPSG13"):
            classes["macros"] += p
            classes["macros_n"] += 1
            continue
        if cell == "sg13g2_slgcp_1":
            classes["gates"] += p
            classes["gates_n"] += 1
            continue
        if "CLK" not in pins or not cell.startswith("sg13g2_sdf") and not cell.startswith("sg13g2_df"):
            classes["other"] += p
            continue
        kind, src = trace(insts, driver, pins["CLK"])
        if kind == "other" and insts[src][0].startswith("sg13g2_tie"):
            classes["spare"] += p
            classes["spare_n"] += 1
            continue
        clock = src if kind == "port" else None
        if kind == "gate":
            gpins = insts[src][1]
            ckind, csrc = trace(insts, driver, gpins["CLK"])
            clock = csrc
        if clock not in CLOCK_PORTS:
            sys.exit(f"error: register {name} traced to {kind} {src}, not a clock port")
        freq = CLOCK_PORTS[clock]
        q = act.get(f"{name}.Q")
        if q is None:
            sys.exit(f"error: no activity for {name}.Q")
        load = min(1.0, q[0] / freq)
        u = unit_of(name)
        g = group_of(name)
        if kind == "gate":
            gclk = act.get(f"{src}.GCLK")
            if gclk is None:
                sys.exit(f"error: no activity for {src}.GCLK")
            enable = gclk[0] / (2 * freq)
            units[u]["gated"] += 1
            units[u]["gated_w"] += p
            units[u]["enable_sum"] += enable
            classes["gated"] += p
            classes["gated_n"] += 1
            groups[g]["gated"] += 1
        else:
            units[u]["free"] += 1
            units[u]["free_w"] += p
            units[u]["free_load_sum"] += load
            classes["free"] += p
            classes["free_n"] += 1
            groups[g]["free"] += 1
            groups[g]["free_w"] += p
        units[u]["load_sum"] += load
        groups[g]["load_sum"] += load
        groups[g]["w"] += p
        groups[g]["clock_" + clock] = 1

    rows = []
    for u, c in sorted(units.items(), key=lambda kv: -(kv[1]["free_w"] + kv[1]["gated_w"])):
        n = c["free"] + c["gated"]
        rows.append((u, n, c["gated"],
                     c["free_load_sum"] / c["free"] if c["free"] else 0.0,
                     c["enable_sum"] / c["gated"] if c["gated"] else 0.0,
                     c["free_w"] * 1e3, c["gated_w"] * 1e3))

    head = ("unit", "registers", "gated", "free load rate", "gated enable", "free mW", "gated mW")
    print("\t".join(head))
    for r in rows:
        print(f"{r[0]}\t{r[1]}\t{r[2]}\t{r[3]:.4f}\t{r[4]:.4f}\t{r[5]:.3f}\t{r[6]:.3f}")
    print(f"# free-running registers {classes['free_n']} {classes['free']*1e3:.2f} mW; "
          f"gated registers {classes['gated_n']} {classes['gated']*1e3:.2f} mW; "
          f"clock gates {classes['gates_n']} {classes['gates']*1e3:.2f} mW; "
          f"macros {classes['macros_n']} {classes['macros']*1e3:.2f} mW; "
          f"spare flip-flops {classes['spare_n']} {classes['spare']*1e3:.2f} mW; "
          f"other cells {classes['other']*1e3:.2f} mW; total {totals['all']*1e3:.2f} mW")

    if a.groups:
        with open(a.groups, "w") as f:
            f.write("group\tclock\tfree\tgated\tmean_load_rate\tfree_mw\ttotal_mw\n")
            for g, c in sorted(groups.items(), key=lambda kv: -kv[1]["free_w"]):
                n = c["free"] + c["gated"]
                clock = "clk_axil" if c["clock_clk_axil"] else "clk"
                f.write(f"{g}\t{clock}\t{c['free']}\t{c['gated']}\t{c['load_sum']/n:.5f}\t"
                        f"{c['free_w']*1e3:.4f}\t{c['w']*1e3:.4f}\n")

    if a.rst:
        with open(a.rst, "w") as f:
            f.write("=" * 22 + " ========= ======= ========== ======== ======== ========\n")
            f.write(f"{'Unit':22} Registers Gated   Free: load Gated:   Free     Gated\n")
            f.write(f"{'':22} {'':9} {'':7} rate       enable   (mW)     (mW)\n")
            f.write("=" * 22 + " ========= ======= ========== ======== ======== ========\n")
            for r in rows:
                f.write(f"{r[0]:22} {r[1]:9,} {r[2]:7,} {r[3]:10.4f} {r[4]:8.4f} {r[5]:8.2f} {r[6]:8.2f}\n")
            f.write("=" * 22 + " ========= ======= ========== ======== ======== ========\n")


if __name__ == "__main__":
    main()
