#!/usr/bin/env python3
# Hand-off views against the final database

import argparse
import bisect
import re
import sys

# Corners of the views: the cell library's conditions and the capacitance scale of their SPEF
CORNERS = {"slow": (1.08, 125.0, 1.12), "typ": (1.20, 25.0, 1.0), "fast": (1.32, -40.0, 0.88)}
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
BLOCK_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
CHIP_LAYERS = {"TopVia2", "TopMetal2"}

failures = []


def check(item, passed, detail):
    print(f"check_views: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


# Read the die and the pins of the final DEF
def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    design = {"pins": {}}
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["UNITS"]:
                design["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = [value / design["units"] for value in numbers[:4]]
            elif words[:1] == ["PINS"]:
                text = []
            elif words[:2] == ["END", "PINS"]:
                break
            else:
                text.append(line)
    units = design["units"]
    for entry in "".join(text).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pin = {"direction": re.search(r"\+\s+DIRECTION\s+(\S+)", entry).group(1),
               "use": (re.search(r"\+\s+USE\s+(\S+)", entry) or [None, "SIGNAL"])[1], "shapes": set()}
        for port in re.split(r"\+\s+PORT\b", entry):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not layer or not place:
                continue
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            corners = [transform(orient, x, y) for x, y in ((x1, y1), (x2, y2))]
            box = (min(c[0] for c in corners) + px, min(c[1] for c in corners) + py,
                   max(c[0] for c in corners) + px, max(c[1] for c in corners) + py)
            pin["shapes"].add((layer.group(1), tuple(round(value / units, 3) for value in box)))
        design["pins"][name.group(1).replace("\\", "")] = pin
    return design


# Read the LEF abstract
def read_lef(path):
    view = {"pins": {}, "obstructions": set()}
    pin = None
    layer = None
    section = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            view["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            view["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            view["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif section == "pin" and words[0] in ("DIRECTION", "USE"):
            view["pins"][pin][words[0].lower()] = words[1]
        elif section and words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                view["obstructions"].add(layer)
        elif section == "pin" and words[0] == "RECT":
            view["pins"][pin]["shapes"].add((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return view


def check_lef(design, view, feeds):
    die = design["die"]
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    check("LEF outline", view.get("size") == size and view.get("origin", (0.0, 0.0)) == (0.0, 0.0),
          f"SIZE {view.get('size')}, die {size}")
    names = set(view["pins"])
    check("LEF pin names", names == set(design["pins"]),
          f"{len(names)} pins; missing {sorted(set(design['pins']) - names)[:4]}, extra {sorted(names - set(design['pins']))[:4]}")
    wrong = [name for name in names & set(design["pins"]) if view["pins"][name]["direction"] != design["pins"][name]["direction"]]
    check("LEF pin directions", not wrong, f"{len(wrong)} differ from the DEF, first {sorted(wrong)[:4]}")
    signals = [name for name in names & set(design["pins"]) if name not in SUPPLY_NETS]
    moved = [name for name in signals if view["pins"][name]["shapes"] != design["pins"][name]["shapes"]]
    layers = sorted({shape[0] for name in signals for shape in view["pins"][name]["shapes"]})
    check("LEF pin shapes", signals and not moved,
          f"{len(signals)} signal pins on {' '.join(layers)}; {len(moved)} differ in layer or shape, first {sorted(moved)[:4]}")

    # Supply pins at the feed points, on the straps of their nets
    problems = []
    for net, use in SUPPLY_NETS.items():
        pin = view["pins"].get(net)
        if not pin or pin["use"] != use:
            problems.append(f"{net} missing or not {use}")
            continue
        straps = [box for layer, box in design["pins"].get(net, {"shapes": set()})["shapes"] if layer == "TopMetal1"]
        points = set(feeds.get(net, []))
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            centre = (layer, round((x1 + x2) / 2, 2), round((y1 + y2) / 2, 2))
            if centre not in points:
                problems.append(f"{net} shape at {centre} is no feed point")
            points.discard(centre)
            if not any(s[0] <= x1 and x2 <= s[2] and s[1] <= y1 and y2 <= s[3] for s in straps):
                problems.append(f"{net} shape at {centre} leaves its strap")
        if points or len(pin["shapes"]) != len(feeds.get(net, [])):
            problems.append(f"{net} has {len(pin['shapes'])} shapes for {len(feeds.get(net, []))} feed points")
    check("LEF supply pins", not problems and all(len(feeds.get(net, [])) == 6 for net in SUPPLY_NETS),
          "; ".join(problems[:3]) or "six feed pins of each rail on its TopMetal1 straps")
    used = view["obstructions"] | {shape[0] for pin in view["pins"].values() for shape in pin["shapes"]}
    check("LEF layers", view["obstructions"] == BLOCK_LAYERS and not used & CHIP_LAYERS,
          f"obstructions on {' '.join(sorted(view['obstructions']))}, shapes on the chip's layers: {sorted(used & CHIP_LAYERS)}")


# Read the Liberty view as nested groups
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attrs, self.groups = kind, args, {}, []


def read_liberty(path):
    text = open(path).read()
    words = []
    at = 0
    while at < len(text):
        found = TOKEN.match(text, at)
        if not found or found.end() == at:
            if text[at:].strip():
                raise ValueError(f"unreadable Liberty at character {at}")
            break
        at = found.end()
        if found.group(1):
            words.append(found.group(1))
    position = 0

    def body(group):
        nonlocal position
        while words[position] != "}":
            name = words[position]
            if words[position + 1] == ":":
                group.attrs[name] = words[position + 2].strip('"')
                position += 3
            elif words[position + 1] == "(":
                end = words.index(")", position)
                args = [word.strip('"') for word in words[position + 2:end] if word != ","]
                position = end + 1
                if words[position] == "{":
                    position += 1
                    group.groups.append(body(Group(name, args)))
                    continue
                group.attrs.setdefault(name, []).append(args)
            else:
                raise ValueError(f"unexpected {words[position + 1]!r} after {name!r}")
            if words[position] == ";":
                position += 1
        position += 1
        return group

    if words[:2] != ["library", "("]:
        raise ValueError("no library group")
    position = words.index("{") + 1
    return body(Group("library", []))


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    at = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[at - 1], points[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def lookup(table, templates, where):
    rows = [[float(value) for value in row.split(",")] for row in table.attrs["values"][0]]
    variables, indices = templates.get(table.args[0] if table.args else "scalar", ([], []))
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return interpolate(indices[0], rows[0], where[variables[0]])
    column = [interpolate(indices[1], row, where[variables[1]]) for row in rows]
    return interpolate(indices[0], column, where[variables[0]])


def liberty_arcs(library, loads):
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attrs[key] for key in ("variable_1", "variable_2") if key in group.attrs]
            indices = [[float(v) for v in group.attrs[f"index_{n + 1}"][0][0].split(",")] for n in range(len(variables))]
            templates[group.args[0]] = (variables, indices)
    cells = [group for group in library.groups if group.kind == "cell"]

    def pins(group):
        for inner in group.groups:
            if inner.kind == "pin":
                yield inner
            elif inner.kind == "bus":
                yield from pins(inner)

    # Evaluate each arc at the ports' ideal slews and at each output's load, as the chip's timer will
    arcs = {}
    directions = {}
    for pin in pins(cells[0]):
        name = pin.args[0]
        directions[name] = pin.attrs.get("direction")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin")
            for table in timing.groups:
                edge = table.kind.split("_")[-1] if table.kind.startswith("cell_") else table.kind.split("_")[0]
                own = float(pin.attrs.get(f"{edge}_capacitance", pin.attrs.get("capacitance", 0.0)))
                where = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                         "total_output_net_capacitance": own + loads.get(name, 0.0)}
                group = "early" if "sdf_cond" in timing.attrs else "late"
                if kind in ("setup_rising", "recovery_rising") and table.kind.endswith("_constraint"):
                    arcs[("setup", name, related, edge)] = lookup(table, templates, where)
                elif kind in ("hold_rising", "removal_rising") and table.kind.endswith("_constraint"):
                    arcs[("hold", name, related, edge)] = lookup(table, templates, where)
                elif kind == "rising_edge" and table.kind.startswith("cell_"):
                    arcs[("clock_to_output", name, related, group, edge)] = lookup(table, templates, where)
                elif kind == "combinational" and table.kind.startswith("cell_"):
                    arcs[("through", related, name, group, edge)] = lookup(table, templates, where)
    return cells, directions, arcs


def read_ports(path):
    timing = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("setup", "hold"):
            timing[(words[0], words[1], words[2], words[3])] = float(words[4])
        elif words[0] in ("clock_to_output", "through"):
            timing[tuple(words[:5])] = float(words[5])
        else:
            raise ValueError(f"unread line in {path}: {line.strip()}")
    return timing


def check_liberty(design, corner, views, loads, tolerance):
    voltage, temperature, _ = CORNERS[corner]
    library = read_liberty(f"{views}/harbor_eq_{corner}.lib")
    cells, directions, arcs = liberty_arcs(library, loads)
    check(f"Liberty {corner} conditions", float(library.attrs.get("nom_voltage", 0)) == voltage
          and float(library.attrs.get("nom_temperature", 999)) == temperature,
          f"{library.attrs.get('nom_voltage')} V, {library.attrs.get('nom_temperature')} C")
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    area = float(cells[0].attrs.get("area", 0)) if len(cells) == 1 else 0.0
    check(f"Liberty {corner} area", len(cells) == 1 and abs(area - die_area) <= 0.01,
          f"{area:.2f} um2 against the die's {die_area:.2f} um2")

    # Pins and directions against the DEF
    signals = {name: pin["direction"].lower() for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {group.args[0] for group in cells[0].groups if group.kind == "pg_pin"}
    wrong = sorted(name for name in set(signals) & set(directions) if directions[name] != signals[name])
    check(f"Liberty {corner} pins", set(directions) == set(signals) and not wrong
          and supplies == {name for name in design["pins"] if name in SUPPLY_NETS},
          f"{len(directions)} pins and {len(supplies)} supply pins; missing {sorted(set(signals) - set(directions))[:3]}, "
          f"extra {sorted(set(directions) - set(signals))[:3]}, direction differs {wrong[:3]}")

    # Port timing against the extracted layout
    reference = read_ports(f"{views}/harbor_eq_{corner}_ports.txt")
    missing = sorted(set(reference) - set(arcs))
    extra = sorted(set(arcs) - set(reference))
    errors = sorted(((abs(arcs[key] - reference[key]), key) for key in set(arcs) & set(reference)), reverse=True)
    worst = errors[0] if errors else (0.0, None)
    beyond = [key for error, key in errors if error > tolerance]
    counts = {kind: sum(1 for key in reference if key[0] == kind) for kind in ("setup", "hold", "clock_to_output", "through")}
    check(f"Liberty {corner} port timing", errors and not missing and not extra and not beyond,
          f"{len(errors)} figures ({', '.join(f'{n} {k}' for k, n in counts.items())}), largest difference "
          f"{1000 * worst[0]:.1f} ps at {' '.join(worst[1]) if worst[1] else '-'}; {len(beyond)} beyond {1000 * tolerance:.0f} ps, "
          f"{len(missing)} without an arc, first {' '.join(missing[0]) if missing else '-'}; "
          f"{len(extra)} arcs without a timed path, first {' '.join(extra[0]) if extra else '-'}")


def check_spef(corner, views):
    _, _, scale = CORNERS[corner]
    header = {}
    with open(f"{views}/harbor_eq_{corner}.spef") as stream:
        for line in stream:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0].startswith("*"):
                header[words[0]] = words[1:]
    unit = header.get("*C_UNIT", ["0", "?"])
    check(f"SPEF {corner} scale", float(unit[0]) == scale and unit[1] == "PF" and header.get("*DESIGN") == ['"harbor_eq"'],
          f"C_UNIT {' '.join(unit)} against {scale} PF, design {' '.join(header.get('*DESIGN', ['-']))}")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the final database")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    # The model's tables are read at an output's load by linear interpolation between their load points, as the
    # chip's timer reads them. That differs from the timed path by up to 6 ps on this layout, and 10 ps is 0.16% of
    # the core clock's period.
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    args = parser.parse_args()

    print(f"check_views: reading {args.def_file}", flush=True)
    try:
        design = read_def(args.def_file)
        config = open(args.config).read()
        feeds = {}
        for net in SUPPLY_NETS:
            found = re.search(rf"^sources\.{net}\s*=\s*\[(.*)\]\s*$", config, re.M)
            points = re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', found.group(1)) if found else []
            feeds[net] = [(layer, round(float(x), 2), round(float(y), 2)) for layer, x, y in points]
        sdc = open(f"{args.views}/harbor_eq_func.sdc").read()
        loads = {braced or plain: float(value) for value, braced, plain in
                 re.findall(r"set_load\s+(?:-pin_load\s+)?([-\d.]+)\s+\[get_ports\s+(?:\{([^}]+)\}|(\S+?))\]", sdc)}
        print(f"check_views: {len(design['pins'])} pins, {len(loads)} output loads", flush=True)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as problem:
        check("inputs", False, f"cannot be read: {problem}")
        return 1

    steps = [("LEF", lambda: check_lef(design, read_lef(f"{args.views}/harbor_eq.lef"), feeds))]
    for corner in args.corners:
        steps.append((f"Liberty {corner}", lambda corner=corner: check_liberty(design, corner, args.views, loads,
                                                                                 args.tolerance_ps / 1000)))
        steps.append((f"SPEF {corner}", lambda corner=corner: check_spef(corner, args.views)))
    for name, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as problem:
            check(name, False, f"could not be compared: {type(problem).__name__} {problem}")
    print(f"check_views: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
