#!/usr/bin/env python3
# Layout pairs for the GDS comparison

import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, NWELL = (1, 0), (5, 0), (6, 0), (31, 0)
METAL1, METAL1_FILL, METAL1_TEXT = (8, 0), (8, 22), (8, 25)
METAL2, METAL2_PIN, VIA1 = (10, 0), (10, 2), (19, 0)
METAL5, TOPVIA1, TOPMETAL1 = (67, 0), (125, 0), (126, 0)
ACTIV_FILL, GATPOLY_FILL, TEXT, BOUNDARY = (1, 22), (5, 22), (63, 0), (189, 0)


def box(cell, layout, pair, left, bottom, right, top):
    cell.shapes(layout.layer(*pair)).insert(db.DBox(left, bottom, right, top))


def text(cell, layout, pair, string, x, y):
    cell.shapes(layout.layer(*pair)).insert(db.DText(string, x, y))


# Build the release's layout, with the changes of one variant
def build(variant):
    layout = db.Layout()
    layout.dbu = 0.001
    gate = layout.create_cell("gate")
    top = layout.create_cell("harbor_eq")

    # Draw a small gate
    box(gate, layout, NWELL, 0.0, 1.9, 4.0, 3.8)
    if variant == "base_layer":
        box(gate, layout, ACTIV, 0.5, 0.5, 3.6, 1.2)
    else:
        box(gate, layout, ACTIV, 0.5, 0.5, 3.5, 1.2)
    box(gate, layout, ACTIV, 0.5, 2.4, 3.5, 3.2)
    if variant == "metal":
        box(gate, layout, GATPOLY, 1.8, 0.3, 2.0, 2.0)
        box(gate, layout, GATPOLY, 1.8, 2.0, 2.0, 3.5)
    else:
        box(gate, layout, GATPOLY, 1.8, 0.3, 2.0, 3.5)
    box(gate, layout, CONT, 0.8, 0.7, 1.0, 0.9)
    box(gate, layout, METAL1, 0.6, 0.6, 1.2, 3.0)
    text(gate, layout, METAL1_TEXT, "A", 0.9, 1.5)

    # Place it in a row, once alone and once as an array
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(10.0, 10.0)))
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(20.0, 10.0), db.DVector(5.0, 0.0), db.DVector(0.0, 7.56), 3, 2))

    # Route, fill and the upper layers
    box(top, layout, BOUNDARY, 0.0, 0.0, 60.0, 40.0)
    if variant in ("metal", "base_layer"):
        box(top, layout, METAL2, 10.6, 11.0, 30.0, 11.3)
    else:
        box(top, layout, METAL2, 10.6, 12.0, 30.0, 12.3)
    if variant == "metal":
        box(top, layout, VIA1, 10.7, 11.05, 10.9, 11.25)
        text(top, layout, METAL2_PIN, "irq", 30.0, 11.1)
    else:
        text(top, layout, METAL2_PIN, "irq", 30.0, 12.1)
    box(top, layout, METAL5, 0.0, 20.0, 60.0, 21.6)
    box(top, layout, TOPVIA1, 5.0, 20.2, 5.9, 21.1)
    if variant == "metal":
        box(top, layout, TOPMETAL1, 4.0, 0.0, 7.0, 40.0)
    else:
        box(top, layout, TOPMETAL1, 4.0, 0.0, 6.8, 40.0)
    box(top, layout, ACTIV_FILL, 45.0, 30.0, 47.0, 32.0)
    box(top, layout, GATPOLY_FILL, 50.0, 30.0, 51.0, 32.0)
    if variant != "metal":
        box(top, layout, METAL1_FILL, 45.0, 5.0, 48.0, 8.0)
    text(top, layout, TEXT, "harbor_eq", 1.0, 1.0)
    return layout


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for variant in ("release", "base_layer", "metal"):
        path = os.path.join(folder, f"{variant}.gds")
        build(variant).write(path)
        print(f"gds compare cases: wrote {path}")


if __name__ == "__main__":
    main()
