#!/usr/bin/env python3
"""Load of the SRAM read-data nets"""

import argparse
import re
import sys

MACROS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
READ_PIN = re.compile(r"^[AB]_DOUT\[\d+\]$")

# Wire capacitance at slow per um of half-perimeter, for a DEF without parasitics. It is the largest
# ratio of extracted wire to half-perimeter among the 171 read-data nets of 100 um or more in the
# final layout of the second full pass (median 0.163), so it overstates most long nets.
WIRE_FF_PER_UM = 0.26

# Capacitance units of Liberty and SPEF, in fF
UNITS_FF = {"ff": 1.0, "pf": 1e3, "nf": 1e6}


class InputError(Exception):
    pass


def log(text):
    print(f"sram_read_nets: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Read the cell and macro views
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        in_port = False
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "RECT" and in_port and pin not in master["pins"]:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    master["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) == 1:
                    in_port = False
                elif words[0] == "END" and pin and words[1] == pin:
                    pin = None
    return masters


def read_liberty(paths):
    cells = {}
    for path in paths:
        unit = 1e3
        stack = []
        cell = None
        with open(path) as stream:
            text = stream.read()
        # Drop comments and line continuations before reading line by line
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        for line in text.splitlines():
            line = line.strip()
            found = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if found:
                unit = float(found[1]) * UNITS_FF[found[2].lower()]
            found = re.match(r"(\w+)\s*\((.*)\)\s*\{", line)
            if found:
                group, name = found[1], found[2].strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "buses": {}, "sequential": False}
                    cells[name] = cell
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                elif group in ("pin", "bus") and cell is not None:
                    table = cell["buses"] if group == "bus" else cell["pins"]
                    table.setdefault(name, {})
            for _ in range(line.count("}")):
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
            found = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not found or not stack or stack[-1][0] not in ("pin", "bus") or cell is None:
                continue
            key, value = found[1], found[2].strip()
            group, name = stack[-1]
            table = cell["buses"] if group == "bus" else cell["pins"]
            if key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"):
                table[name][key] = float(value) * unit
            elif key in ("direction", "function"):
                table[name][key] = value
        if stack:
            raise InputError(f"{path} ends inside a group")
    return cells


def pin_property(cells, master, pin, key):
    cell = cells.get(master)
    if cell is None:
        raise InputError(f"no Liberty cell {master}")
    if pin in cell["pins"] and key in cell["pins"][pin]:
        return cell["pins"][pin][key]
    for name, bus in cell["buses"].items():
        if pin.startswith(name + "[") and key in bus:
            return bus[key]
    for name, entry in cell["pins"].items():
        # A bus member given as a range, A_DOUT[47:0]
        found = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
        index = re.match(r"(\w+)\[(\d+)\]$", pin)
        if found and index and found[1] == index[1] and key in entry:
            low, high = sorted((int(found[2]), int(found[3])))
            if low <= int(index[2]) <= high:
                return entry[key]
    return None


def input_capacitance(cells, master, pin):
    values = [pin_property(cells, master, pin, key) for key in ("capacitance", "rise_capacitance", "fall_capacitance")]
    values = [value for value in values if value is not None]
    if not values:
        raise InputError(f"no capacitance for {master}/{pin}")
    return max(values)


# Read the DEF
def read_def(path):
    design = {"units": 1000.0, "components": {}, "nets": {}, "pin_nets": {}, "routes": {}}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and statement:
                raise InputError(f"{path}: statement without its end: {' '.join(statement)[:120]}")
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(part.strip() for part in statement)
            statement = []
            if section == "COMPONENTS":
                read_component(design, text)
            else:
                read_net(design, text)
    if section is not None or statement:
        raise InputError(f"{path} ends inside its {section} section")
    return design


def read_component(design, text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    location = None
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if status in words:
            at = words.index(status)
            location = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
    design["components"][plain(words[1])] = {"master": words[2], "location": location}


def read_net(design, text):
    head, _, rest = text.partition(" + ")
    words = head.split()
    name = plain(words[1])
    pins = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    design["nets"][name] = pins
    read_data = False
    for instance, pin in pins:
        design["pin_nets"][(instance, pin)] = name
        read_data = read_data or bool(READ_PIN.match(pin))
    if read_data and "ROUTED" in rest:
        design["routes"][name] = routed_length(rest, design["units"])


def routed_length(text, units):
    # Wires only: vias and pin patches add no length
    total = 0.0
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        points = []
        for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split(" RECT ")[0]):
            previous = points[-1] if points else (0.0, 0.0)
            x = previous[0] if point[0] == "*" else float(point[0])
            y = previous[1] if point[1] == "*" else float(point[1])
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            total += abs(x2 - x1) + abs(y2 - y1)
    return total / units


def pin_location(design, masters, instance, pin):
    component = design["components"].get(instance)
    if component is None or component["location"] is None:
        raise InputError(f"instance {instance} is not placed")
    master = masters.get(component["master"])
    if master is None:
        raise InputError(f"no LEF view of {component['master']}")
    width, height = master["size"]
    x, y = master["pins"].get(pin, (width / 2, height / 2))
    origin_x, origin_y, orientation = component["location"]
    x, y = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orientation]
    units = design["units"]
    return origin_x / units + x, origin_y / units + y


