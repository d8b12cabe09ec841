#!/usr/bin/env python3
"""Slack of the changed endpoints and worst slack per scene, before and after the change"""

import argparse
import glob
import os
import sys


def read_endpoints(path):
    names = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith('#'):
            names.append(line.replace('\\', ''))
    return names


def read_scene(path):
    worst = {}
    by_endpoint = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'worst' and len(fields) == 3:
            worst[{'max': 'setup', 'min': 'hold'}[fields[1]]] = float(fields[2])
        if fields[0] != 'slack' or len(fields) < 6 or fields[2] not in ('setup', 'hold'):
            continue
        side, slack, endpoint = fields[2], float(fields[4]), fields[5]
        key = (endpoint, side)
        by_endpoint[key] = min(by_endpoint.get(key, slack), slack)
    return worst, by_endpoint


def scenes(timing_dir):
    found = {}
    for path in sorted(glob.glob(os.path.join(timing_dir, '*', '*', 'sta.tsv'))):
        mode, corner = path.split(os.sep)[-3:-1]
        found['%s %s' % (mode, corner)] = path
    if not found:
        sys.exit('eco_slack_table: no sta.tsv below %s' % timing_dir)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help="timing folder of release 1.0's sign-off run")
    parser.add_argument('--after', required=True, help="timing folder of the change's sign-off run")
    parser.add_argument('--endpoints', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    endpoints = read_endpoints(args.endpoints)
    before = scenes(args.before)
    after = scenes(args.after)
    if sorted(before) != sorted(after):
        sys.exit('eco_slack_table: the runs time different scenes')

    lines = ['scene\tcheck\tbefore_ns\tafter_ns\tendpoint']
    missing = 0
    for scene in sorted(before):
        worst_before, ends_before = read_scene(before[scene])
        worst_after, ends_after = read_scene(after[scene])
        for side in ('setup', 'hold'):
            if side not in worst_before or side not in worst_after:
                sys.exit('eco_slack_table: %s has no %s slack' % (scene, side))
            lines.append('%s\t%s\t%.3f\t%.3f\tworst' % (scene, side, worst_before[side], worst_after[side]))
        for endpoint in endpoints:
            for side in ('setup', 'hold'):
                old = ends_before.get((endpoint, side))
                new = ends_after.get((endpoint, side))
                if new is None:
                    print('eco_slack_table: FAIL %s %s %s has no slack after the change' % (scene, side, endpoint))
                    missing += 1
                    continue
                old_text = '-' if old is None else '%.3f' % old
                lines.append('%s\t%s\t%s\t%.3f\t%s' % (scene, side, old_text, new, endpoint))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if missing:
        sys.exit('eco_slack_table: %d endpoints without slack' % missing)


if __name__ == '__main__':
    main()
