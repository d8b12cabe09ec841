#!/usr/bin/env python3
# The routed wires of the nets on the slowest paths, for the metal fill to keep clear of

import argparse
import sys

import klayout.db as db

NET_KEY = "net"

parser = argparse.ArgumentParser(description="Write the wires of the listed nets of a routed DEF to a GDS of their own")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--nets", required=True, help="file with one net name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Names are compared without the DEF's escapes, which the database keeps and the DEF reader drops
def plain(name):
    return str(name).replace("\\", "")


names = {plain(line.strip()) for line in open(args.nets) if line.strip()}
if not names:
    print(f"critical wires: {args.nets} lists no net")
    sys.exit(1)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.map_file = args.map
config.net_property_name = NET_KEY
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Keep each listed net's wires and vias, on the layers and datatypes that the map gives them
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(top.name)
found = set()
count = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    target = None
    for shape in top.shapes(layer_index).each():
        name = shape.property(NET_KEY)
        if name is None or plain(name) not in names:
            continue
        if target is None:
            target = out.layer(info.layer, info.datatype)
        out_top.shapes(target).insert(shape)
        found.add(plain(name))
        count += 1

missing = sorted(names - found)
print(f"critical wires: {count} shapes of {len(found)} of {len(names)} nets")
if len(missing) > len(names) // 10:
    print(f"critical wires: {len(missing)} nets have no wires, for example {' '.join(missing[:10])}")
    sys.exit(1)
out.write(args.out)
print(f"critical wires: wrote {args.out}")