# Read the total capacitance of the read-data nets from the SPEF
def read_spef(path, macros):
    unit = None
    names = {}
    totals = {}
    in_names = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * UNITS_FF[words[2].lower()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                key, _, name = line.strip().partition(" ")
                if plain(name) in macros:
                    names[key] = plain(name)
            elif line.startswith("*D_NET"):
                in_names = False
                words = line.split()
                current = float(words[2])
            elif line.startswith("*I ") and current is not None:
                words = line.split()
                instance, _, pin = words[1].rpartition(":")
                instance = names.get(instance, plain(instance))
                if words[2] == "O" and instance in macros and READ_PIN.match(plain(pin)):
                    totals[(instance, plain(pin))] = current
            elif line.startswith("*END"):
                current = None
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS")):
                in_names = False
    if unit is None:
        raise InputError(f"{path} has no *C_UNIT")
    return unit, totals


def main():
    parser = argparse.ArgumentParser(description="Longest read-data net and load of each SRAM macro at the slow corner")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--liberty", action="append", required=True, help="slow Liberty of the cells and macros")
    parser.add_argument("--spef", help="extracted parasitics, without which the wire is estimated from half-perimeter")
    parser.add_argument("--corner-scale", type=float, help="factor on the SPEF's capacitance for the slow corner")
    parser.add_argument("--wire-cap", type=float, default=WIRE_FF_PER_UM, help="fF per um of half-perimeter")
    parser.add_argument("--margin", type=float, default=0.75, help="share of the macro's max_capacitance allowed")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--nets", help="file for every read-data net")
    args = parser.parse_args()
    if args.spef and args.corner_scale is None:
        parser.error("--spef needs --corner-scale (1 for a SPEF whose C_UNIT already holds the corner)")

    try:
        macros = measure(args)
    except (OSError, InputError, KeyError, ValueError, IndexError) as problem:
        log(f"FAIL could not be measured: {type(problem).__name__} {problem}")
        return 1

    # Judge each macro by its worst net against the margin
    header = ("macro", "longest", "um", "drives", "wire_fF", "pins_fF", "load_fF", "register_um", "worst", "worst_fF",
              "limit_fF", "verdict")
    rows = []
    failures = []
    for instance, master, nets in macros:
        loaded = [net for net in nets if net["loads"] and not net["problem"]]
        problems = [f"{net['pin']} {net['problem']}" for net in nets if net["problem"]]
        if not loaded:
            problems.append("no read-data net was measured")
        over = [net for net in loaded if net["load"] > args.margin * net["limit"]]
        if over:
            listed = ", ".join(f"{net['pin']} {net['load']:.2f} fF on {net['length']:.0f} um to {net['loads'][0]}"
                               for net in sorted(over, key=lambda net: -net["load"]))
            count = "1 read-data net" if len(over) == 1 else f"{len(over)} read-data nets"
            problems.append(f"{count} over {args.margin:.0%} of the pin's max_capacitance "
                            f"({args.margin * over[0]['limit']:.2f} of {over[0]['limit']:g} fF): {listed}")
        if problems:
            failures.append(f"FAIL {instance}: {'; '.join(problems)}")
        if not loaded:
            rows.append((instance, "-", "-", "nothing", "-", "-", "-", "-", "-", "-", "-", "FAIL"))
            continue
        longest = max(loaded, key=lambda net: net["length"])
        worst = max(loaded, key=lambda net: net["load"] / net["limit"])
        drives = longest["loads"][0] + (f" and {len(longest['loads']) - 1} more" if len(longest["loads"]) > 1 else "")
        register = f"{longest['register']:.1f}" if longest["register"] is not None else "none"
        rows.append((instance, longest["pin"], f"{longest['length']:.1f}", drives, f"{longest['wire']:.2f}",
                     f"{longest['pins']:.2f}", f"{longest['load']:.2f}", register, worst["pin"],
                     f"{worst['load']:.2f}", f"{worst['limit']:g}", "FAIL" if problems else "pass"))

    # Print the table, then a line for every failing macro
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip(), flush=True)
    for line in failures:
        log(line)
    failed = sum(row[-1] == "FAIL" for row in rows)
    log(f"{len(rows) - failed} macros passed, {failed} failed, margin {args.margin:.0%} of max_capacitance")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(["\t".join(header)] + ["\t".join(row) for row in rows] + failures) + "\n")
    if args.nets:
        with open(args.nets, "w") as table:
            table.write("macro\tpin\tnet\tloads\thalf_perimeter_um\tlength_um\twire_fF\tpins_fF\tload_fF\tregister_um\n")
            for instance, _, nets in macros:
                for net in nets:
                    register = "" if net["register"] is None else f"{net['register']:.1f}"
                    table.write(f"{instance}\t{net['pin']}\t{net['net']}\t{len(net['loads'])}\t"
                                f"{net['half_perimeter']:.1f}\t{net['length']:.1f}\t{net['wire']:.3f}\t"
                                f"{net['pins']:.3f}\t{net['load']:.3f}\t{register}\n")
    return 1 if failed else 0


