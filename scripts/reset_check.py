#!/usr/bin/env python3
# ==============================================================================
# reset_check.py: four-state reset check of the RTL and netlist
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from scan_shift import (CELL_MODELS, PROJECT, SRAM_MODELS, CheckError, fail, netlist_sources, netlist_verilog,
                        newest_netlist, run_simulation)


def rtl_sources(design):
    description = json.loads(design.read_text())
    files = [design.parent / name for name in description["files"]]
    includes = [design.parent / name for name in description.get("inc") or []]
    for path in files + CELL_MODELS + SRAM_MODELS:
        if not path.is_file():
            fail(f"source {path} is missing")
    return files + CELL_MODELS + SRAM_MODELS, includes


def check(name, files, includes, arguments, work):
    bench = PROJECT / "scripts/reset_check.sv"
    text, seconds, code = run_simulation(arguments.simulator, work, "reset_check_tb", [bench] + files,
                                         ["FUNCTIONAL"], includes, [], arguments.timeout, name)
    for line in re.findall(r"^(?:OUTPUT|RESET CHECK).*$", text, re.M):
        print(f"  {line}")
    verdicts = re.findall(r"^RESET CHECK (PASS|FAIL)\b", text, re.M)
    if code != 0 or verdicts != ["PASS"]:
        tail = "\n".join(text.splitlines()[-6:])
        fail(f"{name}: the reset check did not pass (exit code {code}), see {work / (name + '.log')}\n{tail}")
    print(f"  {name} passed in {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Check that gva's control outputs are known after reset.")
    parser.add_argument("sources", nargs="+",
                        help="'rtl', 'netlist' (newest under --results) or the path of a netlist or DEF")
    parser.add_argument("--design", default=str(PROJECT / "design.json"))
    parser.add_argument("--results", default=str(PROJECT / "build/gva"))
    parser.add_argument("--work", default=str(PROJECT / "build/checks/reset"))
    parser.add_argument("--simulator", required=True, help="wrapper: FILE_LIST TOP BUILD_DIR [PLUSARGS]")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    for source in arguments.sources:
        try:
            if source == "rtl":
                print(f"rtl      {arguments.design}")
                files, includes = rtl_sources(Path(arguments.design))
                check("rtl", files, includes, arguments, work)
                continue
            if source == "netlist":
                path = newest_netlist(Path(arguments.results), stitched=True) \
                    or newest_netlist(Path(arguments.results), stitched=False)
                if path is None:
                    fail(f"no netlist in {arguments.results}")
            else:
                path = Path(source)
            print(f"netlist  {path}")
            check(f"netlist_{path.stem}", netlist_sources(netlist_verilog(path, work)), [], arguments, work)
        except CheckError as error:
            sys.stdout.flush()
            print(f"FAIL: {error}", file=sys.stderr)
            sys.stderr.flush()
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
