#!/usr/bin/env python3
"""Flop behind an output port."""

import argparse
import re
import sys
from pathlib import Path

from scan_faults import MAX_REPEATERS, PIN, REPEATER, STATEMENT

ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)


def say(text):
    print(f"output flop: {text}", flush=True)


def fail(text):
    print(f"output flop: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Find the net of the flop output that drives a port, directly or "
                                     "through buffers, delay cells and inverters, and write it as a netlist fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True, help="the output port, alone on its line")
    parser.add_argument("--out", required=True, help="fault file with the flop's output net")
    args = parser.parse_args()

    lines = [line.split("#")[0].split() for line in Path(args.fault).read_text().splitlines()]
    lines = [fields for fields in lines if fields]
    if len(lines) != 1 or len(lines[0]) != 1:
        fail(f"{args.fault} must give one output port alone")
    port = lines[0][0]

    # Index the repeaters by output net, and the nets that flops drive
    say(f"reading {args.netlist}")
    repeaters = {}
    flop_outputs = {}
    for statement in Path(args.netlist).read_text().split(";"):
        assignment = ASSIGN.match(statement)
        if assignment:
            repeaters[assignment.group(1).strip()] = ("assign", assignment.group(2).strip())
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name = match.group(1), match.group(2).strip()
        if REPEATER.match(cell) or ".RESET_B(" in statement:
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        # Spare repeaters have no output net
        if REPEATER.match(cell):
            output = pins.get("X", pins.get("Y"))
            if output is not None and "A" in pins:
                repeaters[output] = (f"{cell} {name}", pins["A"])
        elif ".RESET_B(" in statement and "Q" in pins:
            flop_outputs.setdefault(pins["Q"], []).append(f"{cell} {name}")

    # Walk back from the port to the first net that no repeater drives
    net = port
    path = []
    while net in repeaters and len(path) < MAX_REPEATERS:
        cell, net = repeaters[net]
        path.append(cell)
    if len(path) == MAX_REPEATERS:
        fail(f"more than {MAX_REPEATERS} repeaters before {port}")
    for cell in path:
        say(f"{port} passes {cell}")
    flops = flop_outputs.get(net, [])
    if len(flops) != 1:
        fail(f"{len(flops)} flops with a reset drive net {net} in front of {port}, expected one")
    say(f"{flops[0]} drives {port} through {len(path)} repeaters, from net {net}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(f"{net}\n")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
