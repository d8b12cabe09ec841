#!/usr/bin/env python3
# Tape-out checklist of the block

import argparse
import math
import re
import sys

import numpy as np
import klayout.db as db

# Targets of the specification that sign-off does not measure
SPARE_PITCH_UM = 150.0
SPARE_SHARE = 0.01
DECAP_SHARE = 0.04
DECAP_SQUARE_UM = 50.0
UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.04
CHAIN_COUNT = 8
FANOUT_LIMIT = 8
MACRO_LEAD_NS = (0.6, 1.0)
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
CHIP_LAYERS = {"TopVia2", "TopMetal2"}

# The kit's density rules: layers of the GDS that count, global range and range in any 800 um window
DENSITY_WINDOW_UM = 800.0
DENSITY_RULES = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], (0.35, 0.55), (0.25, 0.65)),
    ("GatPoly", [(5, 0), (5, 22)], (0.15, 1.0), None),
    ("Metal1", [(8, 0), (8, 22)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal2", [(10, 0), (10, 22)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal3", [(30, 0), (30, 22)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal4", [(50, 0), (50, 22)], (0.35, 0.60), (0.25, 0.75)),
    ("Metal5", [(67, 0), (67, 22)], (0.35, 0.60), (0.25, 0.75)),
    ("TopMetal1", [(126, 0), (126, 22)], (0.25, 0.70), None),
]
TOPMETAL2 = [(133, 0), (134, 0), (134, 22)]

# A synchronizer's first flop is named stage in both synchronizer wrappers
FIRST_STAGE = re.compile(r"(^|\.)stage(\\?\[[0-9]+\\?\])?(\$|$)")
PASS_THROUGH = {"A": "X", "CLK": "GCLK"}

results = []


def check(item, passed, value, limit):
    results.append((item, bool(passed), value, limit))
    print(f"checklist: {'PASS' if passed else 'FAIL'} {item}: {value} (limit {limit})", flush=True)


# Read the cell views
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["width"], masters[name]["height"] = float(words[1]), float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# Read the final DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}
    section = None
    body = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = values[:4]
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    units = design["units"]
    design["die"] = [value / units for value in design["die"]]
    design["rows"] = [(x / units, y / units, count, step / units) for x, y, count, step in design["rows"]]
    return design


def parse_section(design, section, body):
    units = None
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            x = y = None
            if "+" in words:
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in words:
                        at = words.index(status)
                        x, y = float(words[at + 2]), float(words[at + 3])
            design["components"][name.replace("\\", "")] = {"master": master, "x": x, "y": y}
        elif section == "PINS":
            name = words[1].replace("\\", "")
            net = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else name
            design["pins"][name] = net
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                values = [float(value) for value in re.findall(r"-?\d+", statement)]
                design["blockages"].append(values[-4:])
        elif section == "NETS":
            name = words[1].replace("\\", "")
            pins = []
            at = 2
            while at + 3 < len(words) and words[at] == "(":
                pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
                at += 4
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
            design["nets"][name] = {"pins": pins, "layers": layers}
        elif section == "SPECIALNETS":
            design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))


def kind(master):
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    return "cell"


def measure_cells(design, masters):
    units = design["units"]
    components = design["components"]
    area = {"cell": 0.0, "decap": 0.0, "fill": 0.0, "macro": 0.0}
    boxes = {"decap": []}
    for name, component in components.items():
        master = masters[component["master"]]
        size = master["width"] * master["height"]
        x, y = component["x"] / units, component["y"] / units
        if master["class"] == "BLOCK":
            area["macro"] += size
        else:
            area[kind(component["master"])] += size
            if kind(component["master"]) == "decap":
                boxes["decap"].append((x, y, x + master["width"], y + master["height"]))
    return area, boxes


def rows_mask(design, resolution, decaps):
    """Pixels of the rows, and pixels of the rows that decap covers, on a grid of the given pitch in um."""
    x0, y0, x1, y1 = design["die"]
    columns = int(math.ceil((x1 - x0) / resolution))
    lines = int(math.ceil((y1 - y0) / resolution))
    rows = np.zeros((lines, columns), dtype=bool)
    height = 3.78
    for x, y, count, step in design["rows"]:
        a, b = int((x - x0) / resolution), int(math.ceil((x + count * step - x0) / resolution))
        c, d = int((y - y0) / resolution), int(math.ceil((y + height - y0) / resolution))
        rows[c:d, a:b] = True
    covered = np.zeros_like(rows)
    for left, bottom, right, top in decaps:
        a, b = int((left - x0) / resolution), int(math.ceil((right - x0) / resolution))
        c, d = int((bottom - y0) / resolution), int(math.ceil((top - y0) / resolution))
        covered[c:d, a:b] = True
    return rows, covered


