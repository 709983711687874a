#!/usr/bin/env python3
"""Metal spacing of M1 to M3 by edge length on a whole GDS.

Runs scripts/metal_spacing.drc in KLayout over the whole layout (no
windows), reads its report and prints, for each rule, the number of places
where a gap is below the rule and the first of them in um. Markers that
touch one another count as one place (a corner gives two edge pairs). With
--block CELL, places inside a placed copy of CELL are counted apart from the
others.

Every class is judged, also the five that the flow's example block breaks
too (marked in the output; metal_spacing.drc says why). Exit status: 0 when
no gap is below a rule, 1 when one is, 2 when the check could not run or its
report could not be read in full.

    python3 scripts/metal_spacing.py --gds X.gds --out DIR [--top-cell NAME]
        [--block altay_tile] [--threads N] [--layers M1,M2,M3] [--show 20]
        [--router-drc 5_route_drc.rpt]

With --router-drc, places within 50 nm of a marker of the detailed router's
report on the same layer are counted apart: those are violations that the
router knew of and left, the others are gaps that its rules allowed.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

HERE = os.path.dirname(os.path.abspath(__file__))
DECK = os.path.join(HERE, "metal_spacing.drc")
# classes that the flow's example block gcd breaks too (metal_spacing.drc)
STOCK = {"M1.S.2", "M1.S.4", "M1.S.5", "M1.S.6", "M3.S.2"}
RULES = ["S.floor", "S.1", "S.2", "S.3", "S.4", "S.5", "S.6"]
EDGE = r"\(([-0-9.e]+),([-0-9.e]+);([-0-9.e]+),([-0-9.e]+)\)"
EDGE_PAIR = re.compile(r"^edge-pair: " + EDGE + r"[/|]" + EDGE + r"$")


def fail(message):
    print(f"metal_spacing: ERROR {message}")
    sys.exit(2)


def run_deck(args, report, log):
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={args.gds}", "-rd", f"report={report}",
               "-rd", f"threads={args.threads}", "-rd", f"layers={args.layers}", "-rd", "classes=all"]
    if args.top_cell:
        command += ["-rd", f"top_cell={args.top_cell}"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}; see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}; see {log}")


def read_markers(report):
    """Returns {category: [(x0, y0, x1, y1), ...]} in um."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} cannot be read: {error}")
    categories = root.find("categories")
    if categories is None:
        fail(f"report {report} has no categories")
    markers = {}
    for category in categories.iter("category"):
        markers[category.find("name").text.strip("'")] = []
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no items section")
    for item in items.iter("item"):
        name = item.find("category").text.strip("'")
        if name not in markers:
            fail(f"item of unknown category {name}")
        values = item.find("values")
        texts = [] if values is None else [value.text for value in values.iter("value")]
        if len(texts) != 1:
            fail(f"item of {name} with {len(texts)} values")
        match = EDGE_PAIR.match(texts[0].strip())
        if not match:
            fail(f"item of {name} not understood: {texts[0]}")
        numbers = [float(value) for value in match.groups()]
        xs, ys = numbers[0::2], numbers[1::2]
        markers[name].append((min(xs), min(ys), max(xs), max(ys)))
    return markers


def places(boxes, touch=0.001):
    """Groups boxes that touch (within touch um) and returns one box per group."""
    parent = list(range(len(boxes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    grid = {}
    cell = 0.1
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        for gx in range(int((x0 - touch) // cell), int((x1 + touch) // cell) + 1):
            for gy in range(int((y0 - touch) // cell), int((y1 + touch) // cell) + 1):
                for other in grid.get((gx, gy), []):
                    a, b = boxes[other], boxes[index]
                    if a[0] <= b[2] + touch and b[0] <= a[2] + touch and a[1] <= b[3] + touch and b[1] <= a[3] + touch:
                        parent[find(other)] = find(index)
                grid.setdefault((gx, gy), []).append(index)
    groups = {}
    for index, bounds in enumerate(boxes):
        root = find(index)
        if root in groups:
            g = groups[root]
            groups[root] = (min(g[0], bounds[0]), min(g[1], bounds[1]), max(g[2], bounds[2]), max(g[3], bounds[3]))
        else:
            groups[root] = bounds
    return sorted(groups.values(), key=lambda b: (b[0], b[1]))


def block_boxes(gds, top_cell, block):
    """Bounding boxes in um of every placed copy of the cell block."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_cell) if top_cell else layout.top_cell()
    if top is None:
        fail(f"no top cell {top_cell} in {gds}")
    target = layout.cell(block)
    if target is None:
        fail(f"no cell {block} in {gds}")
    boxes = []
    iterator = top.begin_instances_rec()
    iterator.targets = [target.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == target.cell_index():
            box = iterator.inst_cell().dbbox().transformed(iterator.dtrans() * iterator.inst_dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
        iterator.next()
    if not boxes:
        fail(f"no placed copy of {block} in {gds}")
    return boxes


ROUTER = re.compile(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)")


def router_markers(path):
    """{layer: [(x0, y0, x1, y1), ...]} from the detailed router's report."""
    if not os.path.isfile(path):
        fail(f"no router report {path}")
    markers = {}
    with open(path) as handle:
        for line in handle:
            if "bbox" not in line:
                continue
            match = ROUTER.match(line)
            if not match:
                fail(f"router report line not understood: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            markers.setdefault(match.group(5), []).append((x0, y0, x1, y1))
    return markers


def near(place, boxes, reach=0.05):
    return any(b[0] - reach <= place[2] and place[0] <= b[2] + reach and
               b[1] - reach <= place[3] and place[1] <= b[3] + reach for b in boxes)


def inside(place, boxes):
    cx, cy = (place[0] + place[2]) / 2, (place[1] + place[3]) / 2
    return any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-cell", default="")
    parser.add_argument("--block", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("--router-drc", default="")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    # KLayout takes relative paths from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "metal_spacing.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run_deck(args, report, os.path.join(args.out, "metal_spacing.log"))
    markers = read_markers(report)

    layers = args.layers.split(",")
    expected = [f"{layer}.{rule}" for layer in layers for rule in RULES]
    missing = [name for name in expected if name not in markers]
    if missing:
        fail(f"report has no category for {', '.join(missing)}")
    blocks = block_boxes(args.gds, args.top_cell, args.block) if args.block else []
    router = router_markers(args.router_drc) if args.router_drc else None

    lines = [f"metal spacing by edge length on {args.gds} (whole layout, {', '.join(layers)})"]
    total = 0
    stock = 0
    for name in expected:
        found = places(markers[name])
        total += len(found)
        stock += len(found) if name in STOCK else 0
        where = ""
        if blocks:
            in_block = sum(1 for place in found if inside(place, blocks))
            where = f" ({in_block} inside {args.block}, {len(found) - in_block} outside)"
        if router is not None:
            known = sum(1 for place in found if near(place, router.get(name.split(".")[0], [])))
            where += f" ({known} near a router marker, {len(found) - known} not)"
        mark = " [stock blocks break it too]" if name in STOCK else ""
        lines.append(f"{name:10s} {len(found):8d} places, {len(markers[name])} markers{where}{mark}")
        for place in found[:args.show]:
            lines.append(f"           at ({(place[0] + place[2]) / 2:.3f}, {(place[1] + place[3]) / 2:.3f}) um")
    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"metal_spacing: {verdict} {total} places below a rule "
                 f"({total - stock} in classes that stock blocks keep, {stock} in the {len(STOCK)} they break too)")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "metal_spacing.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
