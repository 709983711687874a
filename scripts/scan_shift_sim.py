#!/usr/bin/env python3
"""Scan shift simulation of the gate-level tile or top with Verilator."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
NAME = "scan_shift_simulation"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FILES = [
    f"asap7sc7p5t_{family}_{vt}_TT_nldm_{date}.{ext}"
    for family, date, ext in [("AO", "211120", "lib.gz"), ("OA", "211120", "lib.gz"),
                              ("SIMPLE", "211120", "lib.gz"), ("INVBUF", "220122", "lib.gz"),
                              ("SEQ", "220123", "lib")]
    for vt in ["LVT", "RVT", "SLVT"]
]
TILE_INSTANCE = re.compile(r"^g_tile\[(\d+)\]\.u_tile$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited {result.returncode}, see {log}")


def verilog_netlist(path, work, stem, threads):
    """A Verilog netlist, written by OpenROAD when given a database."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        raise CheckError(f"{path} is neither a Verilog netlist nor an OpenROAD database")
    script = work / f"{stem}_write.tcl"
    netlist = work / f"{stem}.v"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(script)],
        work / f"{stem}_write.log", 600)
    if not netlist.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {path}")
    return netlist


def read_netlist(path):
    """Modules of a structural netlist, each with its (master, instance, connected) list."""
    modules = {}
    current = None
    statement = ""
    for line in open(path):
        statement += line
        if not line.rstrip().endswith(";") and not line.strip().startswith("endmodule"):
            continue
        text = statement.strip()
        statement = ""
        if not text:
            continue
        word = text.split(None, 1)[0]
        if word == "module":
            current = text.split(None, 2)[1].split("(")[0]
            modules[current] = []
        elif word == "endmodule":
            current = None
        elif word in KEYWORDS or word.startswith("//"):
            continue
        elif current is not None:
            match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;$", text, re.S)
            if not match:
                raise CheckError(f"{path}: cannot read the statement '{text[:80]}'")
            modules[current].append((match.group(1), match.group(2).lstrip("\\"), bool(match.group(3).strip())))
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def cell_models(masters, empty, work):
    """Scan flop and clock gate wrappers, the rest from the kit's Liberty by Yosys."""
    script = " ".join(f"read_liberty -ignore_miss_func {LIBERTY / name};" for name in LIBERTY_FILES)
    for name in LIBERTY_FILES:
        if not (LIBERTY / name).is_file():
            raise CheckError(f"no Liberty file {LIBERTY / name}")
    liberty_models = work / "liberty_models.v"
    run(["yosys", "-q", "-p", script + f" write_verilog -noattr {liberty_models}"], work / "liberty_models.log", 600)
    models = {}
    for block in re.findall(r"^module .*?^endmodule", liberty_models.read_text(), re.M | re.S):
        models[re.match(r"module\s+(\w+)", block).group(1)] = block

    wrappers = []
    missing = []
    for master in sorted(masters):
        if master.startswith("SDFH"):
            wrappers.append(f"module {master} (input CLK, input D, input SE, input SI, output QN);\n"
                            f"  scan_shift_flop flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));\nendmodule\n")
        elif master.startswith("ICG"):
            wrappers.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  scan_shift_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
        elif master in models:
            wrappers.append(models[master] + "\n")
        elif master in empty:
            wrappers.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    cells = work / "cells.v"
    cells.write_text("".join(wrappers))
    return cells


