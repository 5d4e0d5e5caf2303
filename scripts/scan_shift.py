#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: trace and flush the scan chains of gva
# ==============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 16
TOP = "gva"

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
LEF_FILES = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef",
             KIT / "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
             KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# ------------------------------------------------------------------------------
# Netlist choice
# ------------------------------------------------------------------------------

def is_stitched(path):
    text = path.read_text(errors="replace")
    if path.suffix == ".def":
        return re.search(r"\(\s*\S+\s+SCD\s*\)", text) is not None
    return re.search(r"\.SCD\s*\(\s*[^)\s]", text) is not None


def newest_netlist(results, stitched=True):
    """The newest Verilog netlist or DEF, the Verilog first where a stage wrote both."""
    candidates = list(results.glob("*.v")) + list(results.glob("*.def"))
    candidates.sort(key=lambda path: (path.stat().st_mtime, path.suffix == ".v"), reverse=True)
    for path in candidates:
        if not stitched or is_stitched(path):
            return path
    return None


def netlist_verilog(path, work):
    """A DEF is written out as Verilog by OpenROAD, which reads the kit's LEF views."""
    if not path.is_file():
        fail(f"netlist {path} does not exist")
    if path.suffix != ".def":
        return path
    for lef in LEF_FILES:
        if not lef.is_file():
            fail(f"LEF view {lef} is missing")
    verilog = work / (path.stem + ".v")
    script = work / "def_to_verilog.tcl"
    lines = [f"read_lef {lef}" for lef in LEF_FILES]
    lines += [f"read_def {path.resolve()}", f"write_verilog {verilog}"]
    script.write_text("\n".join(lines) + "\n")
    log = work / "def_to_verilog.log"
    with open(log, "w") as channel:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=channel,
                                    stderr=subprocess.STDOUT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"DEF to Verilog conversion did not finish: {error}")
    if result.returncode != 0 or not verilog.is_file():
        fail(f"DEF to Verilog conversion failed, see {log}")
    return verilog


# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

def read_cell_models(paths):
    """Pin directions of every cell, and the cells that only pass one input to one output."""
    directions = {}
    passing = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            body = re.sub(r"//[^\n]*", "", body)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", "", names)
                for pin in re.findall(r"\w+", names):
                    if pin not in ("wire", "reg", "logic"):
                        pins[pin] = kind
            directions[name] = pins
            inputs = [pin for pin, kind in pins.items() if kind == "input"]
            outputs = [pin for pin, kind in pins.items() if kind == "output"]
            gates = [(kind, [word.strip() for word in args.split(",")])
                     for kind, args in re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\)\s*;", body, re.M)]
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
                kind, args = gates[0]
                if kind in ("buf", "not") and args == [outputs[0], inputs[0]]:
                    passing[name] = (inputs[0], outputs[0], kind == "not")
    return directions, passing


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Netlist:
    def __init__(self):
        self.ports = {}          # port bit -> input / output / inout
        self.cells = {}          # instance -> (cell, {pin: net})
        self.alias = {}


