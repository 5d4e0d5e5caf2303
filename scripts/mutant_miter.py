#!/usr/bin/env python3
# ==============================================================================
# mutant_miter.py: open-tool proof of a mutant on one design unit
# ==============================================================================
"""Prove a design unit of the mutated RTL equal to the released one, or a guarantee of the released unit.

The SRAM macros are cut out, so that their inputs must agree and both versions share their outputs.
Every register powers up at zero, in both versions alike.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

MACRO_LIBS = [
    "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]

CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def elaborate(work, name, top, parameters, files, kit):
    script = [f"read_liberty -lib {kit}/{lib}" for lib in MACRO_LIBS]
    script += [
        "read_verilog -sv clock_gate.v",
        "read_slang " + " ".join(files) + f" --top {top} " + " ".join(f"-G {p}" for p in parameters),
        f"hierarchy -top {top}",
        "proc",
        # The design's own checks sample free inputs here, so they are left out.
        "delete t:$check",
        "flatten",
        "expose -evert t:RM_*",
        "opt_clean",
        f"rename {top} {name}",
        f"write_rtlil {name}.il",
    ]
    (work / f"{name}.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-s", f"{name}.ys"], work / f"{name}.log", work) != 0:
        sys.exit(f"mutant_miter: elaboration of the {name} design failed, see {work / name}.log")


def ports(work, module, source):
    (work / "ports.ys").write_text(f"read_rtlil {source}\nwrite_json ports.json\n")
    run(["yosys", "-q", "-s", "ports.ys"], work / "ports.log", work)
    design = json.loads((work / "ports.json").read_text())
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][module]["ports"].items()}


def declaration(name, direction, width):
    size = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {direction} wire {size}{escaped(name)}"


def module_ports(path, module):
    text = path.read_text()
    header = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\)\s*;", text, re.S)
    return re.findall(r"(?:input|output)\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header.group(1))


def wrapper(inner, inner_ports, checker, checker_path, prefix, holds):
    lines = ["module standin ("]
    inputs = [(name, width) for name, (direction, width) in inner_ports.items() if direction == "input"]
    lines.append(",\n".join(declaration(name, "input", width) for name, width in inputs))
    lines.append(");")
    outputs = [(name, width) for name, (direction, width) in inner_ports.items() if direction == "output"]
    for name, width in outputs:
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {size}{escaped(name)};")
    connections = ",\n".join(f"    .{escaped(name)}({escaped(name)})" for name in inner_ports)
    lines.append(f"  {inner} u_inner (\n{connections}\n  );")

    # Inputs change only as the clock rises, as register outputs do, and the clock toggles on every step.
    clock = escaped(prefix + "clk")
    others = ", ".join(escaped(name) for name, width in inputs if name != prefix + "clk")
    lines.append("  reg started = 1'b0;")
    lines.append("  always @($global_clock) begin")
    lines.append("    started <= 1'b1;")
    lines.append("    if (started) begin")
    lines.append(f"      assume ({clock} != $past({clock}));")
    lines.append(f"      if (!{clock}) assume ({{{others}}} == $past({{{others}}}));")
    lines.append("    end")
    lines.append("  end")

    for hold in holds:
        name, value = hold.split("=")
        lines.append(f"  always @* assume ({escaped(prefix + name)} == {value});")

    if checker:
        wanted = module_ports(checker_path, checker)
        connections = ",\n".join(f"    .{name}({escaped(prefix + name)})" for name in wanted)
        lines.append(f"  {checker} u_{checker} (\n{connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--gate-parameter", action="append", default=[], help="a parameter of the mutated side alone")
    parser.add_argument("--hold", action="append", default=[], help="an input held at a constant, as scan_en=0")
    parser.add_argument("--environment", help="SystemVerilog module 'environment' of assumptions")
    parser.add_argument("--guarantee", help="SystemVerilog module 'guarantee' checked on the released unit alone")
    parser.add_argument("--wall", type=int, default=1800, help="seconds for the last search")
    parser.add_argument("--released", nargs="+", required=True)
    parser.add_argument("--mutated", nargs="+", default=[])
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    # The clock gate cell is read as latch and AND, and the proof steps on both clock edges.
    (work / "clock_gate.v").write_text(CLOCK_GATE_MODEL)
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    released = [str(pathlib.Path(f).resolve()) for f in args.released]
    mutated = [str(pathlib.Path(f).resolve()) for f in args.mutated]

    # ------------------------------------------------------------------------------
    # Designs
    # ------------------------------------------------------------------------------

    elaborate(work, "gold", args.top, args.parameter, released, kit)
    if args.guarantee:
        inner, source, checker, checker_path, prefix = "gold", "gold.il", "guarantee", args.guarantee, ""
    else:
        elaborate(work, "gate", args.top, args.parameter + args.gate_parameter, mutated, kit)
        script = "read_rtlil gold.il\nread_rtlil gate.il\n"
        script += "miter -equiv -flatten -make_assert -make_outputs -ignore_gold_x gold gate miter\n"
        script += "write_rtlil miter.il\n"
        (work / "miter.ys").write_text(script)
        if run(["yosys", "-q", "-s", "miter.ys"], work / "miter.log", work) != 0:
            sys.exit(f"mutant_miter: the miter could not be built, see {work}/miter.log")
        inner, source, checker, checker_path, prefix = "miter", "miter.il", None, None, "in_"
        if args.environment:
            checker, checker_path = "environment", args.environment

    inner_ports = ports(work, inner, source)
    (work / "standin.sv").write_text(wrapper(inner, inner_ports, checker, pathlib.Path(checker_path or "."), prefix, args.hold))

    # ------------------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------------------

    # The proof model steps on both clock edges. Signal correspondence first merges the registers that
    # agree in both versions, which leaves the sequential proof a far smaller problem.
    read_checker = f"read -formal {pathlib.Path(checker_path).resolve()}\n" if checker else ""
    (work / "model.ys").write_text(
        f"read_rtlil {source}\nread -formal standin.sv\n{read_checker}prep -top standin\n"
        "setundef -init -zero\n"
        "clk2fflogic\nflatten\nsetundef -undriven -anyseq\nopt -fast\ntechmap\nopt -fast\n"
        "dffunmap\naigmap\nopt_clean\n"
        "write_aiger -zinit -map model.aim model.aig\n"
    )
    if run(["yosys", "-q", "-s", "model.ys"], work / "model.log", work) != 0:
        sys.exit(f"mutant_miter: the proof model could not be written, see {work}/model.log")

    reduce = "read_aiger model.aig; fold; orpos; strash; print_stats; scorr; print_stats; write_aiger reduced.aig"
    run(["yosys-abc", "-c", reduce], work / "reduce.log", work)
    sizes = re.findall(r"lat\s*=\s*(\d+)", (work / "reduce.log").read_text())
    if len(sizes) < 2:
        sys.exit(f"mutant_miter: the proof model could not be reduced, see {work}/reduce.log")

    # A model left without registers is settled by a combinational check.
    search = "iprove" if int(sizes[-1]) == 0 else f"pdr -T {args.wall}"
    run(["yosys-abc", "-c", f"read_aiger reduced.aig; {search}"], work / "proof.log", work)
    log = (work / "proof.log").read_text()
    print(f"registers {sizes[0]}, after signal correspondence {sizes[-1]}")

    failed = re.search(r"was asserted in frame (\d+)", log)
    if failed or re.search(r"^SATISFIABLE", log, re.M):
        frame = f" in frame {failed.group(1)}" if failed else ""
        print(f"FAIL: {args.top} differs{frame} ({work}/proof.log)")
        return 1
    if "Property proved" in log or re.search(r"^UNSATISFIABLE", log, re.M):
        print(f"PASS: {args.top} ({work}/proof.log)")
        return 0
    print(f"UNDECIDED: {args.top} ({work}/proof.log)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
