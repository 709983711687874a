#!/usr/bin/env python3
"""Net activities of the power window from a Verilator SAIF, for idle_power.tcl."""

import argparse
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def activities(options):
    """Toggle rate and duty of every net below the scope, one line per net.

    Verilator counts toggles and high time from $dumpvars on, but its duration
    from time zero, so the window that was dumped is given on the command line.
    """
    wanted = options.scope.split("/")
    seconds = options.window_fs * 1e-15
    path = []
    nets = 0
    entry = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    with open(options.source) as source, open(options.output, "w") as output:
        output.write("net\ttoggles_per_second\tduty\n")
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                path.append(unescape(stripped.split(None, 1)[1]))
                continue
            if stripped == ")":
                # closes either a NET list or an instance
                if path and path[-1] == "NET":
                    path.pop()
                elif path:
                    path.pop()
                continue
            if stripped == "(NET":
                path.append("NET")
                continue
            if path[:len(wanted)] != wanted or not path or path[-1] != "NET":
                continue
            match = entry.match(line)
            if not match:
                sys.exit("idle_power: cannot read SAIF line: %s" % stripped)
            name, high, toggles = match.groups()
            relative = [part for part in path[len(wanted):-1]] + [unescape(name)]
            output.write("%s\t%.6g\t%.6f\n" % ("/".join(relative), int(toggles) / seconds,
                                                min(1.0, int(high) * 1e-15 / seconds)))
            nets += 1
    if nets == 0:
        sys.exit("idle_power: no nets below %s in %s" % (options.scope, options.source))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--scope", default="altay_tb/dut")
    parser.add_argument("--window-fs", type=int, required=True)
    options = parser.parse_args()
    activities(options)


if __name__ == "__main__":
    main()
