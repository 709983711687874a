"""Writes the two layouts of the metal spacing check's case (KLayout Python).

bad.gds holds one gap below each rule of scripts/metal_spacing.drc on M2, and
on M1 and M3 one S.2 gap each (a tip facing a side, which only the
length classes tell from a side-to-side gap); good.gds holds the same shapes
with every gap at its rule's value. The expected markers are in
expected_bad.txt.

    python3 make_cases.py OUTPUT_FOLDER
"""
import sys
import klayout.db as db

DBU = 0.00025  # um, as the kit's layouts
LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def box(cell, layer, x0, y0, x1, y1):
    """Adds a box given in nm."""
    nm = 0.001 / DBU
    cell.shapes(layer).insert(db.Box(round(x0 * nm), round(y0 * nm), round(x1 * nm), round(y1 * nm)))


def cases(cell, layers, gaps, metal):
    """One structure per rule, each in its own 2 um square along x."""
    m = layers[metal]
    x = 0
    step = 2000
    # S.1: two 400 nm wires side by side
    box(cell, m, x, 0, x + 400, 18)
    box(cell, m, x, 18 + gaps["S.1"], x + 400, 36 + gaps["S.1"])
    x += step
    # S.1 with the gap ending at a wire's tip: two wires staggered by 200 nm
    box(cell, m, x, 0, x + 400, 18)
    box(cell, m, x + 200, 18 + gaps["S.1"], x + 600, 36 + gaps["S.1"])
    x += step
    # S.2: the 18 nm tip of a vertical wire facing a horizontal wire's side
    box(cell, m, x, 0, x + 400, 18)
    box(cell, m, x + 191, 18 + gaps["S.2"], x + 209, 218 + gaps["S.2"])
    x += step
    # S.3: two 30 nm wide wires tip to tip
    box(cell, m, x, 0, x + 30, 200)
    box(cell, m, x, 200 + gaps["S.3"], x + 30, 400 + gaps["S.3"])
    x += step
    # S.4: two 18 nm wide wires tip to tip
    box(cell, m, x, 0, x + 18, 200)
    box(cell, m, x, 200 + gaps["S.4"], x + 18, 400 + gaps["S.4"])
    x += step
    # S.5: a 30 nm tip facing an 18 nm tip
    box(cell, m, x, 0, x + 30, 200)
    box(cell, m, x + 6, 200 + gaps["S.5"], x + 24, 400 + gaps["S.5"])
    x += step
    # S.6: two 100 nm squares corner to corner
    box(cell, m, x, 0, x + 100, 100)
    d = gaps["S.6"]
    box(cell, m, x + 100 + d, 100 + d, x + 200 + d, 200 + d)


def write(path, gaps):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("metal_spacing_case")
    layers = {name: layout.layer(number, 0) for name, number in LAYERS.items()}
    cases(top, layers, gaps, "M2")
    # M1 and M3: one tip-to-side gap each, away from the M2 row
    box_y = 4000
    for name in ("M1", "M3"):
        m = layers[name]
        box(top, m, 0, box_y, 400, box_y + 18)
        box(top, m, 191, box_y + 18 + gaps["S.2"], 209, box_y + 218 + gaps["S.2"])
        box_y += 2000
    layout.write(path)


if __name__ == "__main__":
    folder = sys.argv[1]
    # a gap below each rule (corner: 12 nm in x and y, 17.0 nm apart)
    write(f"{folder}/bad.gds", {"S.1": 16, "S.2": 22, "S.3": 26, "S.4": 29, "S.5": 29, "S.6": 12})
    # every gap at its rule (corner: 15 nm in x and y, 21.2 nm apart)
    write(f"{folder}/good.gds", {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31, "S.6": 15})
