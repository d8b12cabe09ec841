#!/usr/bin/env python3
# Density fill of the block's GDS

import argparse
import math
import multiprocessing
import os
import tempfile
import time

import klayout.db as db

# Fill shapes of each layer, on the kit's filler datatype 22
# sizes are the squares' sides, largest first, space the least gap between fill shapes, keep the gap to drawn shapes of the
# layer, in um. avoid lists keep-out layers with their own gap. target is the density that each tile is filled up to.
# Activ and GatPoly fill stays outside every cell, since the cells' wells and implants leave no room.
# Metal2 to Metal4 also get rectangles laid along their routing direction, which reach into the gaps between routed
# wires that no square fits.
# TopMetal2 gets none, because it belongs to the chip.
TRANS = ((26, 0), 1.0)
LAYERS = [
    {"name": "Activ", "layer": 1, "sizes": [3.4], "space": 1.6, "keep": 1.1, "target": 0.40,
     "avoid": [((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((26, 0), 1.1), ((28, 0), 1.1), ((31, 0), 1.1)],
     "outside_cells": True},
    {"name": "GatPoly", "layer": 5, "sizes": [2.0], "space": 1.2, "keep": 1.1, "target": 0.20,
     "avoid": [((1, 0), 1.1), ((1, 22), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((26, 0), 1.1), ((28, 0), 1.1),
               ((31, 0), 1.1)], "outside_cells": True},
    {"name": "Metal1", "layer": 8, "sizes": [3.0, 2.0, 1.0], "space": 0.42, "keep": 0.42, "target": 0.5, "avoid": [TRANS]},
    {"name": "Metal2", "layer": 10, "sizes": [5.0, 3.0], "space": 0.42, "keep": 0.42, "target": 0.5, "avoid": [TRANS],
     "direction": "vertical"},
    {"name": "Metal3", "layer": 30, "sizes": [5.0, 3.0], "space": 0.42, "keep": 0.42, "target": 0.5, "avoid": [TRANS],
     "direction": "horizontal"},
    {"name": "Metal4", "layer": 50, "sizes": [5.0, 3.0], "space": 0.42, "keep": 0.42, "target": 0.5, "avoid": [TRANS],
     "direction": "vertical"},
    {"name": "Metal5", "layer": 67, "sizes": [3.0, 2.0, 1.0], "space": 0.42, "keep": 0.42, "target": 0.5, "avoid": [TRANS]},
    {"name": "TopMetal1", "layer": 126, "sizes": [5.0], "space": 3.05, "keep": 3.0, "target": 0.35,
     "avoid": [((26, 0), 4.9)]},
]
STRIP_LENGTHS = [5.0, 3.0, 2.0, 1.0]
STRIP_WIDTHS = (1.0, 5.0)
FILL_DATATYPE = 22
BOUNDARY = (189, 0)
CELL_BOUNDARY = (189, 4)
MACRO_LAYERS = {1, 5, 8, 10, 30, 50}
PIN_DATATYPE = 2
GRID_UM = 0.005

# Metal layers in their order up the stack, and the room that fill leaves round the wires of the nets on the slowest
# paths: CLEAR_SAME_UM on the wire's own layer, CLEAR_ADJACENT_UM on the layers above and below it
STACK = [8, 10, 30, 50, 67, 126]
CLEAR_SAME_UM = 1.5
CLEAR_ADJACENT_UM = 0.42


def um(value, dbu):
    return int(round(value / dbu))


def spans(low, high, space, longest, grid):
    """Split an interval into the fewest pieces of at most longest, space apart, on the grid."""
    count = -(-(high - low + space) // (longest + space))
    units = (high - low - (count - 1) * space) // grid
    pieces = []
    for index in range(count):
        length = (units // count + (1 if index < units % count else 0)) * grid
        pieces.append((low, low + length))
        low += length + space
    return pieces


def strips(free, box, space, vertical, dbu):
    """Rectangles inside free, space apart, laid along the routing direction into the gaps between wires."""
    flip = db.Trans(db.Trans.M45)
    if not vertical:
        free = free.transformed(flip)
        box = box.transformed(flip)
    half = space // 2
    shortest, widest = (um(width, dbu) for width in STRIP_WIDTHS)
    grid = um(GRID_UM, dbu)
    placed = []

    # Cut the room around free into boxes, first across the routing direction and then along it
    # Cuts across keep each clear stretch between two wires whole, and the second pass takes what the first left too
    # short. Each box loses half a space all round, which keeps the rectangles a space apart and inside free.
    for orientation in (db.Polygon.PO_horizontal, db.Polygon.PO_vertical):
        pieces = free.sized(half).decompose_convex_to_region(orientation)
        pieces.merged_semantics = False
        found = []
        for piece in pieces.with_bbox_min(shortest + space, None, False).each():
            if not piece.is_box():
                continue
            inner = piece.bbox().enlarged(-half, -half)
            for left, right in spans(inner.left, inner.right, space, widest, grid):
                for bottom, top in spans(inner.bottom, inner.top, space, widest, grid):
                    found.append(db.Box(left, bottom, right, top))
        if found:
            free = free - db.Region(found).sized(space)
            placed += found

    # Lay bands of each length across the routing direction into what is left, twice, the second time shifted by
    # half a pitch, and keep the stretches of each band that are free over its whole length
    # Alternate bands go into separate passes, because a blocked stretch drawn out over the band's length must not
    # reach the next band of the same pass.
    for length in [um(length, dbu) for length in STRIP_LENGTHS]:
        for offset in (0, (length + space) // 2):
            for parity in (0, 1):
                bands = db.Region()
                bottom = box.bottom + offset + parity * (length + space)
                while bottom + length <= box.top:
                    bands.insert(db.Box(box.left, bottom, box.right, bottom + length))
                    bottom += 2 * (length + space)
                blocked = (bands - free).extents().sized(0, length, 2) & bands
                found = []
                for piece in (bands - blocked).with_bbox_width(shortest, None, False).each():
                    piece_box = piece.bbox()
                    for left, right in spans(piece_box.left, piece_box.right, space, widest, grid):
                        found.append(db.Box(left, piece_box.bottom, right, piece_box.top))
                if found:
                    free = free - db.Region(found).sized(space)
                    placed += found
    if not vertical:
        placed = [rectangle.transformed(flip) for rectangle in placed]
    return placed


def fill_group(job):
    """Fill the layers of one group and write the fill alone to a GDS of its own."""
    gds, names, macro_names, tile_um, clear_gds, out = job
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # The wires that fill keeps its distance from: their layout, and its layer indexes by layer number
    wires = db.Layout()
    clear = {}
    if clear_gds:
        wires.read(clear_gds)
        if abs(wires.dbu - dbu) > 1e-9:
            raise SystemExit(f"gds fill: {clear_gds} has {wires.dbu} um per unit, the block {dbu}")
        for layer_index in wires.layer_indexes():
            clear.setdefault(wires.get_info(layer_index).layer, []).append(layer_index)

    def near(number, window):
        region = db.Region()
        for layer_index in clear.get(number, []):
            region += db.Region(db.RecursiveShapeIterator(wires, wires.top_cell(), layer_index, window, False))
        return region

    boundary_layer = layout.find_layer(*BOUNDARY)
    die = db.Region(top.shapes(boundary_layer)).bbox() if boundary_layer is not None else top.bbox()

    # Collect the outlines of the cells and of the macros
    cells = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name in macro_names:
            macros.insert(instance.bbox())
        else:
            cells.insert(instance.bbox())
    cells.merge()
    macros.merge()

    def local(layer_index, window):
        if layer_index is None:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(layout, top, layer_index, window, False)) & db.Region(window)

    tile = um(tile_um, dbu)
    columns = math.ceil(die.width() / tile)
    rows = math.ceil(die.height() / tile)
    fill_cells = []
    lines = []
    for spec in [spec for spec in LAYERS if spec["name"] in names]:
        started = time.time()
        drawn_layer = layout.find_layer(spec["layer"], 0)
        pin_layer = layout.find_layer(spec["layer"], PIN_DATATYPE)
        avoid_layers = [(layout.find_layer(*pair), um(distance, dbu)) for pair, distance in spec.get("avoid", [])]
        fill_layer = layout.layer(spec["layer"], FILL_DATATYPE)
        space = um(spec["space"], dbu)
        keep = um(spec["keep"], dbu)
        margin = max([keep] + [distance for _, distance in avoid_layers])
        squares = []
        for size_um in spec["sizes"]:
            size = um(size_um, dbu)
            square = layout.create_cell(f"FILL_{spec['name']}_{size_um:g}")
            square.shapes(fill_layer).insert(db.Box(0, 0, size, size))
            squares.append((size, square))
            fill_cells.append(square)
        holders = []
        for row in range(rows):
            for column in range(columns):
                box = db.Box(die.left + column * tile, die.bottom + row * tile,
                             min(die.right, die.left + (column + 1) * tile), min(die.top, die.bottom + (row + 1) * tile))
                window = box.enlarged(margin, margin)
                drawn = local(drawn_layer, window)
                need = spec["target"] * box.area() - (drawn & db.Region(box)).area()
                if need <= 0:
                    continue

                # Keep clear of the drawn shapes and pins, the keep-out layers, the macros and, for the front end, the cells
                blocked = (drawn + local(pin_layer, window)).sized(keep)
                for layer_index, distance in avoid_layers:
                    blocked += local(layer_index, window).sized(distance)
                if spec["layer"] in MACRO_LAYERS:
                    blocked += (macros & db.Region(window)).sized(keep)
                if spec.get("outside_cells"):
                    blocked += (cells & db.Region(window)).sized(keep)
                if spec["layer"] in STACK:
                    level = STACK.index(spec["layer"])
                    for number, distance in ([(spec["layer"], CLEAR_SAME_UM)] +
                                             [(STACK[other], CLEAR_ADJACENT_UM) for other in (level - 1, level + 1)
                                              if 0 <= other < len(STACK)]):
                        if number in clear:
                            blocked += near(number, window).sized(um(distance, dbu))
                free = db.Region(box.enlarged(-space // 2, -space // 2)) - blocked

                # Fill the large squares first and the small ones into what is left, spaced to reach the target
                # Each tile's fill goes into a cell of its own, which joins the top cell once every tile is done,
                # because queries on a top cell that keeps gaining instances get slower with each tile.
                holder = layout.create_cell(f"FILL_{spec['name']}_{row}_{column}")
                holders.append(holder)
                fill_cells.append(holder)
                for size, square in squares:
                    if free.is_empty() or need <= 0:
                        break
                    closest = size + space
                    coverage = min((size / closest) ** 2, need / free.area())
                    pitch = max(closest, int(math.ceil(size / math.sqrt(coverage) / 10.0)) * 10)
                    holder.fill_region(free, square.cell_index(), fc_bbox=db.Box(0, 0, size, size),
                                       row_step=db.Vector(pitch, 0), column_step=db.Vector(0, pitch),
                                       origin=db.Point(box.left, box.bottom))
                    placed = db.Region(holder.begin_shapes_rec(fill_layer)) & db.Region(box)
                    need = spec["target"] * box.area() - (drawn & db.Region(box)).area() - placed.area()
                    free -= placed.sized(space)

                # Lay rectangles along the routing direction into the gaps that the squares leave
                if spec.get("direction") and need > 0:
                    for rectangle in strips(free, box, space, spec["direction"] == "vertical", dbu):
                        if need <= 0:
                            break
                        holder.shapes(fill_layer).insert(rectangle)
                        need -= rectangle.area()
        for holder in holders:
            if not holder.is_empty():
                top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
        added = db.Region(top.begin_shapes_rec(fill_layer)).area()
        lines.append(f"gds fill: {spec['name']} in {time.time() - started:.0f} s, "
                     f"adding {100.0 * added / die.area():.1f}% of the die")

    # Keep only the fill in the top cell, and write it
    for instance in list(top.each_inst()):
        if instance.cell not in fill_cells:
            instance.delete()
    for layer_index in layout.layer_indexes():
        top.shapes(layer_index).clear()
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    return lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Fill every layer of a GDS up to the kit's density rules, tile by tile")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile", type=float, default=50.0, help="tile side in um")
    parser.add_argument("--macro", action="append", default=[], help="names of macro cells, whose lower layers get no fill")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--keep-clear", default="",
                        help="GDS of wires that fill keeps clear of, by the distances of CLEAR_SAME_UM and CLEAR_ADJACENT_UM")
    args = parser.parse_args()
    started = time.time()

    # Fill the front end in one job, since GatPoly keeps clear of the Activ fill, and each metal in its own
    groups = [["Activ", "GatPoly"]] + [[spec["name"]] for spec in LAYERS if spec["layer"] not in (1, 5)]
    folder = tempfile.mkdtemp(prefix="gds_fill_", dir=os.path.dirname(os.path.abspath(args.out)))
    jobs = [(args.gds, names, args.macro, args.tile, args.keep_clear, os.path.join(folder, f"{names[0]}.gds"))
            for names in groups]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        for lines in pool.imap(fill_group, jobs):
            for line in lines:
                print(line, flush=True)

    # Merge the fill into the block's top cell
    layout = db.Layout()
    layout.read(args.gds)
    for job in jobs:
        layout.read(job[5])
        os.remove(job[5])
    os.rmdir(folder)
    layout.write(args.out)
    print(f"gds fill: wrote {args.out} in {time.time() - started:.0f} s")
