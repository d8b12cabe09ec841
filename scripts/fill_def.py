#!/usr/bin/env python3
# Metal fill of the GDS as a DEF net

import argparse
import re
import sys
import time

import klayout.db as db

from gds_fill import FILL_DATATYPE, LAYERS

METALS = [spec for spec in LAYERS if spec["name"].startswith(("Metal", "TopMetal"))]
NET = "metal_fill"


def fill_boxes(layout, layer):
    """Every box of one fill layer, flattened, in database units."""
    index = layout.find_layer(layer, FILL_DATATYPE)
    boxes = set()
    if index is None:
        return boxes
    shapes = layout.top_cell().begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if not shape.is_box() and not (shape.is_polygon() and shape.polygon.is_box()):
            sys.exit(f"fill def: a fill shape on layer {layer} is no rectangle: {shape}")
        boxes.add(shape.bbox().transformed(shapes.trans()))
        shapes.next()
    return boxes


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write the metal fill that the GDS adds to the layout as a grounded "
                                                 "special net of a copy of its DEF")
    parser.add_argument("--def", dest="def_in", required=True, help="final DEF, without fill")
    parser.add_argument("--gds", required=True, help="filled GDS")
    parser.add_argument("--unfilled-gds", required=True, help="the same GDS before fill")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    # Read the DEF's units and both layouts
    with open(args.def_in) as text:
        header = text.read(100000)
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    if not found:
        sys.exit(f"fill def: no UNITS line in {args.def_in}")
    def_units = int(found.group(1))
    filled = db.Layout()
    filled.read(args.gds)
    unfilled = db.Layout()
    unfilled.read(args.unfilled_gds)
    if filled.top_cell().name != unfilled.top_cell().name:
        sys.exit("fill def: the two GDS files hold different top cells")
    scale = filled.dbu * def_units
    if abs(scale - round(scale)) > 1e-9 or abs(unfilled.dbu - filled.dbu) > 1e-12:
        sys.exit(f"fill def: GDS units of {filled.dbu} um do not map onto {def_units} DEF units per um")
    scale = round(scale)
    print(f"fill def: read both GDS files in {time.time() - started:.0f} s", flush=True)

    # Take the fill shapes that the unfilled GDS does not hold
    rects = []
    trimmed = 0
    for spec in METALS:
        boxes = fill_boxes(filled, spec["layer"]) - fill_boxes(unfilled, spec["layer"])
        area = sum(box.area() for box in boxes) * filled.dbu ** 2
        print(f"fill def: {spec['name']} {len(boxes)} shapes, {area / 1e6:.3f} mm2", flush=True)
        for box in sorted(boxes, key=lambda box: (box.left, box.bottom)):
            left, bottom, right, top = (value * scale for value in (box.left, box.bottom, box.right, box.top))

            # Trim a rectangle with both sides odd by one unit along its length, since the database drops it
            if (right - left) % 2 and (top - bottom) % 2:
                if right - left >= top - bottom:
                    right -= 1
                else:
                    top -= 1
                trimmed += 1
            rects.append(f"      + RECT {spec['name']} ( {left} {bottom} ) ( {right} {top} )\n")
    if not rects:
        sys.exit("fill def: the GDS holds no metal fill")
    print(f"fill def: {trimmed} shapes with both sides odd trimmed by one unit", flush=True)

    # Copy the DEF with the fill as one more special net
    # The fill goes in as shapes of a grounded net, because the extractor skips a FILLS section but takes the shapes of
    # a supply net as grounded neighbors of the signal wires.
    inside = False
    added = False
    with open(args.def_in) as source, open(args.out, "w") as out:
        for line in source:
            count = re.match(r"^SPECIALNETS (\d+) ;", line)
            if count:
                line = f"SPECIALNETS {int(count.group(1)) + 1} ;\n"
                inside = True
            elif inside and line.startswith(f"    - {NET} "):
                sys.exit(f"fill def: {args.def_in} already has a net {NET}")
            elif line.startswith("END SPECIALNETS"):
                out.write(f"    - {NET} + USE GROUND\n")
                out.writelines(rects)
                out.write("      ;\n")
                inside = False
                added = True
            out.write(line)
    if not added:
        sys.exit(f"fill def: {args.def_in} has no SPECIALNETS section")
    print(f"fill def: wrote {len(rects)} fill shapes as net {NET} to {args.out} in {time.time() - started:.0f} s")
