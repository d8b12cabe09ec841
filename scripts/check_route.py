#!/usr/bin/env python3
"""Gate of the routed stage"""

import argparse
import re
import sys

FACTS = ("router_violations", "unrouted_nets", "illegal_macros", "unconnected_supply_pins", "placement_errors",
         "grid_errors")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", help="the facts that the route stage writes")
    parser.add_argument("log", help="the route stage's log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = {line.split()[0] for line in open(args.pending) if line.split() and not line.startswith("#")}
    failures = 0

    def judge(key, value, detail=""):
        nonlocal failures
        verdict = "pass" if value == 0 else "pending" if f"route_{key}" in pending else "FAIL"
        failures += verdict == "FAIL"
        print(f"check_route: {verdict:7s} {key:28s} {value}{detail}", flush=True)

    # Read the stage's own facts
    facts = {}
    unread = set()
    for line in open(args.checks):
        words = line.split()
        if len(words) == 2 and words[0] == "unread_input":
            unread.add(words[1])
            continue
        if len(words) != 2 or not re.fullmatch(r"-?\d+", words[1]):
            print(f"check_route: FAIL unparsed line in {args.checks}: {line.rstrip()}")
            return 1
        facts[words[0]] = int(words[1])
    for key in FACTS:
        if key not in facts:
            print(f"check_route: FAIL {args.checks} has no {key}")
            return 1
        judge(key, facts[key])

    # Read the log for unconstrained endpoints and constraints that match nothing
    log = open(args.log, errors="replace").read()
    modes = re.findall(r"^route: unconstrained endpoints in (\w+)$", log, re.M)
    if not modes:
        print(f"check_route: FAIL {args.log} has no check of unconstrained endpoints")
        return 1
    # An input that drives nothing is listed as an endpoint too, and is left out
    unconstrained = 0
    for block in re.findall(r"There are \d+ unconstrained endpoints\.\n((?:  \S+\n)*)", log):
        unconstrained += len([name for name in block.split() if name not in unread])
    judge("unconstrained_endpoints", unconstrained, f" in {len(modes)} modes, {len(unread)} unread inputs left out")
    unmatched = re.findall(r"^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$", log, re.M)
    judge("unmatched_constraints", len(unmatched), f" (first: {unmatched[0]})" if unmatched else "")

    print(f"check_route: {len(FACTS) + 2 - failures} passed, {failures} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
