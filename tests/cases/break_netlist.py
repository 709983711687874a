#!/usr/bin/env python3
"""Bad netlists for the must-fail runs, made from a built netlist at run time.

link: the SI of one chain flop takes the net of the SI before it, so the
chain skips a flop. unreset: a flop's D takes its own QN, so it keeps no reset.
swap-clocks: two tile instances of the top trade their clk nets, so each
shifts in the other's group.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from scan_shift_sim import CheckError, read_chains, verilog_netlist  # noqa: E402


def statement(text, instance):
    """Start and end of the instance statement named instance."""
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end())


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
    if not match:
        raise CheckError(f"{instance} has no connection on {pin}")
    return match.group(1)


def rewire(text, instance, pin, net):
    start, end = statement(text, instance)
    body = re.sub(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["link", "unreset", "swap-clocks"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain description, for link")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=600)
    parser.add_argument("--instance", help="flop, for unreset")
    parser.add_argument("--tiles", nargs=2, default=["g_tile[1].u_tile", "g_tile[2].u_tile"], help="for swap-clocks")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    text = verilog_netlist(arguments.netlist, out.parent, "source", 3).read_text()
    if arguments.kind == "link":
        flops = read_chains(arguments.chains)[arguments.chain]
        skipped, target = flops[arguments.position - 2], flops[arguments.position - 1]
        text = rewire(text, target, "SI", pin_net(text, skipped, "SI"))
        print(f"chain {arguments.chain}: {target} now follows the flop before {skipped}")
    elif arguments.kind == "unreset":
        text = rewire(text, arguments.instance, "D", pin_net(text, arguments.instance, "QN"))
        print(f"{arguments.instance}: D on its own QN")
    else:
        first, second = arguments.tiles
        first_clock, second_clock = pin_net(text, first, "clk"), pin_net(text, second, "clk")
        text = rewire(rewire(text, first, "clk", second_clock), second, "clk", first_clock)
        print(f"{first} now on {second_clock.strip()}, {second} on {first_clock.strip()}")
    out.write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"break_netlist: {error}")
        sys.exit(1)
