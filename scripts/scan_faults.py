#!/usr/bin/env python3
"""Faulty copies of a scan-stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
MAX_REPEATERS = 16


def say(text):
    print(f"scan faults: {text}", flush=True)


def fail(text):
    print(f"scan faults: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "chain":
            chains[int(fields[1])] = {"line": fields, "first": plain(fields[7])}
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write a netlist and chain list with the faults of a fault file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the faults
    faults = []
    for line in Path(args.faults).read_text().splitlines():
        fields = line.split("#")[0].split()
        if fields:
            faults.append((fields[0], int(fields[1]), [int(value) for value in fields[2:]]))
    chains = read_chains(args.chains)
    touched = []
    for kind, chain, values in faults:
        if kind not in ("swap", "cut", "length", "move"):
            fail(f"unknown fault {kind}")
        touched += [chain, values[1]] if kind == "move" else [chain]
    for chain in touched:
        if chain not in chains:
            fail(f"chain {chain} is not in {args.chains}")
        if touched.count(chain) > 1:
            fail(f"chain {chain} has more than one fault")

    # Index the scan flops, the flops on each scan input net, and the buffers, delay cells and inverters on each net
    say(f"reading {args.netlist}")
    statements = Path(args.netlist).read_text().split(";")
    flops = {}
    scan_loads = {}
    repeaters = {}
    for number, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or not REPEATER.match(match.group(1)) and ".SCD(" not in statement:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if ".SCD(" in statement:
            name = plain(match.group(2))
            flops[name] = {"statement": number, "pins": pins}
            scan_loads.setdefault(pins["SCD"], set()).add(name)
        elif "A" in pins:
            repeaters.setdefault(pins["A"], []).append(pins.get("X", pins.get("Y")))
    say(f"{len(flops)} scan flops")

    # Find the flops whose scan input a net reaches, directly or through repeaters
    def scan_reach(net):
        found = set()
        seen = {net}
        frontier = [net]
        for _ in range(MAX_REPEATERS + 1):
            following = []
            for current in frontier:
                found |= scan_loads.get(current, set())
                following += [out for out in repeaters.get(current, []) if out not in seen]
            seen.update(following)
            frontier = following
        return found

    # Follow a chain from its first flop through each flop's output to the next scan input
    def trace(chain):
        order = [chains[chain]["first"]]
        if order[0] not in flops:
            fail(f"first flop {order[0]} of chain {chain} is not in the netlist")
        while True:
            following = scan_reach(flops[order[-1]]["pins"].get("Q", "")) - set(order)
            if not following:
                return order
            if len(following) > 1:
                fail(f"{order[-1]} in chain {chain} reaches the scan inputs of {len(following)} flops")
            order.append(following.pop())

    def connect(name, net):
        number = flops[name]["statement"]
        old = flops[name]["pins"]["SCD"]
        # An escaped name ends at white space, so it keeps a space before the closing parenthesis
        spaced = f"{net} " if net.startswith("\\") else net
        statements[number] = statements[number].replace(f".SCD({old}", f".SCD({spaced}", 1)
        flops[name]["pins"]["SCD"] = net
        scan_loads[old].discard(name)
        scan_loads.setdefault(net, set()).add(name)

    # Apply the faults
    expected = {index: "PASS" for index in chains}
    for kind, chain, values in faults:
        expected[chain] = "FAIL"
        line = chains[chain]["line"]
        if kind == "length":
            line[5] = str(int(line[5]) + values[0])
            say(f"chain {chain} listed with {line[5]} flops")
            continue
        order = trace(chain)
        if len(order) != int(line[5]):
            fail(f"chain {chain} traces to {len(order)} flops, listed {line[5]}")
        if kind == "move":
            # Take flop n of this chain out and put it into the other chain after flop m, and list both new lengths,
            # so that only the shift of each clock alone can tell
            position, other, after = values
            target = trace(other)
            flop = order[position]
            take_in = flops[flop]["pins"]["SCD"]
            connect(order[position + 1], take_in)
            connect(flop, flops[target[after]]["pins"]["Q"])
            connect(target[after + 1], flops[flop]["pins"]["Q"])
            line[5] = str(int(line[5]) - 1)
            chains[other]["line"][5] = str(int(chains[other]["line"][5]) + 1)
            expected[chain] = "PASS"
            expected[other] = "FAIL"
            say(f"chain {chain}: flop {position} ({flop}) moved into chain {other} after its flop {after}")
        elif kind == "swap":
            first, second = (order[value] for value in values)
            first_net = flops[first]["pins"]["SCD"]
            connect(first, flops[second]["pins"]["SCD"])
            connect(second, first_net)
            say(f"chain {chain}: scan inputs of flops {values[0]} and {values[1]} swapped ({first}, {second})")
        else:
            flop = order[values[0]]
            connect(flop, flops[flop]["pins"]["Q"])
            say(f"chain {chain}: flop {values[0]} ({flop}) takes its own output")

    # Write the copies and the verdicts that the simulation must give
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text(";".join(statements))
    (out / "scan_chains.txt").write_text("".join(" ".join(chains[index]["line"]) + "\n" for index in sorted(chains)))
    (out / "expected.txt").write_text("".join(f"scan: {expected[index]} chain {index}\n" for index in sorted(chains)))
    say(f"wrote {out}/netlist.v, scan_chains.txt and expected.txt")


if __name__ == "__main__":
    main()
