#!/usr/bin/env python3
"""Where the places of a metal spacing report lie on the top.

Reads the report that scripts/metal_spacing.py wrote (its metal_spacing.lyrdb,
all classes) and the detailed router's marker report, and prints for each
class with places how many lie in the tiles' rows (above or below the spine),
in the allocator region, in the spine's first and last rows outside it, and
elsewhere in the spine, and how many lie within 50 nm of a router marker on
the same layer. With --at, it prints for each given point the markers within
30 nm of it and whether a router marker lies within 50 nm.

    python3 scripts/metal_spacing_areas.py --report DIR/metal_spacing.lyrdb \\
        --router-drc 5_route_drc.rpt [--at M1:217.103,121.843 ...]

The area bounds are options whose defaults are the top's floorplan (um).
Exit status 0, or 2 when a report could not be read.
"""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_spacing as ms  # noqa: E402


def numbers(text, count):
    values = [float(v) for v in text.split(",")]
    if len(values) != count:
        raise argparse.ArgumentTypeError(f"{text}: give {count} numbers")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--router-drc", required=True)
    parser.add_argument("--spine", type=lambda t: numbers(t, 2), default=[56.97, 150.93],
                        help="lowest and highest y of the spine")
    parser.add_argument("--region", type=lambda t: numbers(t, 2), default=[219.456, 384.048],
                        help="lowest and highest x of the allocator region")
    parser.add_argument("--edge-rows", type=lambda t: numbers(t, 2), default=[59.1, 148.8],
                        help="y below or above which a spine row is its first or last")
    parser.add_argument("--at", nargs="*", default=[], help="LAYER:X,Y points")
    args = parser.parse_args()

    for path in (args.report, args.router_drc):
        if not os.path.isfile(path):
            print(f"metal_spacing_areas: ERROR no file {path}")
            return 2
    markers = ms.read_markers(args.report)
    router = ms.router_markers(args.router_drc)

    total = collections.Counter()
    for name in [f"{layer}.{rule}" for layer in ("M1", "M2", "M3") for rule in ms.RULES]:
        found = ms.places(markers.get(name, []))
        if not found:
            continue
        count = collections.Counter()
        for place in found:
            x, y = (place[0] + place[2]) / 2, (place[1] + place[3]) / 2
            if y < args.spine[0] or y > args.spine[1]:
                area = "tiles"
            elif args.region[0] <= x <= args.region[1]:
                area = "region"
            elif y < args.edge_rows[0] or y > args.edge_rows[1]:
                area = "edge"
            else:
                area = "spine"
            count[area] += 1
            if ms.near(place, router.get(name.split(".")[0], [])):
                count["near"] += 1
        stock = name in ms.STOCK
        print(f"{name:10s} {len(found):6d}  tiles {count['tiles']:6d} region {count['region']:6d} "
              f"edge-rows {count['edge']:5d} other-spine {count['spine']:5d} "
              f"near-router {count['near']:6d} {'stock' if stock else 'kept'}")
        if not stock:
            for key in ("tiles", "region", "edge", "spine", "near"):
                total[key] += count[key]
            total["all"] += len(found)
    print("kept total", dict(total))

    for point in args.at:
        layer, _, xy = point.partition(":")
        x, y = numbers(xy, 2)
        hits = []
        for name, boxes in markers.items():
            if not name.startswith(layer + "."):
                continue
            for box in boxes:
                if box[0] - 0.03 <= x <= box[2] + 0.03 and box[1] - 0.03 <= y <= box[3] + 0.03:
                    hits.append((name, tuple(round(v, 3) for v in box)))
        near = ms.near((x, y, x, y), router.get(layer, []))
        print(layer, (x, y), "router-near" if near else "NOT near router", hits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