def measure(args):
    masters = read_lef(args.lef)
    log(f"read {len(masters)} LEF views")
    cells = read_liberty(args.liberty)
    log(f"read {len(cells)} Liberty cells")
    design = read_def(args.def_file)
    log(f"read {len(design['components'])} instances and {len(design['nets'])} nets from {args.def_file}")

    macros = {name: component["master"] for name, component in design["components"].items()
              if component["master"] in MACROS}
    if not macros:
        raise InputError(f"{args.def_file} holds none of {', '.join(MACROS)}")
    log(f"found {len(macros)} SRAM macros")

    totals = None
    if args.spef:
        unit, totals = read_spef(args.spef, set(macros))
        scale = unit * args.corner_scale
        log(f"read {len(totals)} read-data nets from {args.spef}, C_UNIT {unit:g} fF, corner scale {args.corner_scale:g}")
    else:
        log(f"no SPEF, so the wire is {args.wire_cap:g} fF per um of half-perimeter")

    read_nets = {instance: [] for instance in macros}
    for (instance, pin), net in design["pin_nets"].items():
        if instance in macros and READ_PIN.match(pin):
            read_nets[instance].append((pin, net))

    results = []
    for instance in sorted(macros, key=sort_key):
        master = macros[instance]
        nets = []
        for pin, name in sorted(read_nets[instance], key=lambda entry: sort_key(entry[0])):
            net = measure_net(design, masters, cells, instance, pin, name)
            net["limit"] = pin_property(cells, master, pin, "max_capacitance")
            if net["limit"] is None:
                raise InputError(f"no max_capacitance for {master}/{pin}")
            if not net["loads"]:
                net["wire"] = 0.0
            elif totals is None:
                net["wire"] = net["half_perimeter"] * args.wire_cap
            elif (instance, pin) in totals:
                net["wire"] = totals[(instance, pin)] * scale
            else:
                net["wire"] = 0.0
                net["problem"] = f"net {name} has no parasitics in {args.spef}"
            net["load"] = net["wire"] + net["pins"]
            nets.append(net)
        results.append((instance, master, nets))
    return results


def measure_net(design, masters, cells, instance, pin, name):
    source = pin_location(design, masters, instance, pin)
    points = [source]
    loads = []
    pin_load = 0.0
    for load, load_pin in design["nets"][name]:
        if (load, load_pin) == (instance, pin):
            continue
        if load == "PIN":
            loads.append(f"port {load_pin}")
            continue
        load_master = design["components"][load]["master"]
        pin_load += input_capacitance(cells, load_master, load_pin)
        points.append(pin_location(design, masters, load, load_pin))
        loads.append(f"{load} ({load_master})")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    register = find_register(design, masters, cells, name, source)
    return {"pin": pin, "net": name, "loads": loads, "pins": pin_load, "half_perimeter": half_perimeter,
            "length": design["routes"].get(name, half_perimeter), "register": register, "problem": ""}


def find_register(design, masters, cells, name, source):
    # Follow buffers to the first flop, and give the distance from the macro pin to its data pin
    for _ in range(8):
        hop = None
        for load, load_pin in design["nets"][name]:
            if load == "PIN" or load not in design["components"]:
                continue
            cell = cells.get(design["components"][load]["master"])
            if cell is None:
                continue
            if cell["sequential"]:
                x, y = pin_location(design, masters, load, load_pin)
                return abs(x - source[0]) + abs(y - source[1])
            outputs = [(output, entry) for output, entry in cell["pins"].items() if entry.get("direction") == "output"]
            if len(outputs) == 1 and outputs[0][1].get("function") == load_pin:
                hop = design["pin_nets"].get((load, outputs[0][0]))
        if hop is None:
            return None
        name = hop
    return None


def sort_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


if __name__ == "__main__":
    sys.exit(main())