def read_chains(path):
    """Chain description: {chain: [instance, ...]} in shift order."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise CheckError(f"{path} line {number} is not 'chain position instance'")
        flops = chains.setdefault(int(words[0]), [])
        if int(words[1]) != len(flops) + 1:
            raise CheckError(f"{path} line {number}: position {words[1]} follows {len(flops)}")
        flops.append(words[2].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True, help="level netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, help="chain description of the level")
    parser.add_argument("--tile-netlist", help="tile netlist or database, for the top")
    parser.add_argument("--tile-chains", help="tile chain description, for the top")
    parser.add_argument("--work", required=True, help="folder for models, build and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of build and run")
    arguments = parser.parse_args()

    start = time.time()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = arguments.level == "top"
    if top and not (arguments.tile_netlist and arguments.tile_chains):
        raise CheckError("the top needs --tile-netlist and --tile-chains")

    # netlists and the masters they use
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

    # chains as the bench numbers them, each flop by its path in the bench
    chains = {}
    if top:
        tiles = {}
        for master, instance, _ in modules["altay_rtr"]:
            if master == "altay_tile":
                match = TILE_INSTANCE.match(instance)
                if not match:
                    raise CheckError(f"tile instance {instance} does not follow g_tile[t].u_tile")
                tiles[int(match.group(1))] = instance
        if sorted(tiles) != list(range(8)):
            raise CheckError(f"tile instances {sorted(tiles)} in the top, 0 to 7 expected")
        tile_chains = read_chains(arguments.tile_chains)
        if sorted(tile_chains) != [0, 1, 2, 3]:
            raise CheckError(f"tile chains {sorted(tile_chains)}, 0 to 3 expected")
        for tile, instance in tiles.items():
            for chain, flops in tile_chains.items():
                chains[4 * tile + chain] = [f"{instance}.{flop}" for flop in flops]
        top_chains = read_chains(arguments.chains)
        if sorted(top_chains) != [32, 33, 34]:
            raise CheckError(f"top chains on scan_in {sorted(top_chains)}, 32 to 34 expected")
        chains.update(top_chains)
        count, ring = 35, 4
    else:
        chains = read_chains(arguments.chains)
        if sorted(chains) != [0, 1, 2, 3]:
            raise CheckError(f"tile chains {sorted(chains)}, 0 to 3 expected")
        count, ring = 4, 1
    position = {}
    for chain, flops in chains.items():
        for index, flop in enumerate(flops, 1):
            path = "scan_shift_tb.dut." + flop
            if path in position:
                raise CheckError(f"{flop} stands twice in the chain description")
            position[path] = (chain, index)
    group_flops = [0] * ring
    for chain, flops in chains.items():
        group_flops[(chain // 4) % ring if chain < 32 else 0] += len(flops)

    # patterns: random bits, each line a chain, bit 0 last as $readmemb reads it
    longest = max(len(flops) for flops in chains.values())
    edges = 2 * longest + 16
    snapshot_count = 8
    bits = (edges + snapshot_count + 63) // 64 * 64
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(bits)] for _ in range(count)]
    pattern_file = work / "patterns.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in patterns))

    # build and run
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ps/1ps",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", f"-DPATTERN_BITS={bits}", f"-DSNAPSHOTS={snapshot_count}",
               "--Mdir", str(objects), "-o", "scan_shift_tb"]
    # Unoptimized C++: at -Os the top's C++ was still compiling after 6 minutes, at -O0 it takes under 2.
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if top:
        command.append("-DSCAN_TOP")
    command += [str(PROJECT / "tb/scan_shift_cells.sv"), str(cells)] + [str(n) for n in netlists]
    command.append(str(PROJECT / "tb/scan_shift_tb.sv"))
    run(command, work / "build.log", arguments.timeout)
    run_start = time.time()
    log = work / "run.log"
    run([str(objects / "scan_shift_tb"), f"+patterns={pattern_file}", f"+edges={edges}",
         "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"], log, arguments.timeout)
    run_seconds = time.time() - run_start

    # results
    observed = {}
    snapshots = {}
    flops = {}
    clocking = {}
    totals = None
    done = False
    problems = []
    for line in open(log):
        words = line.split()
        if not words:
            continue
        if words[0] == "fault" and len(problems) < 10:
            problems.append(line.strip())
        elif words[0] == "timeout":
            problems.append(line.strip())
        elif words[0] == "observed" and len(words) == 4:
            observed[int(words[1])] = (int(words[2]), words[3])
        elif words[0] == "snapshot" and len(words) == 6:
            snapshots.setdefault(int(words[1]), {})[int(words[3])] = int(words[5])
        elif words[0] == "flop" and len(words) == 7:
            path = words[2].removesuffix(".flop")
            flops[(int(words[1]), path)] = int(words[3])
            clocking[(int(words[1]), path)] = tuple(map(int, words[4:7]))
        elif words[0] == "cycles":
            totals = dict(zip(words[0::2], map(int, words[1::2])))
        elif line.startswith("scan_shift_tb done"):
            done = True
    if not done or totals is None or len(observed) != count:
        raise CheckError(f"the bench did not finish, see {log}")
    if sorted(snapshots) != list(range(1, snapshot_count + 1)):
        # at most one edge in every ring of clk cycles
        bound = totals["cycles"] // ring + 1
        fast = sorted(path for (_, path), (_, flop_edges, _) in clocking.items() if flop_edges > bound)
        if fast:
            problems.insert(0, f"{len(fast)} scan flops clocked more than once in {ring} clk cycles "
                               f"(over {bound} edges in {totals['cycles']} cycles): {', '.join(fast[:3])}")
        for problem in problems[:12]:
            print(f"  {problem}")
        print(f"{NAME} FAIL: {design}, the chains did not reach {edges} shift edges in {totals['cycles']} clk cycles, "
              f"{totals['out_faults']} scan_out and {totals['phase_faults']} scan_phase faults, netlist {arguments.netlist}")
        return 1

    # scan_out of a chain of N inverting stages shows bit j - N + 1 after edge j
    flushed = 0
    for chain, chain_flops in sorted(chains.items()):
        length = len(chain_flops)
        shifts, text = observed[chain]
        wrong = [j for j in range(length - 1, shifts)
                 if int(text[bits - 1 - j]) != patterns[chain][j - length + 1] ^ (length & 1)]
        if shifts < edges or wrong:
            problems.append(f"chain {chain}: {len(wrong)} of {shifts - length + 1} bits wrong on scan_out"
                            + (f", first after shift edge {wrong[0]}" if wrong else "") + f", {length} flops listed")
        else:
            flushed += 1

    # every listed flop holds its bit in every snapshot, and no scan flop is left out
    misplaced = set()
    for snapshot, shifts in snapshots.items():
        for path, (chain, index) in position.items():
            value = flops.get((snapshot, path))
            if path in misplaced:
                continue
            if value is None:
                misplaced.add(path)
                if len(misplaced) <= 3:
                    problems.append(f"{path} is not a scan flop of the netlist")
            elif shifts[chain] >= index and value != patterns[chain][shifts[chain] - index] ^ (index & 1):
                misplaced.add(path)
                if len(misplaced) <= 3:
                    problems.append(f"{path} holds the wrong bit in snapshot {snapshot} (chain {chain}, position {index})")
    unlisted = sorted(path for snapshot, path in flops if snapshot == 1 and path not in position)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in no chain, first {unlisted[0]}")

    # Each flop's first edge falls in its group's slot, and it has seen exactly
    # as many edges as its group's chains have shifted, all with SE high. Tile
    # t shifts in group t mod 4 and the top's own flops with group 0.
    group_chain = [min(chain for chain in chains if (chain < 32 and (chain // 4) % ring == group)
                       or (chain >= 32 and group == 0)) for group in range(ring)]
    misclocked = set()
    for (snapshot, path), (slot, flop_edges, low_enable) in clocking.items():
        match = re.search(r"\.g_tile\[(\d+)\]\.u_tile\.", path) if top else None
        group = int(match.group(1)) % 4 if match else 0
        expected = snapshots[snapshot][group_chain[group]]
        if (slot, flop_edges, low_enable) != (group, expected, 0) and path not in misclocked:
            misclocked.add(path)
            if len(misclocked) <= 3:
                problems.append(f"{path} in snapshot {snapshot}: first edge in slot {slot}, {flop_edges} edges, "
                                f"{low_enable} with SE low; group {group} has had {expected}")
    slots = [sum(1 for (snapshot, path), clock in clocking.items() if snapshot == 1 and clock[0] == group)
             for group in range(ring)]
    for group, expected in enumerate(group_flops):
        if slots[group] != expected:
            problems.append(f"{slots[group]} flops first shifted in slot {group}, {expected} chained in group {group}")
    faults = len(misclocked) + totals["out_faults"] + totals["phase_faults"]

    total_flops = sum(len(chain_flops) for chain_flops in chains.values())
    figures = (f"{design}, {flushed} of {count} chains flushed ({total_flops} flops), {edges} shift edges a chain, "
               f"{totals['cycles']} clk cycles, {len(misclocked)} misclocked flops, "
               f"{totals['out_faults'] + totals['phase_faults']} port faults, {len(misplaced)} misplaced flops, "
               f"run {run_seconds:.0f} s of {time.time() - start:.0f} s, netlist {arguments.netlist}")
    for problem in problems[:12]:
        print(f"  {problem}")
    if problems or faults or flushed != count:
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
