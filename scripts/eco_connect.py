#!/usr/bin/env python3
"""Metal-only connection change on a routed DEF"""

import argparse
import re
import sys


def def_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def read_changes(path):
    changes = []
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == 'chain' and len(fields) == 3:
            chains[int(fields[1])] = int(fields[2])
        elif fields[0] == 'connect' and len(fields) == 6 and fields[4] == 'from':
            changes.append((def_name(fields[1]), fields[2], def_name(fields[3]), def_name(fields[5])))
        elif fields[0] == 'connect' and len(fields) == 4:
            changes.append((def_name(fields[1]), fields[2], def_name(fields[3]), None))
        else:
            sys.exit('eco_connect: %s:%d: cannot read "%s"' % (path, number, line))
    return changes, chains


def statements(lines):
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(';'):
            yield statement
            statement = []
    if statement:
        sys.exit('eco_connect: the NETS section ends inside a net')


PIN = re.compile(r'\( (\S+) (\S+) \)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--changes', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out-chains', required=True)
    args = parser.parse_args()

    changes, chain_growth = read_changes(args.changes)
    print('eco_connect: %d pin moves from %s' % (len(changes), args.changes))

    # Read the DEF around its NETS section
    text = open(args.def_path).read().split('\n')
    start = next(i for i, line in enumerate(text) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(text) if line.startswith('END NETS'))
    components = set()
    in_components = False
    for line in text[:start]:
        if line.startswith('COMPONENTS '):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            in_components = False
        elif in_components and line.lstrip().startswith('- '):
            components.add(line.split()[1])

    nets = []
    pin_net = {}
    for statement in statements(text[start + 1:end]):
        head = ' '.join(statement)
        name = statement[0].split()[1]
        pins = PIN.findall(head.split(' + ', 1)[0])
        nets.append([name, statement, pins])
        for pin in pins:
            pin_net[pin] = name

    # Move each pin, checking where it was
    by_name = {net[0]: net for net in nets}
    touched = []
    created = []
    failures = 0
    for instance, pin, target, source in changes:
        if instance not in components:
            print('eco_connect: FAIL no instance %s' % instance)
            failures += 1
            continue
        current = pin_net.get((instance, pin))
        if current != source:
            print('eco_connect: FAIL %s/%s is on %s, not on %s' % (instance, pin, current, source))
            failures += 1
            continue
        if current is not None:
            by_name[current][2].remove((instance, pin))
            touched.append(current)
        if target not in by_name:
            net = [target, None, []]
            nets.append(net)
            by_name[target] = net
            created.append(target)
        by_name[target][2].append((instance, pin))
        pin_net[(instance, pin)] = target
        touched.append(target)
    if failures:
        sys.exit('eco_connect: %d changes do not match the database' % failures)

    # Write the changed nets without their wiring, and every other line as it was
    touched = list(dict.fromkeys(touched))
    for name in touched:
        if len(by_name[name][2]) == 0:
            sys.exit('eco_connect: the change leaves net %s without pins' % name)
    out = text[:start]
    out.append('NETS %d ;' % len(nets))
    for name, statement, pins in nets:
        if name in touched:
            pin_text = ' '.join('( %s %s )' % pin for pin in pins)
            out.append('    - %s %s + USE SIGNAL ;' % (name, pin_text))
        else:
            out.extend(statement)
    out.extend(text[end:])
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out))
    with open(args.nets, 'w') as handle:
        handle.write('\n'.join(touched) + '\n')
    print('eco_connect: %d nets changed, %d of them new; wrote %s' % (len(touched), len(created), args.out))

    # Lengthen the chains that take the new flops
    lines = []
    for line in open(args.chains):
        fields = line.split()
        if fields[:1] == ['chain'] and int(fields[1]) in chain_growth:
            fields[5] = str(int(fields[5]) + chain_growth.pop(int(fields[1])))
            line = ' '.join(fields) + '\n'
        lines.append(line)
    if chain_growth:
        sys.exit('eco_connect: no chain %s in %s' % (sorted(chain_growth), args.chains))
    with open(args.out_chains, 'w') as handle:
        handle.writelines(lines)
    print('eco_connect: wrote %s' % args.out_chains)


if __name__ == '__main__':
    main()
