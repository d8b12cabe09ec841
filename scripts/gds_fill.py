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
# sizes are the squares' sides, largest first, space the least gap between fill squares, keep the gap to drawn shapes of the
# layer and to the keep-out layers, in um. target is the density that each tile is filled up to.
# Activ and GatPoly fill stays outside every cell, since the cells' wells and implants leave no room.
# TopMetal2 gets none, because it belongs to the chip.
LAYERS = [
    {"name": "Activ", "layer": 1, "sizes": [3.4], "space": 1.6, "keep": 1.1, "target": 0.40,
     "avoid": [(5, 0), (6, 0), (14, 0), (26, 0), (28, 0), (31, 0)], "outside_cells": True},
    {"name": "GatPoly", "layer": 5, "sizes": [2.0], "space": 1.2, "keep": 1.1, "target": 0.20,
     "avoid": [(1, 0), (1, 22), (6, 0), (14, 0), (26, 0), (28, 0), (31, 0)], "outside_cells": True},
    {"name": "Metal1", "layer": 8, "sizes": [3.0, 2.0, 1.0], "space": 0.45, "keep": 0.45, "target": 0.5, "avoid": [(26, 0)]},
    {"name": "Metal2", "layer": 10, "sizes": [3.0, 2.0, 1.0], "space": 0.45, "keep": 0.45, "target": 0.5, "avoid": [(26, 0)]},
    {"name": "Metal3", "layer": 30, "sizes": [3.0, 2.0, 1.0], "space": 0.45, "keep": 0.45, "target": 0.5, "avoid": [(26, 0)]},
    {"name": "Metal4", "layer": 50, "sizes": [3.0, 2.0, 1.0], "space": 0.45, "keep": 0.45, "target": 0.5, "avoid": [(26, 0)]},
    {"name": "Metal5", "layer": 67, "sizes": [3.0, 2.0, 1.0], "space": 0.45, "keep": 0.45, "target": 0.5, "avoid": [(26, 0)]},
    {"name": "TopMetal1", "layer": 126, "sizes": [5.0], "space": 3.05, "keep": 3.0, "target": 0.35, "avoid": [(26, 0)]},
]
FILL_DATATYPE = 22
BOUNDARY = (189, 0)
CELL_BOUNDARY = (189, 4)
MACRO_LAYERS = {1, 5, 8, 10, 30, 50}



def um(value, dbu):
    return int(round(value / dbu))


def fill_group(job):
    """Fill the layers of one group and write the fill alone to a GDS of its own."""
    gds, names, macro_names, tile_um, out = job
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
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
        avoid_layers = [layout.find_layer(*pair) for pair in spec.get("avoid", [])]
        fill_layer = layout.layer(spec["layer"], FILL_DATATYPE)
        space = um(spec["space"], dbu)
        keep = um(spec["keep"], dbu)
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
                window = box.enlarged(keep, keep)
                drawn = local(drawn_layer, window)
                need = spec["target"] * box.area() - (drawn & db.Region(box)).area()
                if need <= 0:
                    continue

                # Keep clear of the drawn shapes, the keep-out layers, the macros and, for the front end, the cells
                blocked = drawn.sized(keep)
                for layer_index in avoid_layers:
                    blocked += local(layer_index, window).sized(keep)
                if spec["layer"] in MACRO_LAYERS:
                    blocked += (macros & db.Region(window)).sized(keep)
                if spec.get("outside_cells"):
                    blocked += (cells & db.Region(window)).sized(keep)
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
    args = parser.parse_args()
    started = time.time()

    # Fill the front end in one job, since GatPoly keeps clear of the Activ fill, and each metal in its own
    groups = [["Activ", "GatPoly"]] + [[spec["name"]] for spec in LAYERS if spec["layer"] not in (1, 5)]
    folder = tempfile.mkdtemp(prefix="gds_fill_", dir=os.path.dirname(os.path.abspath(args.out)))
    jobs = [(args.gds, names, args.macro, args.tile, os.path.join(folder, f"{names[0]}.gds")) for names in groups]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        for lines in pool.imap(fill_group, jobs):
            for line in lines:
                print(line, flush=True)

    # Merge the fill into the block's top cell
    layout = db.Layout()
    layout.read(args.gds)
    for job in jobs:
        layout.read(job[4])
        os.remove(job[4])
    os.rmdir(folder)
    layout.write(args.out)
    print(f"gds fill: wrote {args.out} in {time.time() - started:.0f} s")
