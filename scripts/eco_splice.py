#!/usr/bin/env python3
"""ECO wiring splice and comparison"""

import argparse
import hashlib
import itertools
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
HELD_LAYERS = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
COMPONENT = re.compile(r"^\s+- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|FIRM|COVER) "
                       r"\( (-?\d+) (-?\d+) \) (\S+) ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_nets_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"eco_splice: {path} lists no net")
    return names


def sections(path):
    """Yield (section, text) for each line outside NETS and each whole statement inside it."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section == "NETS":
                if line.startswith("END NETS"):
                    if statement:
                        sys.exit(f"eco_splice: unfinished net statement at the end of NETS in {path}")
                    section = None
                    yield None, line
                    continue
                if not statement and not line.startswith("    - "):
                    sys.exit(f"eco_splice: unparsed line in NETS of {path}: {line.rstrip()}")
                statement.append(line)
                if line.rstrip().endswith(";"):
                    yield "NETS", "".join(statement)
                    statement = []
                continue
            if line.startswith("END "):
                section = None
            elif re.match(r"^[A-Z]+ \d+ ;$", line):
                section = line.split()[0]
                yield section + "_HEAD", line
                continue
            yield section, line
    if section is not None:
        sys.exit(f"eco_splice: {path} ends inside {section}")


def net_name(statement):
    return statement.split(None, 2)[1]


def split_statement(statement):
    """Header (name, connections and attributes) and routing of a net statement."""
    index = statement.find("\n      + ROUTED")
    if index < 0:
        return statement, ""
    return statement[:index], statement[index + 1:]


def connections(header):
    return sorted(CONNECTION.findall(header.split("+", 1)[0]))


def read_statements(path, names):
    found = {}
    vias = set()
    for section, text in sections(path):
        if section == "NETS" and net_name(text) in names:
            found[net_name(text)] = text
        elif section == "VIAS":
            match = re.match(r"^\s+- (\S+)", text)
            if match:
                vias.add(match.group(1))
    return found, vias


def wiring_figures(routing):
    """Wire length in microns by layer and via count by cut layer, from DEF regular wiring."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    layers = set()
    for line in routing.splitlines():
        tokens = line.replace(";", " ").split()
        while tokens and tokens[0] in ("+", "ROUTED", "NEW"):
            tokens.pop(0)
        if not tokens:
            continue
        layer = tokens.pop(0)
        layers.add(layer)
        points = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) < 2:
                    sys.exit(f"eco_splice: unparsed point in: {line.strip()}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = end + 1
            elif token == "RECT":
                position = tokens.index(")", position) + 1
            elif token in ("TAPER", "VIRTUAL"):
                position += 1
            elif re.match(r"^(Top)?Via\d", token):
                cut = re.match(r"^((Top)?Via\d)", token).group(1)
                vias[cut] += 1
                layers.add(cut)
                position += 1
            else:
                sys.exit(f"eco_splice: unparsed word {token} in: {line.strip()}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
    return lengths, vias, layers


def splice(args):
    names = read_nets_list(args.nets)
    wanted = set(names)
    routed, routed_vias = read_statements(args.routed, wanted)
    missing = sorted(wanted - set(routed))
    if missing:
        sys.exit(f"eco_splice: the routed DEF lacks {len(missing)} changed nets, first {missing[0]}")

    # Splice each changed net's wiring behind its own header
    failures = []
    figures = {}
    input_vias = set()
    seen = set()
    with open(args.output, "w") as out:
        for section, text in sections(args.input):
            if section == "VIAS":
                match = re.match(r"^\s+- (\S+)", text)
                if match:
                    input_vias.add(match.group(1))
            if section != "NETS" or net_name(text) not in wanted:
                out.write(text)
                continue
            name = net_name(text)
            seen.add(name)
            header, routing = split_statement(text)
            if routing or not header.rstrip().endswith(" ;"):
                failures.append(f"{name} still has wiring or attributes after its connections in {args.input}")
                out.write(text)
                continue
            routed_header, routed_routing = split_statement(routed[name])
            if connections(routed_header) != connections(header):
                failures.append(f"{name} has other connections in {args.routed} than in {args.input}")
            figures[name] = wiring_figures(routed_routing)
            if not routed_routing and len(connections(header)) < 2:
                out.write(text)
                continue
            if not routed_routing:
                failures.append(f"{name} is unrouted in {args.routed}")
            out.write(header.rstrip()[:-2] + "\n" + routed_routing)
    for name in sorted(wanted - seen):
        failures.append(f"{name} is not in {args.input}")
    new_vias = sorted(routed_vias - input_vias)
    if new_vias:
        failures.append(f"the router made vias that the input lacks: {' '.join(new_vias)}")
    for failure in failures:
        print(f"eco_splice: FAIL {failure}")
    if failures:
        sys.exit(1)

    # Report length by layer and vias of every changed net
    with open(args.report, "w") as report:
        report.write("ECO routing\n\n")
        with open(args.run) as run:
            report.write(run.read())
        columns = SIGNAL_LAYERS
        report.write("\n" + "net".ljust(40) + "".join(f"{layer:>9}" for layer in columns) + "     vias\n")
        totals = defaultdict(float)
        total_vias = defaultdict(int)
        for name in names:
            lengths, vias, layers = figures[name]
            report.write(name.ljust(40) + "".join(f"{lengths[layer]:9.1f}" for layer in columns)
                         + f"{sum(vias.values()):9d}\n")
            for layer, length in lengths.items():
                totals[layer] += length
            for cut, count in vias.items():
                total_vias[cut] += count
        report.write("total".ljust(40) + "".join(f"{totals[layer]:9.1f}" for layer in columns)
                     + f"{sum(total_vias.values()):9d}\n")
        report.write("vias by cut layer: " + ", ".join(f"{cut} {count}" for cut, count in sorted(total_vias.items()))
                     + "\n\n")
    print(f"eco_splice: {len(names)} nets spliced into {args.output}, "
          f"{sum(totals.values()):.1f} um of wire and {sum(total_vias.values())} vias")


def component_places(path):
    places = {}
    for section, text in sections(path):
        if section != "COMPONENTS":
            continue
        match = COMPONENT.match(text.rstrip("\n"))
        if not match:
            sys.exit(f"eco_splice: unparsed component in {path}: {text.rstrip()}")
        name, master, status, x, y, orient = match.groups()
        places[name] = (master, status, int(x), int(y), orient)
    if not places:
        sys.exit(f"eco_splice: no COMPONENTS in {path}")
    return places


def net_digests(path):
    digests = {}
    for section, text in sections(path):
        if section == "NETS":
            digests[net_name(text)] = hashlib.sha1(text.encode()).digest()
    return digests


def check(args):
    names = read_nets_list(args.nets)
    wanted = set(names)
    results = []

    def result(passed, label, text):
        results.append((passed, f"eco_check: {'PASS' if passed else 'FAIL'} {label}: {text}"))

    # Compare the instances with the release's
    release = component_places(args.release)
    after = component_places(args.after)
    faults = defaultdict(list)
    for name in sorted(set(release) | set(after)):
        if name not in after:
            faults["removed"].append(name)
        elif name not in release:
            faults["added"].append(name)
        else:
            old, new = release[name], after[name]
            if old[0] != new[0]:
                faults["resized or swapped"].append(name)
            if old[1:4] != new[1:4]:
                faults["moved"].append(name)
            if old[4] != new[4]:
                faults["turned"].append(name)
    text = "; ".join(f"{len(cells)} {kind}, first {cells[0]}" for kind, cells in faults.items())
    result(not faults, "instances", text or f"{len(after)} instances equal to the release's in name, master, "
           "place and orientation")

    # Compare every line and held net with the input, statement by statement
    before_items = sections(args.before)
    after_items = sections(args.after)
    other_lines = 0
    held = 0
    routed = 0
    line_faults = []
    net_faults = []
    changed_faults = []
    layer_faults = []
    upper = []
    for before_item, after_item in itertools.zip_longest(before_items, after_items, fillvalue=(None, "")):
        before_section, before_text = before_item
        after_section, after_text = after_item
        if before_section != "NETS" or after_section != "NETS" or not before_text or not after_text:
            if before_item != after_item:
                line_faults.append(after_text.strip()[:80])
            other_lines += 1
            continue
        name = net_name(before_text)
        if net_name(after_text) != name:
            net_faults.append(f"{net_name(after_text)} stands where {name} stood")
            continue
        if name not in wanted:
            if before_text != after_text:
                net_faults.append(f"{name} changed")
            held += 1
            continue
        before_header, _ = split_statement(before_text)
        after_header, routing = split_statement(after_text)
        if not routing and len(connections(before_header)) < 2 and before_text == after_text:
            routed += 1
            continue
        if not routing or after_header.rstrip() != before_header.rstrip()[:-2]:
            changed_faults.append(f"{name} is unrouted or has another header")
            continue
        _, _, layers = wiring_figures(routing)
        if layers & HELD_LAYERS:
            layer_faults.append(f"{name} on {' '.join(sorted(layers & HELD_LAYERS))}")
        if "Metal5" in layers or "Via4" in layers:
            upper.append(name)
        routed += 1
    result(not line_faults, "other sections", f"{other_lines} lines outside NETS equal to the input's"
           if not line_faults else f"{len(line_faults)} differ, first: {line_faults[0]}")
    result(not net_faults, "held nets", f"{held} nets equal to the input's, wiring and all"
           if not net_faults else f"{len(net_faults)} differ, first: {net_faults[0]}")
    text = f"{routed} of {len(wanted)} routed with their input's connections, or single pins"
    if changed_faults:
        text += f", first fault: {changed_faults[0]}"
    if layer_faults:
        text += f", {len(layer_faults)} above Metal5, first {layer_faults[0]}"
    result(routed == len(wanted) and not changed_faults and not layer_faults, "changed nets", text)
    results.append((True, f"eco_check: NOTE {len(upper)} changed nets use Metal5"
                    + (f": {' '.join(upper)}" if upper else "")))

    # Compare every unchanged net with the release's
    release_nets = net_digests(args.release)
    after_nets = net_digests(args.after)
    differ = [name for name, digest in after_nets.items()
              if name not in wanted and release_nets.get(name) != digest]
    gone = [name for name in release_nets if name not in after_nets]
    text = f"{len(after_nets) - len(wanted)} unchanged nets equal to the release's"
    if differ or gone:
        text = f"{len(differ)} unlisted nets differ, {len(gone)} gone, first {(differ + gone)[0]}"
    result(not differ and not gone, "release nets", text)

    lines = [line for _, line in results]
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "a") as report:
            report.write("\n".join(lines) + "\n")
    if not all(passed for passed, _ in results):
        sys.exit(1)


def plant(args):
    """Faulty copy of a spliced DEF: cells moved, turned and swapped, a held wire shifted, a changed net
    unrouted and another changed net's wire pushed off its track."""
    wanted = set(read_nets_list(args.nets))
    cell_faults = ["moved", "turned", "swapped"]
    net_faults = ["held", "unrouted", "pushed"]
    masters = []
    with open(args.output, "w") as out:
        for section, text in sections(args.after):
            if section == "COMPONENTS" and cell_faults:
                match = COMPONENT.match(text.rstrip("\n"))
                masters.append(match.group(2))
                fault = cell_faults[0]
                if fault == "moved":
                    text = text[:match.start(4)] + str(int(match.group(4)) + 480) + text[match.end(4):]
                elif fault == "turned":
                    text = text[:match.start(6)] + ("FN" if match.group(6) != "FN" else "N") + text[match.end(6):]
                elif match.group(2) != masters[0]:
                    text = text[:match.start(2)] + masters[0] + text[match.end(2):]
                else:
                    fault = None
                if fault:
                    cell_faults.pop(0)
            elif section == "NETS" and "+ ROUTED" in text and net_faults:
                header, routing = split_statement(text)
                held = net_name(text) not in wanted
                if held and net_faults[0] == "held":
                    routing = re.sub(r"\( (\d+) ", lambda found: f"( {int(found.group(1)) + 100} ", routing, count=1)
                    net_faults.pop(0)
                elif not held and net_faults[0] == "unrouted":
                    header, routing = header.rstrip() + " ;\n", ""
                    net_faults.pop(0)
                elif not held and net_faults[0] == "pushed":
                    pattern = r"(NEW Metal\d \( -?\d+ )(\d+)( \) \( -?\d+ \* \))"
                    if re.search(pattern, routing):
                        routing = re.sub(pattern, lambda found: found.group(1) + str(int(found.group(2)) + 210)
                                         + found.group(3), routing, count=1)
                        net_faults.pop(0)
                text = header + ("\n" + routing if routing else "")
            out.write(text)
    if cell_faults or net_faults:
        sys.exit(f"eco_splice: no place for the planted faults {' '.join(cell_faults + net_faults)}")
    print(f"eco_splice: faulty copy in {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the changed nets' wiring into the input DEF")
    command.add_argument("--input", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("check", help="compare a spliced DEF with its input and the release")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--release", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--report")
    command = commands.add_parser("plant", help="write a faulty copy of a spliced DEF")
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"splice": splice, "check": check, "plant": plant}[args.command](args)


if __name__ == "__main__":
    main()
