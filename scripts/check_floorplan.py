#!/usr/bin/env python3
"""Hold the placed top and the flow's settings to the floorplan targets.

Prints one line per check and exits 1 on any miss. A check whose input is
missing counts as a miss.
"""

import argparse
import glob
import os
import re
import sys

# floorplan targets
CHANNEL_MAX_UM = 12.0
TILE_UTILIZATION_PCT = (50.0, 54.0)
PLACED_GROWTH = 1.23
TILE_LAYER = "M6"
TOP_LAYER = "M7"
ALLOCATOR_OUTSIDE_PCT = 1.0
TILE_ORIENTATION = {"north": "N", "south": "FS"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    obstruction_layers = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            layer = None
            in_obs = False
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                    obstruction_layers[macro] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = []
                elif macro and words[0] == "OBS":
                    in_obs = True
                elif macro and words[0] == "LAYER":
                    layer = words[1]
                    if in_obs:
                        obstruction_layers[macro].add(layer)
                elif macro and pin and words[0] == "RECT" and not in_obs:
                    pins[macro][pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                        in_obs = False
                elif words[0] == "END" and in_obs:
                    in_obs = False
    return sizes, pins, obstruction_layers


def read_def(path):
    design = {"components": [], "pins": {}, "rows": []}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, _, step_x, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count_x) * int(step_x)) / units))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            design["components"].append((name, master, int(place.group(2)) / units,
                                         int(place.group(3)) / units, place.group(4), place.group(1)))
        else:
            design["components"].append((name, master, None, None, None, "UNPLACED"))
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET .*?;", pins, re.S):
        block = match.group(0)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if layer and place:
            design["pins"][match.group(1)] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            design["pins"][match.group(1)] = None
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--region", required=True, help="the allocator region written by the floorplan")
    parser.add_argument("--tile-config", required=True, help="the tile's flow settings")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-cells", help="the tile's placed cell report")
    parser.add_argument("--cell-lef", nargs="*",
                        default=glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    arguments = parser.parse_args()

    top = read_make_settings(arguments.config)
    tile_settings = read_make_settings(arguments.tile_config)
    sizes, lef_pins, obstructions = read_lef_sizes([arguments.tile_lef] + arguments.cell_lef)
    design = read_def(arguments.def_path)
    die_left, die_bottom, die_right, die_top = design["die"]
    tile_width, tile_height = sizes["altay_tile"]

    # tiles
    tiles = [c for c in design["components"] if c[1] == "altay_tile"]
    check("tile count", len(tiles) == 8, f"{len(tiles)} altay_tile instances")
    spine_middle = (die_bottom + die_top) / 2
    rows = {"north": [], "south": []}
    for name, _, x, y, orientation, status in tiles:
        if x is None:
            check(f"tile {name} placed", False, "unplaced")
            continue
        side = "north" if y + tile_height / 2 > spine_middle else "south"
        rows[side].append((x, y, name, orientation, status))
    for side, members in rows.items():
        check(f"{side} row", len(members) == 4, f"{len(members)} tiles")
        for x, y, name, orientation, status in members:
            wanted = TILE_ORIENTATION[side]
            check(f"orientation {name}", orientation == wanted,
                  f"{orientation} at ({x:.3f}, {y:.3f}), {side} row wants {wanted}")
            check(f"fixed {name}", status in ("FIXED", "FIRM"), status)
        levels = {round(y, 3) for x, y, *_ in members}
        check(f"{side} row aligned", len(levels) == 1, f"bottom edges at {sorted(levels)}")

    # channels between neighbours, and the long edge along the spine
    check("long edge along the spine", tile_width > tile_height, f"tile {tile_width} x {tile_height} um")
    for side, members in rows.items():
        members.sort()
        for left, right in zip(members, members[1:]):
            gap = right[0] - (left[0] + tile_width)
            check(f"channel {left[2]} to {right[2]}", 0 < gap <= CHANNEL_MAX_UM,
                  f"{gap:.3f} um, at most {CHANNEL_MAX_UM}")
    if rows["north"] and rows["south"]:
        spine_bottom = max(y + tile_height for _, y, *_ in rows["south"])
        spine_top = min(y for _, y, *_ in rows["north"])
        check("spine height", spine_top - spine_bottom >= float(top["TOP_SPINE_HEIGHT"]) - 0.3,
              f"{spine_top - spine_bottom:.3f} um between the rows, planned {top['TOP_SPINE_HEIGHT']}")
    else:
        spine_bottom = spine_top = spine_middle

    # allocator region: at the spine centre, spanning the spine, with the
    # allocator's registers inside it after legalization (2 um of slack)
    with open(arguments.region) as handle:
        region = [float(value) for value in handle.read().split()]
    check("allocator region", len(region) == 4, f"{arguments.region} holds {len(region)} numbers")
    centre = (region[0] + region[2]) / 2
    die_centre = (die_left + die_right) / 2
    check("allocator region at the spine centre",
          abs(centre - die_centre) < 1 and region[1] >= spine_bottom and region[3] <= spine_top,
          f"x {region[0]:.3f} to {region[2]:.3f}, y {region[1]:.3f} to {region[3]:.3f}; "
          f"die centre {die_centre:.3f}, spine {spine_bottom:.3f} to {spine_top:.3f}")
    slack = 2.0
    registers = [(name, x, y) for name, master, x, y, *_ in design["components"]
                 if name.startswith("u_allocator.") and master.startswith(("SDFH", "DFF"))]
    outside = [name for name, x, y in registers
               if x is None or not (region[0] - slack <= x <= region[2] + slack
                                    and region[1] - slack <= y <= region[3] + slack)]
    allocator_count = len(registers)
    check("allocator registers inside the region", allocator_count > 0 and not outside,
          f"{len(outside)} of {allocator_count} outside" + (f", first {outside[0]}" if outside else ""))
    # every cell that carries the allocator's prefix (registers, the kept
    # modules' logic and the buffers that repair puts on their nets): a few
    # buffers on nets that leave the region may stand outside it
    cells = [(name, x, y) for name, master, x, y, *_ in design["components"] if name.startswith("u_allocator.")]
    spilled = [name for name, x, y in cells
               if x is None or not (region[0] - slack <= x <= region[2] + slack
                                    and region[1] - slack <= y <= region[3] + slack)]
    share = 100.0 * len(spilled) / len(cells) if cells else 100.0
    check("allocator cells inside the region", cells and share <= ALLOCATOR_OUTSIDE_PCT,
          f"{len(spilled)} of {len(cells)} outside ({share:.2f}%, at most {ALLOCATOR_OUTSIDE_PCT}%)"
          + (f", first {spilled[0]}" if spilled else ""))

    # keep-outs: rows and cells stay off the tiles and the channels
    tile_boxes = [(x, y, x + tile_width, y + tile_height) for members in rows.values() for x, y, *_ in members]
    row_height = 0.27
    rows_over = [r for r in design["rows"]
                 if any(r[1] < box[3] and r[1] + row_height > box[1] for box in tile_boxes)]
    check("no rows beside tiles", not rows_over,
          f"{len(rows_over)} of {len(design['rows'])} rows at tile heights")
    intruders = []
    unplaced = 0
    for name, master, x, y, orientation, status in design["components"]:
        if master == "altay_tile":
            continue
        if x is None:
            unplaced += 1
            continue
        width, height = sizes.get(master, (0, 0))
        box = (x, y, x + width, y + height)
        for other in tile_boxes:
            if box[0] < other[2] and box[2] > other[0] and box[1] < other[3] and box[3] > other[1]:
                intruders.append(name)
                break
    check("cells placed", unplaced == 0, f"{unplaced} unplaced")
    check("no cells on tiles or in channels", not intruders,
          f"{len(intruders)} cells" + (f", first {intruders[0]}" if intruders else ""))

    # pin sides
    pins = design["pins"]
    missing = [name for name, place in pins.items() if place is None]
    check("ports placed", not missing, f"{len(missing)} of {len(pins)} unplaced")
    wrong = []
    for name, place in pins.items():
        if place is None:
            continue
        layer, x, y = place
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base.startswith(("rx_", "tx_")):
            width = {"rx_data": 72, "tx_data": 72, "rx_vc": 2, "tx_vc": 2, "rx_credit": 4, "tx_credit": 4}.get(base, 1)
            tile = index // width // 2
        elif base in ("scan_in", "scan_out") and index < 32:
            tile = index // 4
        elif name == "clk":
            left = sorted(rows["north"])[1][0] + tile_width if len(rows["north"]) == 4 else die_right
            right = sorted(rows["north"])[2][0] if len(rows["north"]) == 4 else die_left
            if not (abs(y - die_top) < 0.5 and left <= x <= right):
                wrong.append(f"clk at ({x:.2f}, {y:.2f}) outside the channel between tiles 1 and 2")
            continue
        else:
            if not (abs(x - die_left) < 0.5 and spine_bottom <= y <= spine_top):
                wrong.append(f"{name} at ({x:.2f}, {y:.2f}) not on the west end of the spine")
            continue
        side = "north" if tile < 4 else "south"
        edge = die_top if tile < 4 else die_bottom
        members = sorted(rows[side])
        if len(members) != 4:
            continue
        tile_x = members[tile % 4][0]
        if abs(y - edge) > 0.5 or not (tile_x <= x <= tile_x + tile_width):
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) not on the {side} edge over tile {tile}")
    check("port sides", not wrong, f"{len(wrong)} misplaced" + (f", first: {wrong[0]}" if wrong else ""))

    tile_pins = lef_pins.get("altay_tile", {})
    misplaced = []
    for pin, rects in tile_pins.items():
        if pin in ("VDD", "VSS") or not rects:
            continue
        outer = re.match(r"(rx_|tx_|scan_in|scan_out)", pin) is not None
        _, left, bottom, right, top_edge = rects[0]
        on_outer = abs(top_edge - tile_height) < 0.01
        on_spine = abs(bottom) < 0.01
        if (outer and not on_outer) or (not outer and not on_spine):
            misplaced.append(pin)
    check("tile pin sides", tile_pins and not misplaced,
          f"{len(tile_pins)} pins, {len(misplaced)} off their edge (links outer, the rest spine)"
          + (f", first {misplaced[0]}" if misplaced else ""))

    # routing layers
    check("top routing layer", top.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"MAX_ROUTING_LAYER {top.get('MAX_ROUTING_LAYER')}, planned {TOP_LAYER}")
    check("tile routing layer", tile_settings.get("MAX_ROUTING_LAYER") == TILE_LAYER,
          f"MAX_ROUTING_LAYER {tile_settings.get('MAX_ROUTING_LAYER')}, planned {TILE_LAYER}")
    tile_layers = set(obstructions.get("altay_tile", set()))
    for rects in tile_pins.values():
        tile_layers.update(rect[0] for rect in rects)
    tile_layers &= set(LAYER_ORDER)
    highest = max(tile_layers, key=LAYER_ORDER.index) if tile_layers else None
    check("tile abstract layers", highest == TILE_LAYER, f"highest layer in the LEF {highest}")
    high_pins = [name for name, place in pins.items()
                 if place and LAYER_ORDER.index(place[0]) > LAYER_ORDER.index(TOP_LAYER)]
    check("port layers", not high_pins, f"{len(high_pins)} ports above {TOP_LAYER}")

    # tile utilization, from the tile's own placed cell report
    if arguments.tile_cells and os.path.isfile(arguments.tile_cells):
        with open(arguments.tile_cells) as handle:
            text = handle.read()
        found = re.search(r"utilization ([\d.]+)%", text)
        if found:
            value = float(found.group(1))
            low, high = TILE_UTILIZATION_PCT
            # A placed tile still gains the clock tree, hold buffers and repair,
            # which the tile budgets allow for as 23% of the placed area.
            if re.search(r"stage 3_place", text):
                low, high = round(low / PLACED_GROWTH, 1), round(high / PLACED_GROWTH, 1)
                stage = "placed, the routed target less the 23% growth allowance"
            else:
                stage = "routed"
            check("tile utilization", low <= value <= high, f"{value}%, target {low} to {high}% ({stage})")
        else:
            check("tile utilization", False, f"no utilization line in {arguments.tile_cells}")
    else:
        check("tile utilization", False, "not run: the tile's placed cell report is missing")

    top_cells = [c for c in design["components"] if c[1] != "altay_tile" and c[2] is not None]
    row_area = sum((r[2] - r[0]) * row_height for r in design["rows"])
    cell_area = sum(sizes.get(c[1], (0, 0))[0] * sizes.get(c[1], (0, 0))[1] for c in top_cells)
    print(f"note  top rows {row_area:.0f} um2, cells {cell_area:.0f} um2 ({100 * cell_area / max(row_area, 1):.1f}%)")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
