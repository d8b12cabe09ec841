#!/usr/bin/env python3
# Timing change from metal fill

import argparse
import statistics
import sys

LAYOUTS = ("unfilled", "filled")
MODES = ("func", "scan_shift", "mbist")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
WORST = 20


def read_run(path):
    """Worst slack, total negative slack, endpoint slacks in order, and the loads of the worst paths' nets."""
    worst = {}
    ends = {check: {} for check in CHECKS}
    nets = {check: {} for check in CHECKS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"fill timing: cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "end":
            ends[fields[1]].setdefault(fields[2], float(fields[3]))
        elif fields[0] == "net":
            nets[fields[1]][fields[3]] = float(fields[4])
        else:
            sys.exit(f"fill timing: unknown line in {path}: {line}")
    for check in CHECKS:
        if check not in worst or len(ends[check]) < WORST:
            sys.exit(f"fill timing: {path} lacks the {check} figures")
    return worst, ends, nets


def read_spef(path):
    """Total capacitance of every net in fF, with the file's own unit."""
    names = {}
    totals = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, net, total = line.split()
                totals[names.get(net, net)] = float(total) * unit * 1e3
            elif line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2].upper()]
            elif line[0] == "*" and line[1].isdigit() and not totals:
                number, name = line.split(maxsplit=1)
                names[number] = name.strip().replace("\\", "")
    if unit is None or not totals:
        sys.exit(f"fill timing: {path} has no *C_UNIT or no nets")
    return totals


def spread(values):
    ordered = sorted(values)
    return (statistics.mean(ordered), ordered[len(ordered) // 2], ordered[int(len(ordered) * 0.99)], ordered[-1])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Compare timing and net loads of the layout with and without fill")
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()

    # Read every run
    runs = {}
    for layout in LAYOUTS:
        for mode in MODES:
            for corner in CORNERS:
                runs[layout, mode, corner] = read_run(f"{args.dir}/{layout}_{mode}_{corner}.tsv")
    print(f"fill timing: read {len(runs)} runs")

    # Compare worst and total negative slack
    print("\nWorst slack (WNS) and total negative slack (TNS) in ns, and failing endpoints, without and with fill")
    print(f"{'mode':<11}{'corner':<7}{'check':<7}{'WNS':>9}{'filled':>9}{'change':>9}{'TNS':>11}{'filled':>11}"
          f"{'failing':>9}{'filled':>8}")
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                before = runs["unfilled", mode, corner][0][check]
                after = runs["filled", mode, corner][0][check]
                failing = []
                for layout in LAYOUTS:
                    slacks = runs[layout, mode, corner][1][check].values()
                    count = sum(slack < 0 for slack in slacks)
                    failing.append(f"{count}+" if count == len(slacks) else str(count))
                print(f"{mode:<11}{corner:<7}{check:<7}{before[0]:9.3f}{after[0]:9.3f}{after[0] - before[0]:9.3f}"
                      f"{before[1]:11.3f}{after[1]:11.3f}{failing[0]:>9}{failing[1]:>8}")

    # Compare the worst endpoints of the layout without fill
    print(f"\nSlack change in ps on the {WORST} worst endpoints without fill: mean, largest loss, and the worst endpoint's "
          f"slack before and after")
    print(f"{'mode':<11}{'corner':<7}{'check':<7}{'mean':>8}{'largest':>9}{'worst':>9}{'filled':>9}  endpoint")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                before = runs["unfilled", mode, corner][1][check]
                after = runs["filled", mode, corner][1][check]
                worst = list(before)[:WORST]
                # An endpoint that the filled run does not list has a slack above every one that it lists, so its
                # slack with fill is taken as the highest listed, and its change is marked as a lower bound
                highest = max(after.values())
                bounded = {end for end in worst if end not in after}
                filled = {end: after.get(end, highest) for end in worst}
                changes = [1e3 * (filled[end] - before[end]) for end in worst]
                note = f"  ({len(bounded)} not listed with fill, gains taken as at least)" if bounded else ""
                print(f"{mode:<11}{corner:<7}{check:<7}{statistics.mean(changes):8.1f}{min(changes):9.1f}"
                      f"{before[worst[0]]:9.3f}{filled[worst[0]]:9.3f}  {worst[0]}{note}")
                for end, change in zip(worst, changes):
                    rows.append((mode, corner, check, end, before[end], filled[end], change, end in bounded))
    print(f"\nEvery one of the {WORST} worst endpoints, slack in ns; '>=' marks an endpoint that the filled run does "
          f"not list, whose slack with fill is at least the highest that it lists")
    for mode, corner, check, end, before, after, change, bound in rows:
        mark = ">=" if bound else "  "
        print(f"{mode:<11}{corner:<7}{check:<7}{before:9.3f}{mark}{after:7.3f}{change:8.1f} ps  {end}")

    # Compare the loads of the worst paths' nets
    print(f"\nLoad in fF (pins and wire) of the nets on the {WORST} worst paths without fill, largest increase first")
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        loads = {}
        for mode in MODES:
            before = runs["unfilled", mode, corner][2][check]
            after = runs["filled", mode, corner][2][check]
            for net, load in before.items():
                if net in after:
                    loads[net] = (load, after[net])
        ranked = sorted(loads.items(), key=lambda item: item[1][1] - item[1][0], reverse=True)
        increases = [100.0 * (after - before) / before for before, after in loads.values() if before > 0]
        mean, median, high, top = spread(increases)
        print(f"{check} at {corner}: {len(loads)} nets, increase mean {mean:.1f}%, median {median:.1f}%, "
              f"largest {top:.1f}%")
        for net, (before, after) in ranked[:10]:
            print(f"  {before:9.2f}{after:9.2f}{after - before:8.2f}{100.0 * (after - before) / before:7.1f}%  {net}")

    # Compare the extracted capacitance of every net at the slow corner
    print("\nExtracted capacitance of every net at the slow corner (SPEF totals)")
    before = read_spef(f"{args.dir}/unfilled_slow.spef")
    after = read_spef(f"{args.dir}/filled_slow.spef")
    if set(before) != set(after):
        sys.exit("fill timing: the two SPEF files hold different nets")
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"all {len(before)} nets: {total_before / 1e3:.2f} pF without fill, {total_after / 1e3:.2f} pF with fill "
          f"({100.0 * (total_after - total_before) / total_before:+.1f}%)")
    added = [after[net] - before[net] for net in before]
    relative = [100.0 * (after[net] - before[net]) / before[net] for net in before if before[net] >= 1.0]
    print("increase per net: mean {:.2f} fF, median {:.2f}, 99th percentile {:.2f}, largest {:.2f}".format(*spread(added)))
    print("relative, nets of 1 fF or more: mean {:.1f}%, median {:.1f}%, 99th percentile {:.1f}%, largest {:.1f}%".format(
        *spread(relative)))
    for net in sorted(before, key=lambda net: after[net] - before[net], reverse=True)[:10]:
        print(f"  {before[net]:9.2f}{after[net]:9.2f}{after[net] - before[net]:8.2f} fF  {net}")
