#!/usr/bin/env python3
"""Hold the stitched scan chains of one level to the scan targets.

Each chain file lists 'chain position instance' per line. Prints one line
per check and exits 1 on any miss; a missing file is a miss.
"""

import argparse
import collections
import re
import sys

# flops that must never end a chain: the first stage of a synchronizer
SYNC_FIRST_STAGE = re.compile(r"u_sync\.stage1|sync.*stage1")
# flops that make the shift clocks and the mode, and the reset pipeline on
# the ungated clk, never scanned; scan_phase, core_rst_n and tile_rst_n are
# output registers, which synthesis names without their prefix
UNSCANNED = re.compile(r"u_clock_root\.|u_test_control\.|u_reset_sync\.|^core_rst_n|^tile_rst_n|^scan_phase")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("--count", type=int, required=True, help="chains expected")
    parser.add_argument("--flops", type=int, help="scan flops expected in all chains")
    parser.add_argument("--balance", type=float, default=10.0, help="largest spread, percent of the mean")
    arguments = parser.parse_args()

    chains = collections.defaultdict(list)
    try:
        with open(arguments.chains) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 3 or not words[1].isdigit():
                    check("format", False, f"line {number} is not 'chain position instance'")
                    continue
                chains[words[0]].append((int(words[1]), words[2]))
    except OSError as error:
        check("chain file", False, str(error))
        return 1

    check("chain count", len(chains) == arguments.count, f"{len(chains)} chains, {arguments.count} expected")
    lengths = {name: len(flops) for name, flops in chains.items()}
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        spread = 100.0 * (max(lengths.values()) - min(lengths.values())) / mean
        check("balance", spread <= arguments.balance,
              f"lengths {min(lengths.values())} to {max(lengths.values())}, spread {spread:.1f}% of the mean")
    ordered = all([position for position, _ in flops] == list(range(1, len(flops) + 1)) for flops in chains.values())
    check("positions", ordered, "every chain numbered 1 to its length")
    names = [name for flops in chains.values() for _, name in flops]
    duplicates = len(names) - len(set(names))
    check("each flop once", duplicates == 0, f"{duplicates} flops in more than one place")
    if arguments.flops is not None:
        check("every scan flop chained", len(names) == arguments.flops, f"{len(names)} of {arguments.flops}")
    ends = [flops[-1][1] for flops in chains.values() if flops]
    bad_ends = [name for name in ends if SYNC_FIRST_STAGE.search(name)]
    check("no chain ends on a synchronizer's first stage", not bad_ends, ", ".join(bad_ends) or "none")
    unscanned = [name for name in names if UNSCANNED.search(name)]
    check("clock root and test control unscanned", not unscanned, f"{len(unscanned)} chained")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
