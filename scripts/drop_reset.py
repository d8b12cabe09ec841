#!/usr/bin/env python3
"""Copies of the design with the reset taken off one flop."""

import argparse
import json
import re
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)")


def say(text):
    print(f"drop reset: {text}", flush=True)


def fail(text):
    print(f"drop reset: {text}", file=sys.stderr)
    sys.exit(1)


def drop_rtl(path, signal):
    """Remove the assignments to signal inside the reset branches (if (!rst_n) begin ... end) of a file."""
    assignment = re.compile(rf"^\s*{re.escape(signal)}\s*<=")
    kept = []
    removed = []
    depth = 0
    for number, line in enumerate(Path(path).read_text().splitlines(keepends=True), 1):
        code = line.split("//")[0]
        if depth == 0 and RESET_BRANCH.search(code) and re.search(r"\bbegin\b", code):
            depth = 1
        elif depth > 0:
            if assignment.match(code):
                removed.append(f"{path}:{number}: {line.strip()}")
                continue
            for word in re.findall(r"\b(begin|end)\b", code):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
        kept.append(line)
    return "".join(kept), removed


def drop_netlist(path, signal):
    """Tie high the reset pin of the flop whose output is the net signal."""
    statements = Path(path).read_text().split(";")
    output = re.compile(rf"\.Q\(\s*{re.escape(signal)}\s*\)")
    removed = []
    for number, statement in enumerate(statements):
        if ".RESET_B(" in statement and output.search(statement):
            statements[number] = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", statement)
            removed.append(" ".join(statement.split()[:2]))
    return ";".join(statements), removed


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an RTL file or a netlist with one flop left without reset")
    parser.add_argument("--fault", required=True, help="one line: the source file and the flop's signal, or the net alone for a netlist")
    parser.add_argument("--design", help="design.json, for a copy of its file list with the changed file")
    parser.add_argument("--netlist", help="take the reset off in this netlist instead of the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [line.split("#")[0].split() for line in Path(args.fault).read_text().splitlines()]
    lines = [fields for fields in lines if fields]
    if len(lines) != 1:
        fail(f"{args.fault} must hold one fault")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlist: the flop that drives the signal
    if args.netlist:
        if len(lines[0]) != 1:
            fail(f"{args.fault} must give the net alone for a netlist")
        signal = lines[0][0]
        text, removed = drop_netlist(args.netlist, signal)
        if len(removed) != 1:
            fail(f"{len(removed)} flops drive {signal} in {args.netlist}, expected one")
        (out / "netlist.v").write_text(text)
        say(f"{removed[0]} has its reset tied off in {out}/netlist.v")
        return

    # RTL: the reset branch of the signal, and the file list with the copy in place of the source
    if not args.design or len(lines[0]) != 2:
        fail(f"give --design, and the source file and signal in {args.fault}")
    source, signal = lines[0]
    files = json.load(open(args.design))["files"]
    if source not in files:
        fail(f"{source} is not a file of {args.design}")
    text, removed = drop_rtl(source, signal)
    if len(removed) != 1:
        fail(f"{len(removed)} reset assignments to {signal} in {source}, expected one")
    copy = out / Path(source).name
    copy.write_text(text)
    (out / "files.txt").write_text("".join(f"{copy if name == source else name}\n" for name in files))
    say(f"removed {removed[0]}")
    say(f"wrote {copy} and {out}/files.txt")


if __name__ == "__main__":
    main()
