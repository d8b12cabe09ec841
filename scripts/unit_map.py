#!/usr/bin/env python3
"""Picture of a placed or routed DEF with each unit's cells shaded, fill, decap and taps left out."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from congestion_map import write_png  # noqa: E402

# Unit colours, by the instance name's first part
UNITS = [
    ("u_solver", (220, 60, 60)),
    ("u_fir", (60, 120, 220)),
    ("u_estimator", (60, 170, 80)),
    ("u_buffer", (230, 150, 30)),
    ("u_ingress", (150, 80, 200)),
    ("u_regs", (40, 190, 190)),
    ("u_reg_port", (40, 190, 190)),
    ("u_mbist", (200, 200, 40)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
EMPTY = (255, 255, 255)
SKIPPED = re.compile(r"sg13g2_(fill|decap|antennanp)_?")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units = dbu = die = None
    cells = []
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    in_components = False
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = placed.match(line)
                if match:
                    cells.append(match.groups())
    if dbu is None or die is None or not cells:
        sys.exit(f"unit_map: {args.def_file} gave no units, die or placed components")

    width = int((die[2] - die[0]) / dbu / args.scale) + 1
    height = int((die[3] - die[1]) / dbu / args.scale) + 1
    pixels = bytearray(EMPTY * (width * height))
    counts = {}
    missing = set()
    for name, master, x, y, orient in cells:
        if SKIPPED.match(master) or master.startswith("sg13g2_tap"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_IHPSG13"):
            colour = MACRO
            unit = "macro"
        else:
            unit = name.replace("\\", "").split(".")[0]
            colour = dict(UNITS).get(unit, OTHER)
            if colour is OTHER:
                unit = "other"
        counts[unit] = counts.get(unit, 0) + 1
        x0 = (float(x) / dbu - die[0] / dbu) / args.scale
        y0 = (float(y) / dbu - die[1] / dbu) / args.scale
        for row in range(int(y0), max(int(y0) + 1, int(y0 + h / args.scale))):
            if not 0 <= row < height:
                continue
            line = (height - 1 - row) * width
            for column in range(int(x0), max(int(x0) + 1, int(x0 + w / args.scale))):
                if 0 <= column < width:
                    pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(colour)
    if missing:
        sys.exit(f"unit_map: no LEF size for {', '.join(sorted(missing))}")
    write_png(args.png, pixels, width, height)
    print(f"unit_map: {args.png}, {width} x {height} pixels at {args.scale} um each")
    for unit, count in sorted(counts.items()):
        print(f"unit_map: {unit:12s} {count:7d} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