def largest_square(free):
    """Side in pixels of the largest square of true pixels, by halving over a summed-area table of the false ones."""
    bad = np.pad((~free).astype(np.int64), ((1, 0), (1, 0))).cumsum(axis=0).cumsum(axis=1)

    def fits(side):
        if side == 0:
            return True
        if side > min(free.shape):
            return False
        window = bad[side:, side:] - bad[:-side, side:] - bad[side:, :-side] + bad[:-side, :-side]
        return bool((window == 0).any())

    low, high = 0, min(free.shape)
    while low < high:
        middle = (low + high + 1) // 2
        if fits(middle):
            low = middle
        else:
            high = middle - 1
    return low


def check_rows(design, masters):
    area, boxes = measure_cells(design, masters)
    units = design["units"]

    # Utilization over the core less the macros
    xs = [x for x, _, _, _ in design["rows"]] + [x + count * step for x, _, count, step in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]] + [y + 3.78 for _, y, _, _ in design["rows"]]
    core = (max(xs) - min(xs)) * (max(ys) - min(ys))
    utilization = area["cell"] / (core - area["macro"])
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, f"{100 * utilization:.1f}%",
          f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")

    # Decap share of the cell area and the largest square of rows without decap
    share = area["decap"] / area["cell"]
    check("decap share", share >= DECAP_SHARE, f"{100 * share:.2f}% of {area['cell']:.0f} um2", f">= {100 * DECAP_SHARE:.0f}%")
    rows, covered = rows_mask(design, 1.0, boxes["decap"])
    side = largest_square(rows & ~covered)
    check("largest square of rows without decap", side < DECAP_SQUARE_UM, f"{side} um", f"< {DECAP_SQUARE_UM:.0f} um")

    # Keep-outs: no cell inside a placement blockage or on a macro
    inside = 0
    blocked = [[value / units for value in box] for box in design["blockages"]]
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        x, y = component["x"] / units, component["y"] / units
        cx, cy = x + master["width"] / 2, y + master["height"] / 2
        for x0, y0, x1, y1 in blocked:
            if x0 < cx < x1 and y0 < cy < y1:
                inside += 1
                break
    check("cells inside keep-outs", inside == 0, inside, "0")

    # Spare clusters: pitch over the rows and share of the instances
    clusters = {}
    spares = 0
    for name, component in design["components"].items():
        found = re.match(r"spare_(\d+)_", name)
        if found:
            spares += 1
            clusters.setdefault(found.group(1), []).append((component["x"] / units, component["y"] / units))
    instances = sum(1 for component in design["components"].values() if kind(component["master"]) != "fill")
    check("spare share of instances", instances and spares / instances >= SPARE_SHARE,
          f"{spares} of {instances}, {100 * spares / max(instances, 1):.2f}%", f">= {100 * SPARE_SHARE:.0f}%")
    if not clusters:
        check("spare pitch", False, "no spare clusters", f"<= {SPARE_PITCH_UM:.0f} um")
        return
    centres = np.array([[sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)] for cells in clusters.values()])
    sample = 10.0
    rows10, _ = rows_mask(design, sample, [])
    lines, columns = np.nonzero(rows10)
    points = np.stack([design["die"][0] + (columns + 0.5) * sample, design["die"][1] + (lines + 0.5) * sample], axis=1)
    farthest = 0.0
    for start in range(0, len(points), 4096):
        part = points[start:start + 4096]
        distance = np.sqrt(((part[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        farthest = max(farthest, float(distance.max()))
    pitch = farthest * math.sqrt(2)
    check("spare pitch", pitch <= SPARE_PITCH_UM, f"{pitch:.1f} um from {len(clusters)} clusters, farthest row point {farthest:.1f} um",
          f"<= {SPARE_PITCH_UM:.0f} um")


# Trace the scan chains, the scan enable tree and the clock roots through the netlist
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pins = design["pins"]
        self.nets = design["nets"]
        self.driver = {}
        self.net_of = {}
        for net_name, net in self.nets.items():
            for inst, pin in net["pins"]:
                self.net_of[(inst, pin)] = net_name
                if inst == "PIN":
                    continue
                direction = masters[self.components[inst]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net_name] = (inst, pin)

    def master(self, inst):
        return self.components[inst]["master"]

    def loads(self, net_name):
        net = self.nets.get(net_name, {"pins": []})
        found = []
        for inst, pin in net["pins"]:
            if inst == "PIN":
                found.append((inst, pin))
            elif self.masters[self.master(inst)]["pins"].get(pin, "INPUT") != "OUTPUT":
                found.append((inst, pin))
        return found

    def pass_output(self, inst, pin):
        """Output pin of a buffer, inverter, delay cell or clock gate for the given input, and its inversion."""
        master = self.master(inst)
        if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
            return "X", 0
        if re.match(r"sg13g2_inv_", master) and pin == "A":
            return "Y", 1
        if "slgcp" in master and pin == "CLK":
            return "GCLK", 0
        return None, 0

    def clock_root(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return None
            for load_inst, load_pin in self.nets[net]["pins"]:
                if load_inst == "PIN":
                    return load_pin
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            master = self.master(driver)
            source = "CLK" if "slgcp" in master else "A"
            net = self.net_of.get((driver, source))
        return None

    def scan_next(self, net_name):
        """Scan inputs and output ports reached from a net through buffers: [(inst or PIN, pin, inversion)]."""
        found = []
        queue = [(net_name, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                if inst == "PIN":
                    found.append(("PIN", pin, parity))
                    continue
                if pin == "SCD":
                    found.append((inst, pin, parity))
                    continue
                output, flip = self.pass_output(inst, pin)
                if output and (inst, output) in self.net_of:
                    queue.append((self.net_of[(inst, output)], parity ^ flip))
        return found


def check_scan(design, masters):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design["components"].items() if "SCD" in masters[component["master"]]["pins"]}
    chained = set()
    chains = 0
    for index in range(CHAIN_COUNT):
        port_in, port_out = f"test_scan_in[{index}]", f"test_scan_out[{index}]"
        net = design["pins"].get(port_in)
        order = []
        domains = set()
        ended = False
        problem = ""
        for _ in range(len(scan_flops) + 1):
            reached = netlist.scan_next(net)
            flops = [(inst, parity) for inst, pin, parity in reached if inst != "PIN"]
            ports = [(pin, parity) for inst, pin, parity in reached if inst == "PIN" and pin.startswith("test_scan_out")]
            if len(flops) + len(ports) != 1:
                problem = f"a scan net reaches {len(flops)} scan inputs and {len(ports)} scan outputs"
                break
            if ports:
                ended = ports[0][0] == port_out and ports[0][1] == 0
                if not ended:
                    problem = f"ends on {ports[0][0]}"
                break
            inst, parity = flops[0]
            if parity or inst in chained:
                problem = f"inverted or repeated at {inst}"
                break
            order.append(inst)
            chained.add(inst)
            domains.add(netlist.clock_root(inst, "CLK"))
            net = netlist.net_of.get((inst, "Q"))
        last = order[-1] if order else ""
        good = ended and len(domains) == 1 and not FIRST_STAGE.search(last)
        chains += good
        value = f"{len(order)} flops on {','.join(sorted(str(domain) for domain in domains))}, last {last}"
        if problem:
            value += f", {problem}"
        check(f"scan chain {index}", good, value, "one clock, ends on a flop other than a synchronizer's first stage")
    missing = len(scan_flops - chained)
    check("scan flops outside the chains", missing == 0, missing, "0")

    # Scan enable: a tree of buffers with fanout within the limit that reaches every scan flop
    sinks = 0
    worst = 0
    levels = 0
    nets = [(design["pins"]["test_scan_en"], 0)]
    while nets:
        net, depth = nets.pop()
        loads = netlist.loads(net)
        worst = max(worst, len([load for load in loads if load[0] != "PIN"]))
        levels = max(levels, depth)
        for inst, pin in loads:
            if inst == "PIN":
                continue
            if pin == "SCE":
                sinks += 1
                continue
            output, flip = netlist.pass_output(inst, pin)
            if output:
                nets.append((netlist.net_of[(inst, output)], depth + 1))
    check("scan enable tree", worst <= FANOUT_LIMIT and sinks >= len(scan_flops),
          f"{sinks} scan enables in {levels} levels, largest fanout {worst}", f"fanout <= {FANOUT_LIMIT}, every scan flop")


def check_layers(design):
    used = set()
    for net in design["nets"].values():
        used |= net["layers"]
    check("signal layers", used <= SIGNAL_LAYERS, " ".join(sorted(used)), "Metal1 to Metal5")
    check("supply layers", design["special_layers"] <= SUPPLY_LAYERS, " ".join(sorted(design["special_layers"])),
          "Metal1 to TopMetal1")


# Measure densities on a stream of the layout, in tiles that add up to the rules' windows
def densities(path, tile_um=200.0):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(189, 0)
    die = db.Region(top.shapes(boundary)).bbox() if boundary is not None else top.bbox()
    tile = int(round(tile_um / dbu))
    columns = int(math.ceil(die.width() / tile))
    lines = int(math.ceil(die.height() / tile))
    found = {}
    for name, pairs, _, _ in DENSITY_RULES + [("TopMetal2", TOPMETAL2, None, None)]:
        indices = [layout.find_layer(*pair) for pair in pairs]
        indices = [index for index in indices if index is not None]
        areas = np.zeros((lines, columns))
        boxes = np.zeros((lines, columns))
        for line in range(lines):
            for column in range(columns):
                box = db.Box(die.left + column * tile, die.bottom + line * tile,
                             min(die.right, die.left + (column + 1) * tile), min(die.top, die.bottom + (line + 1) * tile))
                region = db.Region()
                for index in indices:
                    region += db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
                areas[line, column] = (region.merged() & db.Region(box)).area()
                boxes[line, column] = box.area()
        found[name] = (areas, boxes)
    return found, tile_um


def window_range(areas, boxes, span):
    lines, columns = areas.shape
    low, high = 1.0, 0.0
    step = max(1, span // 2)
    for line in range(0, max(1, lines - span + 1), step):
        for column in range(0, max(1, columns - span + 1), step):
            area = areas[line:line + span, column:column + span].sum()
            whole = boxes[line:line + span, column:column + span].sum()
            low, high = min(low, area / whole), max(high, area / whole)
    return low, high


def check_density(database_gds, final_gds):
    database, _ = densities(database_gds)
    final, tile = densities(final_gds)
    span = int(round(DENSITY_WINDOW_UM / tile))
    for name, _, (global_low, global_high), window in DENSITY_RULES:
        areas, boxes = final[name]
        share = areas.sum() / boxes.sum()
        before = database[name][0].sum() / database[name][1].sum()
        low, high = window_range(areas, boxes, span)
        passed = global_low <= share <= global_high
        limit = f"{100 * global_low:.0f}% to {100 * global_high:.0f}%"
        if window:
            passed = passed and window[0] <= low and high <= window[1]
            limit += f", windows {100 * window[0]:.0f}% to {100 * window[1]:.0f}%"
        check(f"density {name}", passed, f"{100 * share:.1f}% ({100 * before:.1f}% in the database), "
              f"windows {100 * low:.1f}% to {100 * high:.1f}%", limit)
    shapes = final["TopMetal2"][0].sum()
    check("nothing on TopMetal2", shapes == 0, f"{shapes * 1e-6:.1f} um2", "0, the layer is the chip's")


def check_clocks(path):
    text = open(path).read()
    found = re.search(r"func_slow\s+macro clock pins lead the core_clk registers by (-?[0-9.]+) ns", text)
    if not found:
        check("macro clock lead at the slow corner", False, "not in the clock report", f"{MACRO_LEAD_NS[0]} to {MACRO_LEAD_NS[1]} ns")
        return
    lead = float(found.group(1))
    check("macro clock lead at the slow corner", MACRO_LEAD_NS[0] <= lead <= MACRO_LEAD_NS[1], f"{lead:.3f} ns",
          f"{MACRO_LEAD_NS[0]} to {MACRO_LEAD_NS[1]} ns")


def main():
    parser = argparse.ArgumentParser(description="Measure the block's layout targets that sign-off leaves out")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--database-gds", required=True, help="the final database streamed without fill")
    parser.add_argument("--gds", required=True, help="the final GDS with fill")
    parser.add_argument("--clocks", required=True, help="clock report of the final database")
    parser.add_argument("--report", help="file for the results")
    parser.add_argument("--pending", help="pending list, whose checklist_ITEM rows mark a miss as known")
    args = parser.parse_args()

    steps = [
        ("rows", lambda: check_rows(design, masters)),
        ("scan", lambda: check_scan(design, masters)),
        ("layers", lambda: check_layers(design)),
        ("clocks", lambda: check_clocks(args.clocks)),
        ("density", lambda: check_density(args.database_gds, args.gds)),
    ]
    try:
        masters = read_lef(args.lef)
        print(f"checklist: read {len(masters)} cell views", flush=True)
        design = read_def(args.def_file)
        print(f"checklist: read {len(design['components'])} instances and {len(design['nets'])} nets", flush=True)
    except (OSError, KeyError, ValueError, IndexError) as problem:
        check("inputs", False, f"cannot be read: {problem}", "readable")
        steps = []
    for name, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError, RuntimeError) as problem:
            check(name, False, f"could not be measured: {type(problem).__name__} {problem}", "measured")

    # Count a listed miss as pending
    pending = set()
    if args.pending:
        pending = {line.split()[0] for line in open(args.pending) if line.split() and not line.startswith("#")}
    key = lambda item: "checklist_" + re.sub(r"\W+", "_", item).strip("_")
    verdict = lambda item, good: "PASS" if good else "PENDING" if key(item) in pending else "FAIL"
    for item, good, value, limit in results:
        if not good and key(item) in pending:
            print(f"checklist: pending {item}, listed as {key(item)}", flush=True)
    passed = sum(1 for result in results if result[1])
    failed = sum(1 for item, good, value, limit in results if verdict(item, good) == "FAIL")
    if args.report:
        with open(args.report, "w") as report:
            for item, good, value, limit in results:
                report.write(f"{verdict(item, good)}\t{item}\t{value}\t{limit}\n")
    print(f"{passed} passed, {len(results) - passed - failed} pending, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
