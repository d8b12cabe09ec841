#!/usr/bin/env python3
"""Slack gate of a flow stage"""

import argparse
import re
import sys

LINE = re.compile(
    r"^(?P<scene>\w+)\s+setup WNS\s+(?P<setup>-?\d+\.\d+)\s+TNS\s+(?P<setup_tns>-?\d+\.\d+)"
    r"\s+hold WNS\s+(?P<hold>-?\d+\.\d+)\s+TNS\s+(?P<hold_tns>-?\d+\.\d+)"
)


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="the stage's summary, one line for each mode and corner")
    parser.add_argument("--stage", required=True, help="stage name used in the pending keys")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--scenes", type=int, default=6, help="mode and corner lines that must be present")
    args = parser.parse_args()

    # Read every scene of the summary
    scenes = {}
    with open(args.summary) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                scenes[match["scene"]] = {key: float(match[key]) for key in ("setup", "hold")}
    if len(scenes) < args.scenes:
        print(f"check_slack: FAIL {args.summary} holds {len(scenes)} scenes, {args.scenes} expected")
        return 1

    # Judge each slack against the pending list
    pending = read_pending(args.pending)
    failures = 0
    for scene, slacks in sorted(scenes.items()):
        for kind, value in slacks.items():
            key = f"{args.stage}_{kind}_{scene}"
            if value >= 0.0:
                verdict = "pass"
            elif key in pending:
                verdict = "pending"
            else:
                verdict = "FAIL"
                failures += 1
            print(f"check_slack: {verdict:7s} {key:32s} {value:8.3f} ns")
    print(f"check_slack: {len(scenes) * 2 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