def read_netlist(path, top):
    stream = list(tokens(path.read_text(errors="replace")))
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            fail(f"{path.name}: expected '{expected}' but read '{token[1]}' at token {position}")
        position += 1
        return token

    def reference():
        """One net expression as a list of bit names (None for a constant bit)."""
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits += reference()
                if take()[1] == "}":
                    return bits
        if kind == "num":
            width = re.match(r"(\d+)'", value)
            return [None] * (int(width.group(1)) if width else 1)
        if kind != "id":
            fail(f"{path.name}: unexpected '{value}' in a connection")
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        if value in buses:
            high, low = buses[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    netlist = Netlist()
    buses = {}
    found = False
    while peek()[0] != "end":
        if peek()[1] != "module":
            take()
            continue
        take("module")
        name = take()[1]
        if name != top:
            while take()[1] != "endmodule":
                pass
            continue
        found = True
        while take()[1] != ";":
            pass
        while peek()[1] != "endmodule":
            if peek()[0] == "end":
                fail(f"{path.name}: module {top} has no end")
            word = peek()[1]
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                take()
                span = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    span = (high, low)
                while True:
                    signal = take()[1]
                    if span:
                        buses[signal] = span
                    if word in ("input", "output", "inout"):
                        bits = [signal] if span is None else \
                            [f"{signal}[{bit}]" for bit in range(min(span), max(span) + 1)]
                        for bit in bits:
                            netlist.ports[bit] = word
                    if take()[1] == ";":
                        break
            elif word == "assign":
                take()
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    fail(f"{path.name}: assign of unequal widths near {left[0]}")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        netlist.alias.setdefault(target, []).append(source)
            else:
                cell = take()[1]
                if peek()[1] == "#":
                    fail(f"{path.name}: parameterised instance of {cell}")
                instance = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = reference() if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                netlist.cells[instance] = (cell, pins)
        take("endmodule")
    if not found:
        fail(f"{path.name} holds no module {top}")
    return netlist


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, directions, passing):
        self.netlist = netlist
        self.passing = passing
        self.parent = {}
        for target, sources in netlist.alias.items():
            for source in sources:
                self.join(target, source)
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for instance, (cell, pins) in netlist.cells.items():
            kinds = directions.get(cell, {})
            for pin, bits in pins.items():
                if len(bits) != 1 or bits[0] is None:
                    continue
                net = self.find(bits[0])
                self.pin_net[(instance, pin)] = net
                if kinds.get(pin) == "output":
                    self.driver[net] = (instance, pin)
                elif kinds.get(pin) == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
        self.port_net = {port: self.find(port) for port in netlist.ports}
        self.output_ports = {}
        for port, kind in netlist.ports.items():
            if kind == "output":
                self.output_ports.setdefault(self.port_net[port], []).append(port)
            else:
                self.driver.setdefault(self.port_net[port], ("port", port))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def forward(self, net, invert=False, seen=None):
        """Every load reached from a net through buffers and inverters, with its inversion."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        reached = [("port", port, invert) for port in self.output_ports.get(net, [])]
        for instance, pin in self.loads.get(net, []):
            cell = self.netlist.cells[instance][0]
            if cell in self.passing and pin == self.passing[cell][0]:
                output_net = self.pin_net.get((instance, self.passing[cell][1]))
                if output_net is not None:
                    reached += self.forward(output_net, invert ^ self.passing[cell][2], seen)
            else:
                reached.append((instance, pin, invert))
        return reached

    def backward(self, net, invert=False):
        """The driver behind a net's buffers and inverters, with the inversion between."""
        for _ in range(10000):
            source = self.driver.get(net)
            if source is None:
                return None, None, invert
            instance, pin = source
            if instance == "port":
                return "port", pin, invert
            cell = self.netlist.cells[instance][0]
            if cell not in self.passing:
                return instance, pin, invert
            net = self.pin_net.get((instance, self.passing[cell][0]))
            invert ^= self.passing[cell][2]
            if net is None:
                return None, None, invert
        fail(f"buffer loop behind net {net}")


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

def scan_flops(netlist, directions):
    """Scan flops of the chains. Spare flops stand outside them, with every input tied."""
    return sorted(instance for instance, (cell, _) in netlist.cells.items()
                  if {"SCD", "SCE", "CLK"} <= directions.get(cell, {}).keys()
                  and not instance.startswith("spare_"))


