#!/usr/bin/env python3
# Metal fill of the ECO around its changed wires

import argparse
import collections
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_fill  # noqa: E402
from checklist import window_starts  # noqa: E402

NET_KEY = "net"

# Layers whose fill is redone around the changed wires
# TopMetal1 keeps release 1.0's fill, because the ECO leaves the grid layer as it was.
REFILL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FROZEN_LAYERS = ["TopMetal1"]

# A fill tile is redone when a changed wire on its layer, or on the layer above or below, comes within HALO_UM of it.
# The fill of one tile looks 1 um beyond the tile for wires and keeps 1.5 um from critical wires, so a tile further
# away comes out exactly as before.
HALO_UM = 2.0

# Window of the kit's local metal density rules (MFil.h, MFil.k), stepped by half its side
DENSITY_WINDOW_UM = 800.0


def log(message):
    print(f"eco fill: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return str(name).replace("\\", "")


def um(value, dbu):
    return int(round(value / dbu))


def read_def(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = map_file
    config.net_property_name = NET_KEY
    layout = db.Layout()
    layout.read(path, options)
    return layout


def wires(layout, nets):
    """Wires of the listed nets, all wires, and the names found, by metal layer number."""
    top = layout.top_cell()
    listed = collections.defaultdict(db.Region)
    every = collections.defaultdict(db.Region)
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in gds_fill.STACK or info.datatype != 0:
            continue
        every[info.layer] += db.Region(top.shapes(index))
        for shape in top.shapes(index).each():
            name = shape.property(NET_KEY)
            if name is not None and plain(name) in nets:
                listed[info.layer].insert(shape.polygon)
                found.add(plain(name))
    return listed, every, found


def placements(layout):
    """Every instance of the top cell by cell name and placement, with one array of each for its geometry."""
    names = {}
    found = collections.Counter()
    arrays = {}
    for instance in layout.top_cell().each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        key = (names[index], str(instance.dcplx_trans), instance.size())
        found[key] += 1
        arrays.setdefault(key, instance.cell_inst)
    return found, arrays


def instance_metal(layout, array, number):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == 0:
            shapes = db.Region(layout.cell(array.cell_index).begin_shapes_rec(index))
            for trans in array.each_trans():
                region += shapes.transformed(trans)
    return region


def tiles_near(region, die, tile, halo):
    """Fill tiles, as (row, column), that come within halo of a shape of region."""
    columns = -(-die.width() // tile)
    rows = -(-die.height() // tile)
    found = set()
    for polygon in region.each():
        box = polygon.bbox().enlarged(halo, halo)
        for row in range(max(0, (box.bottom - die.bottom) // tile), min(rows, (box.top - die.bottom) // tile + 1)):
            for column in range(max(0, (box.left - die.left) // tile), min(columns, (box.right - die.left) // tile + 1)):
                found.add((row, column))
    return found


def tile_box(die, tile, row, column):
    return db.Box(die.left + column * tile, die.bottom + row * tile,
                  min(die.right, die.left + (column + 1) * tile), min(die.top, die.bottom + (row + 1) * tile))


def holder_tile(name):
    """Layer name and tile of a fill holder cell named FILL_<layer>_<row>_<column> by gds_fill, else None."""
    parts = name.split("_")
    if len(parts) != 4 or parts[0] != "FILL" or not parts[2].isdigit() or not parts[3].isdigit():
        return None
    return parts[1], (int(parts[2]), int(parts[3]))


def fill_count(layout, cell):
    count = sum(instance.size() for instance in cell.each_inst())
    return count + sum(cell.shapes(index).size() for index in layout.layer_indexes())


def copy_holder(source, holder, target, squares):
    """Copy one tile's fill cell with its fill squares into target, sharing the squares by name."""
    if target.cell(holder.name) is not None:
        fail(f"cell {holder.name} is already in the layout")
    cell = target.create_cell(holder.name)
    for index in source.layer_indexes():
        if not holder.shapes(index).is_empty():
            cell.shapes(target.layer(source.get_info(index))).insert(holder.shapes(index))
    for instance in holder.each_inst():
        square = source.cell(instance.cell_index)
        if square.name not in squares:
            copy = target.create_cell(square.name)
            for index in source.layer_indexes():
                copy.shapes(target.layer(source.get_info(index))).insert(square.shapes(index))
            squares[square.name] = (copy.cell_index(), square.bbox())
        elif squares[square.name][1] != square.bbox():
            fail(f"fill cell {square.name} differs between the release and the new fill")
        array = instance.cell_inst.dup()
        array.cell_index = squares[square.name][0]
        cell.insert(array)
    return cell


def coverage(layout, number, region):
    """Drawn metal and fill of one layer inside region."""
    top = layout.top_cell()
    found = db.Region()
    for datatype in (0, gds_fill.FILL_DATATYPE):
        index = layout.find_layer(number, datatype)
        if index is not None:
            found += db.Region(db.RecursiveShapeIterator(layout, top, index, region, False))
    return found & region


def main():
    parser = argparse.ArgumentParser(description="Redo the metal fill of release 1.0's GDS around the wires that an "
                                                 "ECO changed, and keep the rest of its fill")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO")
    parser.add_argument("--release-def", required=True, help="release 1.0's final DEF")
    parser.add_argument("--nets", required=True, help="file with the changed nets, one a line")
    parser.add_argument("--gds", required=True, help="the ECO's DEF merged into GDS, without fill")
    parser.add_argument("--release-gds", required=True, help="release 1.0's filled GDS")
    parser.add_argument("--keep-clear", required=True,
                        help="GDS of the wires that fill keeps clear of, the changed nets among them")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--macro", action="append", default=[], help="names of macro cells, as for gds_fill.py")
    parser.add_argument("--tile", type=float, default=50.0, help="tile side of release 1.0's fill in um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()
    specs = {spec["name"]: spec for spec in gds_fill.LAYERS}
    number_of = {name: spec["layer"] for name, spec in specs.items()}

    nets = {plain(line.strip()) for line in open(args.nets) if line.strip()}
    if not nets:
        fail(f"{args.nets} lists no net")

    # Read the ECO's layout without fill, and its tile grid
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(*gds_fill.BOUNDARY)
    if boundary is None:
        fail(f"{args.gds} has no boundary on {gds_fill.BOUNDARY}")
    die = db.Region(top.shapes(boundary)).bbox()
    tile = um(args.tile, dbu)
    log(f"read {args.gds}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {args.tile:g} um tiles")

    # Compare the two DEFs: the cells must be where they were, and only the listed nets' wires and vias may differ
    changed = collections.defaultdict(db.Region)
    listed = {}
    found = {}
    every = {}
    counts = {}
    arrays = {}
    for side, path in (("release", args.release_def), ("eco", args.def_file)):
        design = read_def(path, args.lef, args.map)
        if abs(design.dbu - dbu) > 1e-9:
            fail(f"{path} has {design.dbu} um per unit, the GDS {dbu}")
        listed[side], every[side], found[side] = wires(design, nets)
        counts[side], instances = placements(design)
        arrays[side] = (design, instances)
        log(f"read {path}: {len(found[side])} of {len(nets)} changed nets routed, {sum(counts[side].values())} instances "
            f"({time.time() - started:.0f} s)")
    missing = sorted(nets - found["release"] - found["eco"])
    if missing:
        fail(f"{len(missing)} listed nets are routed in neither DEF, for example {' '.join(missing[:10])}")
    for side, other in (("release", "eco"), ("eco", "release")):
        only = counts[side] - counts[other]
        cells = sorted(key for key in only if not key[0].startswith("VIA_"))
        if cells:
            fail(f"{len(cells)} cell placements only in the {side} DEF, for example {cells[0][0]} at {cells[0][1]}")
        design, instances = arrays[side]
        for key in only:
            for number in gds_fill.STACK:
                changed[number] += instance_metal(design, instances[key], number)
        log(f"{sum(only.values())} vias only in the {side} DEF")
    del arrays
    for number in gds_fill.STACK:
        changed[number] += listed["release"][number] + listed["eco"][number]
        other = (every["release"][number] ^ every["eco"][number]) - changed[number]
        if not other.is_empty():
            fail(f"wires on layer {number} changed outside the listed nets, near {other.bbox().to_dtype(dbu)}")
    del every
    for name in FROZEN_LAYERS:
        if not changed[number_of[name]].is_empty():
            fail(f"the changed wires reach {name}, whose layout the ECO must keep")

    # Choose the tiles to refill on each layer
    halo = um(HALO_UM, dbu)
    windows = {}
    for name in REFILL_LAYERS:
        level = gds_fill.STACK.index(number_of[name])
        near = db.Region()
        for other in (level - 1, level, level + 1):
            if 0 <= other < len(gds_fill.STACK):
                near += changed[gds_fill.STACK[other]]
        windows[name] = tiles_near(near, die, tile, halo)
        log(f"{name}: {len(windows[name])} tiles to refill ({time.time() - started:.0f} s)")

    # Block the drawn layer over every other tile, so that gds_fill finds those tiles dense enough and passes them by
    # The blocker stays clear of the refilled tiles by more than the fill looks beyond a tile, so their fill comes out
    # as a fill of the whole layout would make it.
    columns = -(-die.width() // tile)
    rows = -(-die.height() // tile)
    blockers = []
    for name in REFILL_LAYERS:
        if not windows[name]:
            continue
        spec = specs[name]
        reach = max([spec["keep"]] + [distance for _, distance in spec.get("avoid", [])])
        opened = db.Region([tile_box(die, tile, *place) for place in windows[name]]).sized(um(reach + 1.0, dbu))
        index = layout.insert_layer(db.LayerInfo(spec["layer"], 0))
        blockers.append(index)
        shapes = top.shapes(index)
        for row in range(rows):
            for column in range(columns):
                if (row, column) in windows[name]:
                    continue
                box = tile_box(die, tile, row, column)
                if any((row + down, column + across) in windows[name] for down in (-1, 0, 1) for across in (-1, 0, 1)):
                    shapes.insert(db.Region(box) - opened)
                else:
                    shapes.insert(box)

    # Fill the chosen tiles with gds_fill's own code, one job per layer
    fills = {}
    with tempfile.TemporaryDirectory(prefix="eco_fill_", dir=os.path.dirname(os.path.abspath(args.out))) as folder:
        blocked = os.path.join(folder, "blocked.gds")
        layout.write(blocked)
        for index in blockers:
            layout.delete_layer(index)
        jobs = [(blocked, [name], args.macro, args.tile, args.keep_clear, os.path.join(folder, f"{name}.gds"))
                for name in REFILL_LAYERS if windows[name]]
        if jobs:
            log(f"filling {len(jobs)} layers in {min(args.jobs, len(jobs))} jobs ({time.time() - started:.0f} s)")
            with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
                for lines in pool.imap(gds_fill.fill_group, jobs):
                    for line in lines:
                        print(line, flush=True)
        for _, names, _, _, _, path in jobs:
            fills[names[0]] = db.Layout()
            fills[names[0]].read(path)

    # Take release 1.0's fill outside the refilled tiles, on every layer
    release = db.Layout()
    release.read(args.release_gds)
    release_top = release.top_cell()
    if abs(release.dbu - dbu) > 1e-9:
        fail(f"{args.release_gds} has {release.dbu} um per unit, the ECO {dbu}")
    for index in release.layer_indexes():
        if release.get_info(index).datatype == gds_fill.FILL_DATATYPE and not release_top.shapes(index).is_empty():
            fail(f"{args.release_gds} has fill shapes in its top cell, outside gds_fill's tile cells")
    squares = {}
    kept = collections.Counter()
    removed = collections.Counter()
    for instance in release_top.each_inst():
        holder = release.cell(instance.cell_index)
        if not holder.name.startswith("FILL_"):
            continue
        place = holder_tile(holder.name)
        if place is None or place[0] not in specs:
            fail(f"{args.release_gds} has a fill cell {holder.name} that is no tile of gds_fill")
        name, (row, column) = place
        if not holder.bbox().transformed(instance.cell_inst.trans).inside(tile_box(die, tile, row, column)):
            fail(f"fill cell {holder.name} leaves its tile, so release 1.0 was not filled on {args.tile:g} um tiles")
        if name in windows and (row, column) in windows[name]:
            removed[name] += fill_count(release, holder)
            continue
        cell = copy_holder(release, holder, layout, squares)
        top.insert(db.CellInstArray(cell.cell_index(), instance.cell_inst.trans))
        kept[name] += fill_count(release, holder)
    log(f"kept {sum(kept.values())} fill shapes of release 1.0 ({time.time() - started:.0f} s)")

    # Add the new fill of the chosen tiles
    added = collections.Counter()
    for name, fill in fills.items():
        for instance in fill.top_cell().each_inst():
            holder = fill.cell(instance.cell_index)
            place = holder_tile(holder.name)
            if place is None or place[0] != name or place[1] not in windows[name]:
                continue
            cell = copy_holder(fill, holder, layout, squares)
            top.insert(db.CellInstArray(cell.cell_index(), instance.cell_inst.trans))
            added[name] += fill_count(fill, holder)
        log(f"{name}: {removed[name]} fill shapes removed, {added[name]} added")
    layout.write(args.out)
    log(f"wrote {args.out} ({time.time() - started:.0f} s)")

    # Measure the density of the refilled tiles, and its change in the kit's density windows
    size = um(DENSITY_WINDOW_UM, dbu)
    rule_windows = [db.Box(x, y, x + size, y + size) for x in window_starts(die.left, die.right, size, size // 2)
                    for y in window_starts(die.bottom, die.top, size, size // 2)]
    rows_out = []
    for name in REFILL_LAYERS:
        if not windows[name]:
            rows_out.append((name, 0, 0.0, 0, 0, None, None, 0.0, 0.0))
            continue
        region = db.Region([tile_box(die, tile, *place) for place in windows[name]])
        region.merge()
        before = coverage(release, number_of[name], region)
        after = coverage(layout, number_of[name], region)
        largest = 0.0
        for box in rule_windows:
            if box.touches(region.bbox()):
                change = ((after & db.Region(box)).area() - (before & db.Region(box)).area()) / box.area()
                if abs(change) > abs(largest):
                    largest = change
        rows_out.append((name, len(windows[name]), region.area() * dbu * dbu, removed[name], added[name],
                         before.area() / region.area(), after.area() / region.area(),
                         (after.area() - before.area()) / die.area(), largest))

    # Count the frozen layer's fill that lies over changed Metal5 wires
    frozen_notes = []
    for name in FROZEN_LAYERS:
        below = gds_fill.STACK[gds_fill.STACK.index(number_of[name]) - 1]
        new_wires = listed["eco"][below]
        if new_wires.is_empty():
            frozen_notes.append(f"{name}: release fill kept, no changed wire on the layer below")
            continue
        index = release.find_layer(number_of[name], gds_fill.FILL_DATATYPE)
        reach = new_wires.sized(um(gds_fill.CLEAR_ADJACENT_UM, dbu))
        close = db.Region(db.RecursiveShapeIterator(release, release_top, index, reach, False))
        close.merged_semantics = False
        count = close.overlapping(reach).count()
        frozen_notes.append(f"{name}: release fill kept, fill shapes closer than {gds_fill.CLEAR_ADJACENT_UM} um "
                            f"to the changed nets' new wires on the layer below: {count}")

    # Write the report
    with open(args.report, "w") as report:
        report.write(f"ECO metal fill of {args.out}\n\n")
        report.write(f"Changed nets: {len(nets)} listed, {len(found['release'])} routed in release 1.0, "
                     f"{len(found['eco'])} in the ECO.\n")
        report.write(f"Refilled: the {args.tile:g} um fill tiles within {HALO_UM:g} um of a changed wire on their layer "
                     f"or the layers next to it.\n")
        report.write("Density counts drawn metal and fill inside the refilled tiles. The chip column gives the change "
                     "of the layer's density over the whole chip, and the window column the largest change in any "
                     f"{DENSITY_WINDOW_UM:g} um density window of the kit.\n\n")
        report.write(f"{'layer':10} {'tiles':>6} {'area um2':>10} {'removed':>8} {'added':>8} {'before':>8} "
                     f"{'after':>8} {'chip':>8} {'window':>8}\n")
        for name, count, area, old, new, before, after, chip, largest in rows_out:
            if before is None:
                report.write(f"{name:10} {0:>6} {0:>10} {0:>8} {0:>8} {'-':>8} {'-':>8} {'-':>8} {'-':>8}\n")
                continue
            report.write(f"{name:10} {count:>6} {area:>10.0f} {old:>8} {new:>8} {100 * before:>7.2f}% "
                         f"{100 * after:>7.2f}% {100 * chip:>+7.3f}% {100 * largest:>+7.3f}%\n")
        report.write("\n")
        for name in specs:
            if name not in REFILL_LAYERS and name not in FROZEN_LAYERS:
                report.write(f"{name}: release fill kept, {kept[name]} fill shapes\n")
        for note in frozen_notes:
            report.write(note + "\n")
        report.write("\nRefilled tiles, as x and y ranges in um:\n")
        for name in REFILL_LAYERS:
            by_row = collections.defaultdict(list)
            for row, column in sorted(windows[name]):
                by_row[row].append(column)
            for row, columns_used in sorted(by_row.items()):
                start = previous = columns_used[0]
                for column in columns_used[1:] + [None]:
                    if column is not None and column == previous + 1:
                        previous = column
                        continue
                    left = tile_box(die, tile, row, start)
                    right = tile_box(die, tile, row, previous)
                    report.write(f"{name:10} x {left.left * dbu:8.2f} to {right.right * dbu:8.2f}  "
                                 f"y {left.bottom * dbu:8.2f} to {left.top * dbu:8.2f}\n")
                    if column is not None:
                        start = previous = column
    for name, count, _, old, new, before, after, _, largest in rows_out:
        if before is not None:
            log(f"{name}: {count} tiles, density {100 * before:.2f}% before, {100 * after:.2f}% after, "
                f"largest window change {100 * largest:+.3f}%")
    for note in frozen_notes:
        log(note)
    log(f"wrote {args.report} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
