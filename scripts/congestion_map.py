#!/usr/bin/env python3
"""Harbor-EQ congestion map."""

import argparse
import json
import re
import struct
import zlib


def log(message):
    print(f"congestion_map: {message}", flush=True)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--floorplan", default="build/pnr/floorplan.json")
    parser.add_argument("--png", default="build/pnr/reports/congestion.png")
    parser.add_argument("--scale", type=float, default=4.0, help="microns per pixel")
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    die = floorplan["die"]
    text = open(args.report).read()
    spots = []
    for capacity, usage, low, high in re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([^)]*)\) - \(([^)]*)\)", text, re.S):
        spots.append((int(usage), int(capacity), tuple(float(v) for v in (low + "," + high).split(","))))
    log(f"{len(spots)} gcell edges over capacity")

    # Draw the die, the macros and the overflow
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour, blend=False):
        x1, y1, x2, y2 = (int((v - o) / args.scale) for v, o in zip(box, (die[0], die[1], die[0], die[1])))
        for y in range(max(0, y1), min(height, y2 + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x1), min(width, x2 + 1)):
                i = 3 * (row + x)
                if blend:
                    pixels[i:i + 3] = bytes(min(255, a + b) for a, b in zip(pixels[i:i + 3], colour))
                else:
                    pixels[i:i + 3] = bytes(colour)
    sizes = {"RM_IHPSG13_1P": (596.48, 118.78), "RM_IHPSG13_2P": (702.83, 136.97)}
    for macro in floorplan["macros"]:
        w, h = sizes["RM_IHPSG13_1P"] if "buffer" in macro["name"] else sizes["RM_IHPSG13_2P"]
        fill((macro["x"], macro["y"], macro["x"] + w, macro["y"] + h), (70, 110, 70))
    for usage, capacity, box in spots:
        excess = max(0.0, min(1.0, (usage - capacity) / max(1, capacity) * 2))
        fill(box, (int(120 + 135 * excess), int(60 * (1 - excess)), 0), blend=True)
    write_png(args.png, pixels, width, height)
    log(f"wrote {args.png}")

    # Sum the overflow by zone and channel
    zones = floorplan["zones"]
    regions = {}
    for usage, capacity, box in spots:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        zone = "west" if x < zones["west"][1] else "street" if x < zones["centre"][0] else "centre" if x < zones["centre"][1] else "east"
        place = zone
        for channel in floorplan["channels"]:
            c = channel["box"]
            if c[0] - 40 <= x <= c[2] + 40 and c[1] <= y <= c[3]:
                place = f"{zone}, {channel['kind']} channel {channel['label']}"
        regions[place] = regions.get(place, 0) + usage - capacity
    for place, excess in sorted(regions.items(), key=lambda item: -item[1]):
        log(f"{excess:6d} tracks short in the {place}")


if __name__ == "__main__":
    main()
