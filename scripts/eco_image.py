#!/usr/bin/env python3
"""Picture of the changed nets' wiring over the macros and the used spare clusters"""

import argparse
import re
import sys

from congestion_map import write_png

LAYER_COLOURS = {"Metal1": (120, 120, 120), "Metal2": (40, 90, 230), "Metal3": (20, 160, 60), "Metal4": (220, 50, 40),
                 "Metal5": (200, 120, 0)}
MACRO = (215, 215, 215)
CLUSTER = (0, 0, 0)
BACKGROUND = (255, 255, 255)
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_def(path, nets):
    macros = []
    clusters = {}
    wires = []
    units = 1000
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                fields = line.split()
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if fields[2].startswith("RM_IHPSG13") and place:
                    macros.append((fields[2], int(place.group(1)), int(place.group(2))))
                match = re.match(r"spare_(\d+)_", fields[1])
                if match and place:
                    clusters.setdefault(int(match.group(1)), (int(place.group(1)), int(place.group(2))))
            elif section == "NETS":
                if line.startswith("    - "):
                    current = line.split()[1] if line.split()[1] in nets else None
                if current is None:
                    continue
                layer = re.search(r"(?:ROUTED|NEW) (Metal\d)", line)
                if not layer:
                    continue
                points = POINT.findall(line.split(layer.group(1), 1)[1])
                resolved = []
                for x, y in points:
                    last = resolved[-1] if resolved else (None, None)
                    resolved.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for start, end in zip(resolved, resolved[1:]):
                    wires.append((layer.group(1), start, end))
    return units, macros, clusters, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--clusters", required=True, help="numbers of the spare clusters that the change uses")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--scale", type=float, default=1.5, help="um per pixel")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, for the outlines")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))

    nets = {line.strip() for line in open(args.nets) if line.strip()}
    used = {int(number) for number in args.clusters.split(",")}
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    units, macros, clusters, wires = read_def(args.def_file, nets)
    if not wires:
        sys.exit("eco_image: no wiring of the listed nets in the DEF")
    width = int((x1 - x0) / args.scale)
    height = int((y1 - y0) / args.scale)
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(x, y, colour):
        column = int((x / units - x0) / args.scale)
        row = height - 1 - int((y / units - y0) / args.scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = colour

    # Shade the macros, from their LEF outlines
    for master, x, y in macros:
        size = sizes.get(master)
        if size is None:
            sys.exit(f"eco_image: no LEF outline of {master}")
        step = int(args.scale * units / 2)
        for dx in range(0, int(size[0] * units), step):
            for dy in range(0, int(size[1] * units), step):
                put(x + dx, y + dy, MACRO)

    # Draw the wires, then mark the used clusters
    step = int(args.scale * units / 3)
    for layer, (xa, ya), (xb, yb) in wires:
        colour = LAYER_COLOURS.get(layer, (0, 0, 0))
        length = max(abs(xb - xa), abs(yb - ya))
        for n in range(0, length + 1, step):
            t = n / length if length else 0
            put(xa + (xb - xa) * t, ya + (yb - ya) * t, colour)
    for number in used:
        if number not in clusters:
            sys.exit(f"eco_image: no spare cluster {number}")
        x, y = clusters[number]
        for dx in range(-4, 5):
            for dy in range(-4, 5):
                if abs(dx) == 4 or abs(dy) == 4:
                    put(x + dx * args.scale * units, y + dy * args.scale * units, CLUSTER)

    flat = bytearray()
    for row in pixels:
        for colour in row:
            flat.extend(colour)
    write_png(args.png, flat, width, height)
    print(f"eco_image: {args.png}, {width} x {height} pixels, {len(wires)} wire segments of {len(nets)} nets")


if __name__ == "__main__":
    main()
