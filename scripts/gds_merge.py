#!/usr/bin/env python3
# GDS merge of the final DEF

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Write the final DEF as GDS with the layouts of its cells")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--gds", action="append", required=True, help="GDS files that hold the cells")
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--allow-empty", default="^$", help="pattern of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the cell libraries
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds merge: read {path}, {library.cells()} cells")

# Read the DEF with the cells taken from the libraries, never from their LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.map_file = args.map
config.macro_resolution_mode = 2
config.macro_layouts = libraries
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"gds merge: top cell {top.name}, {layout.dbu} um per unit")

# Refuse a placed cell without a layout
allowed = re.compile(args.allow_empty)
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty() and not allowed.search(name))
if empty:
    print(f"gds merge: no layout for {len(empty)} cells: {' '.join(empty[:20])}")
    sys.exit(1)

# Draw the die as the boundary of the block
boundary = layout.layer(189, 0)
die = top.bbox()
for line in open(args.def_file):
    found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if found:
        units = float(next(re.finditer(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read())).group(1))
        x0, y0, x1, y1 = (int(value) / units for value in found.groups())
        die = db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)
        break
top.shapes(boundary).insert(die)

layout.write(args.out)
print(f"gds merge: wrote {args.out}, {len(placed)} cell types, die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")
