#!/usr/bin/env python3
"""Current through each supply feed point, from the segment currents of the sign-off IR check.

The IR check feeds each point of [power] sources as a square of the strap, centred on the point, and writes the
current of every grid segment (ir/NET.current.csv, in amperes). The current a point delivers is the sum of the
currents of the segments that cross the edge of its square: one node inside, one outside. The cells inside the
square draw their current without crossing the edge, so the six points of a rail add up to slightly less than
the rail's current.

Fails on a missing file, a line it cannot read, a source on a layer that the file does not have, a point that no
segment leaves, or a rail whose points together deliver less than a bound share of the given total current.
"""

import argparse
import csv
import json
import math
import sys
import tomllib
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def fail(message):
    print(f"feed_currents: FAIL {message}")
    sys.exit(1)


def read_sources(config):
    try:
        data = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{config}: {error}")
    sources = data.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{config} has no [power] sources")
    return sources


def point_currents(path, points, half):
    """Sum of |current| over the segments that cross the edge of each point's square."""
    sums = [0.0] * len(points)
    crossings = [0] * len(points)
    layers = set()
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        rows = 0
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                fail(f"{path}:{number}: {len(row)} fields, not 7")
            try:
                x0, y0, x1, y1, current = (float(row[1]), float(row[2]), float(row[4]), float(row[5]),
                                           float(row[6]))
            except ValueError:
                fail(f"{path}:{number}: not a number in {row}")
            if not all(math.isfinite(v) for v in (x0, y0, x1, y1, current)):
                fail(f"{path}:{number}: not finite in {row}")
            rows += 1
            layers.add(row[0])
            layers.add(row[3])
            for index, (_, x, y) in enumerate(points):
                inside0 = abs(x0 - x) <= half and abs(y0 - y) <= half
                inside1 = abs(x1 - x) <= half and abs(y1 - y) <= half
                if inside0 != inside1:
                    sums[index] += abs(current)
                    crossings[index] += 1
    if rows == 0:
        fail(f"{path}: no segments")
    for layer, x, y in points:
        if layer not in layers:
            fail(f"{path}: the source at ({x}, {y}) is on {layer}, which has no segment")
    return sums, crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--ir", required=True, help="the IR check's folder, with NET.current.csv")
    parser.add_argument("--half", type=float, default=15.0, help="half the side of a point's square, um")
    parser.add_argument("--scale", type=float, default=1.25, help="factor for the second current column")
    parser.add_argument("--total-ma", type=float, help="the rail's whole current, mA")
    parser.add_argument("--report", help="the run's report.json: the rail's whole current is its power_mw over --supply-v")
    parser.add_argument("--supply-v", type=float, default=1.08, help="supply of the power check's corner, V")
    parser.add_argument("--min-share", type=float, default=0.95,
                        help="the least share of --total-ma that a rail's points must deliver")
    parser.add_argument("--out", required=True, help="TSV: net, x, y, crossing segments, mA, mA scaled")
    args = parser.parse_args()

    sources = read_sources(args.config)
    if args.report:
        try:
            figures = json.loads(Path(args.report).read_text())["figures"]
            args.total_ma = float(figures["power_mw"]) / args.supply_v
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{args.report}: no power_mw figure ({error})")
    lines = ["net\tx_um\ty_um\tsegments\tcurrent_ma\tcurrent_ma_scaled"]
    for net in sorted(sources):
        points = sources[net]
        sums, crossings = point_currents(Path(args.ir) / f"{net}.current.csv", points, args.half)
        for (layer, x, y), total, count in zip(points, sums, crossings):
            if count == 0 or total <= 0.0:
                fail(f"{net} point ({x}, {y}): no current leaves its {2 * args.half:g} um square")
            lines.append(f"{net}\t{x:.2f}\t{y:.2f}\t{count}\t{total * 1e3:.2f}\t{total * 1e3 * args.scale:.2f}")
        rail = sum(sums) * 1e3
        lines.append(f"{net}\tall\tall\t{sum(crossings)}\t{rail:.2f}\t{rail * args.scale:.2f}")
        if args.total_ma is not None:
            share = rail / args.total_ma
            if share < args.min_share or share > 1.0 + 1e-6:
                fail(f"{net}: the points deliver {rail:.2f} mA, {share:.1%} of {args.total_ma:.2f} mA")
            print(f"feed_currents: {net} {rail:.2f} mA, {share:.1%} of {args.total_ma:.2f} mA")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"feed_currents: PASS, wrote {args.out}")


if __name__ == "__main__":
    main()
