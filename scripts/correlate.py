#!/usr/bin/env python3
"""Compare the flow's endpoint slack with a sign-off timing run on the same layout.

For each mode and corner, the 20 worst setup and hold endpoints of the sign-off run are looked up in the flow's
list (scene, side, pin, slack) and the difference is reported. Exits 1 if an endpoint is missing from either side,
or a difference exceeds the tolerance.
"""
import argparse
import csv
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"correlate: unparsed line in {path}: {line!r}")
            scene, side, pin, slack = fields
            scene_slacks = slacks.setdefault((scene, side), {})
            scene_slacks[pin] = min(float(slack), scene_slacks.get(pin, float(slack)))
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            if fields and fields[0] == "slack" and fields[2] in ("setup", "hold"):
                side, pin, slack = fields[1], fields[5], float(fields[4])
                slacks[side][pin] = min(slack, slacks[side].get(pin, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's endpoint list")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--modes", default="func,mbist,scan_shift")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    rows, failures = [], 0
    for mode in args.modes.split(","):
        for corner, folder in CORNERS.items():
            tsv = pathlib.Path(args.signoff, mode, folder, "sta.tsv")
            if not tsv.is_file():
                sys.exit(f"correlate: no sign-off timing {tsv}")
            signoff = read_signoff(tsv)
            for side in ("max", "min"):
                scene = f"{mode}_{corner}"
                if (scene, side) not in flow:
                    sys.exit(f"correlate: the flow's list has no {scene} {side}")
                worst = sorted(signoff[side].items(), key=lambda item: item[1])[: args.count]
                if len(worst) < args.count:
                    sys.exit(f"correlate: sign-off gives {len(worst)} {side} endpoints in {scene}")
                for pin, signoff_slack in worst:
                    flow_slack = flow[(scene, side)].get(pin)
                    if flow_slack is None:
                        state = "MISSING"
                        difference = None
                    else:
                        difference = flow_slack - signoff_slack
                        state = "ok" if abs(difference) <= args.tolerance else "OFF"
                    failures += state != "ok"
                    rows.append((scene, "setup" if side == "max" else "hold", pin, signoff_slack, flow_slack, difference, state))

    with open(args.report, "w") as report:
        report.write("scene\tcheck\tendpoint\tsignoff_ns\tflow_ns\tflow_minus_signoff_ns\tstate\n")
        for scene, check, pin, signoff_slack, flow_slack, difference, state in rows:
            report.write(f"{scene}\t{check}\t{pin}\t{signoff_slack:.4f}\t"
                         f"{'' if flow_slack is None else f'{flow_slack:.4f}'}\t"
                         f"{'' if difference is None else f'{difference:+.4f}'}\t{state}\n")
    summary = {}
    for scene, check, _, _, _, difference, state in rows:
        entry = summary.setdefault((scene, check), [0, 0.0, 0])
        entry[0] += 1
        if difference is not None:
            entry[1] = max(entry[1], abs(difference))
        entry[2] += state != "ok"
    for (scene, check), (count, largest, off) in summary.items():
        print(f"correlate: {scene:16s} {check:5s} {count} endpoints, largest difference {largest * 1000:5.1f} ps, {off} off")
    print(f"correlate: {len(rows)} endpoints, {failures} beyond {args.tolerance * 1000:.0f} ps or missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