def trace_chains(graph, flops, chains):
    """Follows scan_in[i] through SCD and Q pins to scan_out[i], and checks every link on the way."""
    flop_set = set(flops)
    owner = {}
    results = []
    errors = []
    for chain in range(chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if port_in not in graph.port_net or port_out not in graph.port_net:
            fail(f"the netlist lacks port {port_in} or {port_out}")
        members = []
        invert = False
        outputs = [(graph.port_net[port_in], False)]
        while True:
            reached = [(instance, pin, flip) for net, inverted in outputs
                       for instance, pin, flip in graph.forward(net, inverted)
                       if pin == "SCD" and instance in flop_set]
            if len(reached) > 1:
                errors.append(f"chain {chain} forks after {len(members)} flops into "
                              + ", ".join(instance for instance, _, _ in reached[:4]))
                break
            if not reached:
                break
            flop, _, flip = reached[0]
            if flop in owner:
                errors.append(f"chain {chain} reaches {flop}, which chain {owner[flop][0]} holds "
                              f"at position {owner[flop][1]}")
                break
            owner[flop] = (chain, len(members))
            members.append(flop)
            invert ^= flip
            outputs = [(graph.pin_net[(flop, pin)], pin == "Q_N") for pin in ("Q", "Q_N")
                       if (flop, pin) in graph.pin_net]

        last = members[-1] if members else None
        end, end_pin, flip = graph.backward(graph.port_net[port_out])
        if end not in (None, "port") and end_pin not in ("Q", "Q_N"):
            # The chain's end passes an AND gate with test_mode, so scan_out rests at 0 outside test.
            cell = graph.netlist.cells[end][0]
            gated = None
            for pin in ("A", "B"):
                other = "B" if pin == "A" else "A"
                side = graph.backward(graph.pin_net.get((end, other), ""), False)
                if re.match(r"sg13g2_and2_\d+$", cell) and side[:2] == ("port", "test_mode") and not side[2]:
                    gated = graph.backward(graph.pin_net.get((end, pin), ""), flip)
            if gated is None:
                errors.append(f"chain {chain}: {port_out} is driven by {end} ({cell}), "
                              "neither a chain flop nor a gate with test_mode")
                end = None
            else:
                end, end_pin, flip = gated
        if end != last or end_pin not in ("Q", "Q_N"):
            errors.append(f"chain {chain}: the trace from {port_in} ends at {last}, "
                          f"but {port_out} is driven from {end}")
        results.append({"chain": chain, "members": members, "invert": invert ^ flip ^ (end_pin == "Q_N")})
    return results, errors


def clock_port(graph, flop):
    """The clock port behind a flop, through buffers, inverters and clock gates, with ~ where inverted."""
    net = graph.pin_net.get((flop, "CLK"), "")
    invert = False
    for _ in range(64):
        source, pin, invert = graph.backward(net, invert)
        if source == "port":
            return "~" + pin if invert else pin
        if source is None or pin != "GCLK":
            return None
        net = graph.pin_net.get((source, "CLK"), "")
    return None


def check_clocks(graph, chains):
    """Each chain shifts on one clock, since no chain has lockup latches."""
    errors = []
    for chain in chains:
        ports = {}
        for flop in chain["members"]:
            ports.setdefault(clock_port(graph, flop), []).append(flop)
        chain["clock"] = "/".join(sorted(str(port) for port in ports))
        if len(ports) > 1 or None in ports:
            details = ", ".join(f"{len(flops)} on {port or 'no port'} (such as {flops[0]})"
                                for port, flops in ports.items())
            errors.append(f"chain {chain['chain']} mixes clocks: {details}")
    return errors


def check_enables(graph, netlist, flops):
    """Scan flops shift on scan_en, clock gates must pass the clock all through the shift, and spare flops
    have SCE tied low."""
    flop_set = set(flops)
    errors = []
    wrong_flops = []
    wrong_gates = []
    wrong_spares = []
    for instance, (cell, pins) in netlist.cells.items():
        if "SCE" not in pins:
            continue
        source = graph.backward(graph.pin_net.get((instance, "SCE"), ""))
        if instance.startswith("spare_"):
            if source[1] != "L_LO":
                wrong_spares.append(f"{instance} ({source[0]}/{source[1]})")
        elif instance in flop_set:
            if source != ("port", "scan_en", False):
                wrong_flops.append(instance)
        elif source not in (("port", "scan_en", False), ("port", "test_mode", False)):
            wrong_gates.append(f"{instance} ({source[0]}/{source[1]})")
    if wrong_flops:
        errors.append(f"{len(wrong_flops)} scan flops take SCE from elsewhere than scan_en, "
                      f"such as {wrong_flops[0]}")
    if wrong_gates:
        errors.append(f"{len(wrong_gates)} clock gates take SCE from neither scan_en nor test_mode: "
                      + ", ".join(wrong_gates[:6]))
    if wrong_spares:
        errors.append(f"{len(wrong_spares)} spare flops have SCE not tied low: " + ", ".join(wrong_spares[:6]))
    return errors


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def run_simulation(simulator, work, top, files, defines, includes, plusargs, timeout, name):
    """Writes a file list and runs the simulator wrapper. Returns the log, the wall time and the exit code."""
    file_list = work / f"{name}.f"
    lines = [f"+define+{define}" for define in defines] + [f"+incdir+{path}" for path in includes]
    lines += [str(path) for path in files]
    file_list.write_text("\n".join(lines) + "\n")
    log = work / f"{name}.log"
    command = simulator.split() + [str(file_list), top, str(work / f"{name}.build")] + plusargs
    start = time.monotonic()
    with open(log, "w") as channel:
        try:
            process = subprocess.Popen(command, stdout=channel, stderr=subprocess.STDOUT, cwd=PROJECT,
                                       start_new_session=True)
        except OSError as error:
            fail(f"{name}: the simulator did not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The simulator may have started compilers of its own, so its whole session goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{name}: the simulation ran past its limit of {timeout} s, see {log}")
    seconds = time.monotonic() - start
    return log.read_text(errors="replace"), seconds, code


def netlist_sources(netlist):
    for path in CELL_MODELS + SRAM_MODELS:
        if not path.is_file():
            fail(f"model {path} is missing")
    return [netlist] + CELL_MODELS + SRAM_MODELS


def shift_check(arguments):
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    results = Path(arguments.results)
    source = Path(arguments.netlist) if arguments.netlist else newest_netlist(results)
    if source is None:
        fail(f"no netlist with stitched scan chains in {results}")
    print(f"netlist  {source}")
    start = time.monotonic()

    verilog = netlist_verilog(source, work)
    directions, passing = read_cell_models(CELL_MODELS)
    netlist = read_netlist(verilog, TOP)
    graph = Graph(netlist, directions, passing)
    flops = scan_flops(netlist, directions)
    if not flops:
        fail(f"{source.name} holds no scan flip-flops")
    chains, errors = trace_chains(graph, flops, CHAINS)
    # Clock and enable faults leave the chains traceable, so the simulation still runs and shows their effect.
    soft_errors = check_clocks(graph, chains) + check_enables(graph, netlist, flops)
    traced = time.monotonic() - start

    lengths = [len(chain["members"]) for chain in chains]
    flop_set = set(flops)
    plain = [instance for instance, (cell, _) in netlist.cells.items()
             if {"CLK", "Q"} <= directions.get(cell, {}).keys() and instance not in flop_set]
    report = [f"{'chain':>5} {'length':>7} {'invert':>6}  {'clock':<9} first .. last"]
    for chain in chains:
        members = chain["members"]
        ends = f"{members[0]} .. {members[-1]}" if members else "(empty)"
        report.append(f"{chain['chain']:>5} {len(members):>7} {int(chain['invert']):>6}  {chain['clock']:<9} {ends}")
    report.append(f"{'sum':>5} {sum(lengths):>7}")
    report.append(f"scan flip-flops in the netlist  {len(flops)}")
    report.append(f"other flip-flops and latches    {len(plain)}")
    (work / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"traced in {traced:.1f} s")

    if sum(lengths) != len(flops):
        errors.append(f"the chains hold {sum(lengths)} flops, the netlist {len(flops)} scan flops")
    if any(length == 0 for length in lengths):
        errors.append("chains " + ", ".join(str(index) for index, length in enumerate(lengths) if not length)
                      + " hold no flop")
    if errors:
        fail("tracing failed:\n  " + "\n  ".join(errors))

    header = work / "scan_chains.svh"
    header.write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(chain['invert'])) for chain in chains)}}};\n"
        f"localparam int MAX_LENGTH = {max(lengths)};\n")

    files = [PROJECT / "scripts/scan_shift.sv"] + netlist_sources(verilog)
    text, seconds, code = run_simulation(arguments.simulator, work, "scan_shift_tb", files, ["FUNCTIONAL"],
                                         [work], [f"+seed={arguments.seed}"], arguments.timeout, "scan_shift")

    cycles = 2 * max(lengths) + 64
    delivered = {}
    for chain, length, matched in re.findall(r"^CHAIN\s+(\d+)\s+LENGTH\s+(\d+)\s+DELIVERED\s+(\d+)", text, re.M):
        delivered[int(chain)] = (int(length), int(matched))
    verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL)\b", text, re.M)
    print(f"simulated in {seconds:.1f} s")
    for line in re.findall(r"^(?:CHAIN|SCAN SHIFT|Error|ERROR|error).*$", text, re.M)[:40]:
        print(line)

    problems = list(soft_errors)
    if code != 0 or verdicts != ["PASS"]:
        tail = "\n    ".join([line for line in text.splitlines() if "DELIVERED" not in line][-4:])
        problems.append(f"the shift simulation did not pass (exit code {code}), see {work / 'scan_shift.log'}"
                        f"\n    {tail}")
    else:
        for chain, length in enumerate(lengths):
            if delivered.get(chain) != (length, cycles - length):
                problems.append(f"the simulation gave no full result for chain {chain} of length {length}")
    if problems:
        fail("\n  ".join(problems))
    print(f"PASS: {CHAINS} chains, {sum(lengths)} scan flops, each delivering its pattern after its length, "
          f"in {time.monotonic() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist.")
    parser.add_argument("netlist", nargs="?", help="Verilog netlist or DEF (default: newest stitched one)")
    parser.add_argument("--results", default=str(PROJECT / "build/gva"))
    parser.add_argument("--work", default=str(PROJECT / "build/checks/scan"))
    parser.add_argument("--simulator", required=True, help="wrapper: FILE_LIST TOP BUILD_DIR [PLUSARGS]")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        shift_check(arguments)
    except CheckError as error:
        sys.stdout.flush()
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
