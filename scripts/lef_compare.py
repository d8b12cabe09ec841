#!/usr/bin/env python3
"""Compare two LEF abstracts of the block pin by pin"""

import argparse
import re
import sys


def parse(path):
    lines = open(path).read().split('\n')
    pins = {}
    order = []
    rest = []
    index = 0
    while index < len(lines):
        match = re.match(r'\s*PIN (\S+)\s*$', lines[index])
        if not match:
            rest.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        end = index
        while end < len(lines) and not re.match(r'\s*END %s\s*$' % re.escape(name), lines[end]):
            end += 1
        if end == len(lines):
            sys.exit('lef_compare: %s: PIN %s has no END' % (path, name))
        if name in pins:
            sys.exit('lef_compare: %s: PIN %s twice' % (path, name))
        pins[name] = lines[index:end + 1]
        order.append(name)
        rest.append('PIN')
        index = end + 1
    if not pins:
        sys.exit('lef_compare: %s has no PIN' % path)
    return pins, order, rest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    args = parser.parse_args()

    reference, reference_order, reference_rest = parse(args.reference)
    candidate, candidate_order, candidate_rest = parse(args.candidate)
    failures = []
    if reference_rest != candidate_rest:
        first = next(i for i, (a, b) in enumerate(zip(reference_rest + [''], candidate_rest + [''])) if a != b)
        failures.append('lines outside the pins differ, first at statement %d' % first)
    missing = sorted(set(reference) - set(candidate))
    extra = sorted(set(candidate) - set(reference))
    if missing or extra:
        failures.append('pins missing %s, extra %s' % (missing[:5], extra[:5]))
    changed = sorted(name for name in reference if name in candidate and reference[name] != candidate[name])
    if changed:
        failures.append('%d pins differ, first %s' % (len(changed), changed[:5]))
    common_reference = [name for name in reference_order if name in candidate]
    common_candidate = [name for name in candidate_order if name in reference]
    moved = [name for name in common_reference
             if common_reference.index(name) != common_candidate.index(name)]
    signal_reference = [name for name in common_reference if name not in ('VDD', 'VSS')]
    signal_candidate = [name for name in common_candidate if name not in ('VDD', 'VSS')]
    if signal_reference != signal_candidate:
        failures.append('the signal pins stand in another order')
    for failure in failures:
        print('lef_compare: FAIL %s' % failure)
    if failures:
        sys.exit(1)
    note = ''
    if moved:
        note = '; the supply pins stand elsewhere in the file (%s)' % ', '.join(
            '%s at %d, was %d' % (name, common_candidate.index(name) + 1, common_reference.index(name) + 1)
            for name in ('VDD', 'VSS') if name in moved)
    print('lef_compare: PASS %d pins equal line for line, every other line equal, signal pins in the same order%s'
          % (len(reference), note))


if __name__ == '__main__':
    main()
