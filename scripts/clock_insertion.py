#!/usr/bin/env python3
"""Clock insertion delay of a sign-off timing run: the least, mean and greatest arrival at each clock's register sinks.

Reads the 'sink' lines (clock, pin, arrival in ns) of each corner's sta.tsv under TIMING/MODE/, and writes one row
for each corner and clock. Fails on a missing corner folder, a corner without sinks, a clock named on the command
line that has no sinks, or a sink line it cannot read.
"""

import argparse
import math
import sys
from pathlib import Path


def fail(message):
    print(f"clock_insertion: FAIL {message}")
    sys.exit(1)


def sinks(path):
    arrivals = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: {len(fields)} fields in a sink line, not 4")
            try:
                arrival = float(fields[3])
            except ValueError:
                fail(f"{path}:{number}: arrival '{fields[3]}' is not a number")
            if not math.isfinite(arrival):
                fail(f"{path}:{number}: arrival '{fields[3]}' is not finite")
            arrivals.setdefault(fields[1], []).append(arrival)
    if not arrivals:
        fail(f"{path}: no sink lines")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", required=True, help="corner folders, such as slow_1p08V_125C")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks that must have sinks")
    parser.add_argument("--out", required=True, help="TSV: corner, clock, sinks, least, mean, greatest (ns)")
    args = parser.parse_args()

    lines = ["corner\tclock\tsinks\tmin_ns\tmean_ns\tmax_ns"]
    for corner in args.corners:
        arrivals = sinks(Path(args.timing) / args.mode / corner / "sta.tsv")
        for clock in args.clocks:
            values = arrivals.get(clock)
            if not values:
                fail(f"{corner}: clock {clock} has no sinks")
            lines.append(f"{corner}\t{clock}\t{len(values)}\t{min(values):.3f}\t{sum(values) / len(values):.3f}"
                         f"\t{max(values):.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_insertion: PASS, wrote {args.out}")


if __name__ == "__main__":
    main()
