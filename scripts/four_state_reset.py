#!/usr/bin/env python3
"""Four-state reset simulation of the gate-level tile or top with Icarus Verilog."""

import argparse
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CheckError, read_netlist, run, verilog_netlist  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
NAME = "four_state_reset"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def cell_models(masters, empty, work):
    """The kit's models, which exist for RVT only, renamed for LVT and SLVT."""
    text = ""
    for name in KIT_FILES:
        try:
            text += (KIT_MODELS / name).read_text() + "\n"
        except OSError as error:
            raise CheckError(str(error))

    # The UDPs stand behind include guards, so the renamed copies reuse them.
    models = text
    for vt in ["L", "SL"]:
        models += "\n" + text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}(")

    defined = set(re.findall(r"^module\s+(\w+)", models, re.M))
    missing = sorted(master for master in masters if master not in defined and master not in empty)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    stubs = "".join(f"module {master} ();\nendmodule\n" for master in sorted(empty - defined))
    path = work / "cells.v"
    path.write_text("`timescale 1ns/10ps\n" + models + "\n" + stubs)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="level netlist (.v) or database (.odb)")
    parser.add_argument("--tile-netlist", help="tile netlist or database, for the top")
    parser.add_argument("--work", required=True, help="folder for models, build and logs")
    parser.add_argument("--threads", type=int, default=3, help="for OpenROAD when it writes a netlist")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = arguments.level == "top"
    if top and not arguments.tile_netlist:
        raise CheckError("the top needs --tile-netlist")

    netlists = [verilog_netlist(arguments.netlist, work, arguments.level, arguments.threads)]
    if top:
        netlists.insert(0, verilog_netlist(arguments.tile_netlist, work, "tile", arguments.threads))
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    design = "altay_rtr" if top else "altay_tile"
    for needed in [design] + (["altay_tile"] if top else []):
        if needed not in modules:
            raise CheckError(f"no module {needed} in {', '.join(map(str, netlists))}")
    uses = [use for module in modules.values() for use in module]
    masters = {master for master, _, _ in uses if master not in modules}
    empty = {master for master in masters if not any(m == master and connected for m, _, connected in uses)}
    cells = cell_models(masters, empty, work)

    simulation = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(simulation), "-s", "four_state_tb"]
    if top:
        command.append("-DFOUR_STATE_TOP")
    command += [str(cells)] + [str(n) for n in netlists] + [str(PROJECT / "tb/four_state_tb.sv")]
    run(command, work / "build.log", arguments.timeout)
    run_start = time.time()
    log = work / "run.log"
    run(["vvp", "-n", str(simulation)], log, arguments.timeout)
    run_seconds = time.time() - run_start

    summary = None
    done = False
    unknown = []
    for line in open(log):
        if line.startswith("checked "):
            summary = line.strip()
        elif line.startswith("unknown "):
            unknown.append(line.strip()[:160])
        elif line.startswith("four_state_tb done"):
            done = True
    match = re.match(r"checked (\d+) cycles after R\+8, (\d+) with an unknown control output \((.*)\), "
                     r"all known after R\+(-?\d+), (\d+) of (\d+) bits unknown before reset", summary or "")
    if not done or not match:
        raise CheckError(f"the bench did not finish, see {log}")
    checked, failing, names, known = int(match.group(1)), int(match.group(2)), match.group(3), int(match.group(4))
    known_text = f"all known from edge R+{known}" if known >= 0 else "never all known"
    before = f"{match.group(5)} of {match.group(6)} control bits unknown before reset"

    figures = (f"{design} gate level, {before}, {checked} cycles checked from edge R+8, {failing} with "
               f"{names} unknown, {known_text}, run {run_seconds:.0f} s of {time.time() - start:.0f} s, netlist {arguments.netlist}")
    for line in unknown[:5]:
        print(f"  {line}")
    if failing:
        print(f"{NAME} FAIL: {figures}")
        return 1
    print(f"{NAME} PASS: {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{NAME} FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"{NAME} FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
