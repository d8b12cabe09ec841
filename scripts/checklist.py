#!/usr/bin/env python3
# Tape-out checklist of the block

import argparse
import hashlib
import json
import math
import os
import re
import sys

import numpy as np
import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import read_settings  # noqa: E402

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
SPARE_TYPES = ["sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_inv_4", "sg13g2_buf_4", "sg13g2_a21oi_2", "sg13g2_mux2_2",
               "sg13g2_dfrbpq_1"]
SPARE_TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_CLOCK = "core_clk"
PIN_SIDES = [("s_axis_", "west", "Metal3"), ("m_axis_", "east", "Metal3"), ("", "south", "Metal2")]
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}

# Layers of the kit's density deck: GDS layers that count, those taken off, and the deck's keys of the global range,
# the window range and the window size
DENSITY_LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w"),
    ("GatPoly", [(5, 0), (5, 22)], [], ("GFil_g", None), None, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], ("M1_j", "M1_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], ("TM1_c", "TM1_d"), None, None),
]
TOPMETAL2 = [(133, 0), (134, 0), (134, 22)]

# Sign-off checks whose results the checklist takes, and the file each judges
SIGNOFF_CHECKS = [("antennas", "antenna", "def"), ("DRC", "drc", "gds"), ("LVS", "lvs", "gds")]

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
    design = {"rows": [], "components": {}, "pins": {}, "pin_places": {}, "blockages": [], "nets": {}, "special_layers": set()}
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
            x = y = orient = None
            if "+" in words:
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in words:
                        at = words.index(status)
                        x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            design["components"][name.replace("\\", "")] = {"master": master, "x": x, "y": y, "orient": orient}
        elif section == "PINS":
            name = words[1].replace("\\", "")
            net = words[words.index("NET") + 1].replace("\\", "") if "NET" in words else name
            design["pins"][name] = net
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            design["pin_places"][name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(re.findall(r"\+\s*LAYER\s+(\S+)", statement)),
                "places": [(float(x), float(y)) for x, y in
                           re.findall(r"(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]}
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


def footprint(component, master, units):
    x, y = component["x"] / units, component["y"] / units
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    xs = [x for x, _, _, _ in design["rows"]] + [x + count * step for x, _, count, step in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]] + [y + 3.78 for _, y, _, _ in design["rows"]]
    return (min(xs), min(ys), max(xs), max(ys))


def measure_cells(design, masters):
    units = design["units"]
    components = design["components"]
    area = {"cell": 0.0, "decap": 0.0, "fill": 0.0}
    boxes = {"decap": []}
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            continue
        x, y = component["x"] / units, component["y"] / units
        area[kind(component["master"])] += master["width"] * master["height"]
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
    core = core_box(design)
    macros = {name: footprint(component, masters[component["master"]], units) for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"}
    macro_area = sum(max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
                     for box in macros.values())
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = area["cell"] / free
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% ({area['cell']:.0f} um2 of cells without fill and decap in {free:.0f} um2, "
          f"the core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um less {len(macros)} macros)",
          f"{100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")

    # Decap share of the cell area and the largest square of rows without decap
    share = area["decap"] / area["cell"]
    check("decap share", share >= DECAP_SHARE, f"{100 * share:.2f}% of {area['cell']:.0f} um2", f">= {100 * DECAP_SHARE:.0f}%")
    rows, covered = rows_mask(design, 1.0, boxes["decap"])
    side = largest_square(rows & ~covered)
    check("largest square of rows without decap", side < DECAP_SQUARE_UM, f"{side} um", f"< {DECAP_SQUARE_UM:.0f} um")

    # Keep-outs: no cell on a macro or in a placement blockage
    keepouts = np.array([[value / units for value in box] for box in design["blockages"]] + list(macros.values())).reshape(-1, 4)
    cells = np.array([footprint(component, masters[component["master"]], units) for name, component in design["components"].items()
                      if name not in macros and component["x"] is not None]).reshape(-1, 4)
    inside = np.zeros(len(cells), dtype=bool)
    for x0, y0, x1, y1 in keepouts:
        inside |= (cells[:, 0] < x1 - 1e-3) & (x0 < cells[:, 2] - 1e-3) & (cells[:, 1] < y1 - 1e-3) & (y0 < cells[:, 3] - 1e-3)
    check("cells inside keep-outs", not inside.any(), f"{int(inside.sum())} of {len(cells)} cells overlap the {len(macros)} macros "
          f"or the {len(design['blockages'])} placement blockages", "0")


# Spare clusters: a spare is free while its inputs stay on its own cluster's tie nets and its outputs are open
# The flop's clock stays on the tree, so a clock pin that reaches the clock port counts as free. A tie cell is free
# while its net reaches nothing outside its cluster.
def spare_free(netlist, masters, name, ties):
    pins = masters[netlist.master(name)]["pins"]
    for pin, direction in pins.items():
        net = netlist.net_of.get((name, pin))
        if direction == "OUTPUT":
            if net is not None and any(other != (name, pin) for other in netlist.nets[net]["pins"]):
                return False
        elif direction == "INPUT":
            if net in ties:
                continue
            if pin == "CLK" and net is not None and netlist.clock_root(name, pin) == SPARE_CLOCK:
                continue
            return False
    return True


def farthest_row_point(design, sites):
    sample = 10.0
    rows10, _ = rows_mask(design, sample, [])
    lines, columns = np.nonzero(rows10)
    points = np.stack([design["die"][0] + (columns + 0.5) * sample, design["die"][1] + (lines + 0.5) * sample], axis=1)
    farthest = 0.0
    for start in range(0, len(points), 4096):
        part = points[start:start + 4096]
        distance = np.sqrt(((part[:, None, :] - sites[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        farthest = max(farthest, float(distance.max()))
    return farthest


def check_spares(design, masters):
    units = design["units"]
    netlist = Netlist(design, masters)

    # Sort the spares by cluster and find each cluster's tie nets
    clusters = {}
    for name in design["components"]:
        found = re.match(r"spare_(\d+)_", name)
        if found:
            clusters.setdefault(found.group(1), []).append(name)
    spares = []
    for cluster, names in clusters.items():
        ties = {netlist.net_of.get((name, SPARE_TIES[netlist.master(name)])) for name in names if netlist.master(name) in SPARE_TIES}
        ties.discard(None)
        prefix = f"spare_{cluster}_"
        for name in names:
            component = design["components"][name]
            master = netlist.master(name)
            if master in SPARE_TIES:
                net = netlist.net_of.get((name, SPARE_TIES[master]))
                free = net is None or all(inst.startswith(prefix) for inst, _ in netlist.nets[net]["pins"])
            else:
                free = spare_free(netlist, masters, name, ties)
            spares.append({"name": name, "cluster": cluster, "master": master, "free": free,
                           "place": (component["x"] / units, component["y"] / units)})

    # Share of the instances and pitch of the clusters that keep a free gate or flop
    instances = sum(1 for component in design["components"].values() if kind(component["master"]) != "fill")
    free = [spare for spare in spares if spare["free"]]
    used = len(spares) - len(free)
    check("spare share of instances", instances and len(free) / instances >= SPARE_SHARE,
          f"{len(free)} free of {instances}, {100 * len(free) / max(instances, 1):.2f}%, {used} used", f">= {100 * SPARE_SHARE:.0f}%")
    open_clusters = {spare["cluster"] for spare in free if spare["master"] not in SPARE_TIES}
    centres = []
    for cluster in sorted(open_clusters):
        places = [spare["place"] for spare in free if spare["cluster"] == cluster]
        centres.append([sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)])
    if not centres:
        check("spare pitch", False, f"no cluster with a free gate or flop among {len(clusters)}", f"<= {SPARE_PITCH_UM:.0f} um")
    else:
        farthest = farthest_row_point(design, np.array(centres))
        pitch = farthest * math.sqrt(2)
        check("spare pitch", pitch <= SPARE_PITCH_UM, f"{pitch:.1f} um from {len(centres)} clusters with a free gate or flop, "
              f"farthest row point {farthest:.1f} um", f"<= {SPARE_PITCH_UM:.0f} um")

    # Count, share and pitch of each cell type
    for master in SPARE_TYPES:
        places = [spare["place"] for spare in free if spare["master"] == master]
        taken = sum(1 for spare in spares if spare["master"] == master and not spare["free"])
        value = f"{len(places)} free, {taken} used, {100 * len(places) / max(instances, 1):.3f}% of instances"
        if not places:
            check(f"spare {master} pitch", False, value + ", no free spare", f"<= {SPARE_PITCH_UM:.0f} um")
            continue
        farthest = farthest_row_point(design, np.array(places))
        pitch = farthest * math.sqrt(2)
        check(f"spare {master} pitch", pitch <= SPARE_PITCH_UM, value + f", {pitch:.1f} um, farthest row point {farthest:.1f} um",
              f"<= {SPARE_PITCH_UM:.0f} um")


# Pin sides and layers, macro orientation and the macros' own keep-outs
def check_floorplan(design, masters, settings):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    wrong_side, wrong_layer = [], []
    signals = 0
    for name, pin in design["pin_places"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {"TopMetal1"}:
                wrong_layer.append((name, " ".join(sorted(pin["layers"]))))
            continue
        signals += 1
        side, layer = next((side, layer) for prefix, side, layer in PIN_SIDES if name.startswith(prefix))
        sides = {"west" if x / units <= x0 + 1 else "east" if x / units >= x1 - 1 else "south" if y / units <= y0 + 1
                 else "north" if y / units >= y1 - 1 else "inside" for x, y in pin["places"]}
        if sides != {side}:
            wrong_side.append((name, " ".join(sorted(sides)) or "unplaced"))
        if pin["layers"] != {layer}:
            wrong_layer.append((name, " ".join(sorted(pin["layers"]))))
    check("pin sides", signals and not wrong_side, f"{signals - len(wrong_side)} of {signals} signal pins on their edge"
          + (f", first off it {wrong_side[:3]}" if wrong_side else ""), "s_axis_ west, m_axis_ east, the rest south")
    check("pin layers", signals and not wrong_layer, f"{len(wrong_layer)} pins off their layer"
          + (f", first {wrong_layer[:3]}" if wrong_layer else ""), "west and east Metal3, south Metal2, supplies TopMetal1")

    # Macros in R0 or MX, each inside a keep-out of the halo widths, cut at the core's edge
    pin_halo, side_halo = float(settings["halo_pin_side"]), float(settings["halo_other_side"])
    core = core_box(design)
    blockages = [[value / units for value in box] for box in design["blockages"]]
    orientations = {}
    bare = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        orientations[name] = component["orient"]
        left, bottom, right, top = footprint(component, master, units)
        below = pin_halo if component["orient"] == "N" else side_halo
        above = pin_halo if component["orient"] == "FS" else side_halo
        halo = (max(core[0], left - side_halo), max(core[1], bottom - below), min(core[2], right + side_halo), min(core[3], top + above))
        if not any(b[0] <= halo[0] + 1e-3 and b[1] <= halo[1] + 1e-3 and halo[2] <= b[2] + 1e-3 and halo[3] <= b[3] + 1e-3
                   for b in blockages):
            bare.append(name)
    wrong = sorted(name for name, orient in orientations.items() if orient not in MACRO_ORIENTATIONS)
    counts = ", ".join(f"{sum(1 for o in orientations.values() if o == orient)} in {label}" for orient, label in MACRO_ORIENTATIONS.items())
    check("macro orientation", orientations and not wrong, f"{len(orientations)} macros, {counts}"
          + (f", {len(wrong)} otherwise, first {wrong[0]} in {orientations[wrong[0]]}" if wrong else ""), "R0 or MX")
    check("macro keep-outs", orientations and not bare, f"{len(orientations) - len(bare)} of {len(orientations)} macros inside "
          f"their keep-out" + (f", first without {bare[0]}" if bare else ""), f"{pin_halo:g} um on the pin edge, {side_halo:g} um elsewhere")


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

    def mux_scan_flops(self, enable_nets):
        """Flops without a scan input whose D comes from a mux2 selected by the scan enable: {mux: flop}."""
        flops = {}
        for inst, component in self.components.items():
            if not component["master"].startswith("sg13g2_mux2") or self.net_of.get((inst, "S")) not in enable_nets:
                continue
            loads = self.loads(self.net_of.get((inst, "X")))
            if len(loads) != 1 or loads[0][0] == "PIN" or loads[0][1] != "D":
                continue
            flop = loads[0][0]
            pins = self.masters[self.master(flop)]["pins"]
            if "Q" in pins and "SCD" not in pins:
                flops[inst] = flop
        self.scan_muxes = flops
        return flops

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
                if pin == "A1" and inst in getattr(self, "scan_muxes", {}):
                    found.append((self.scan_muxes[inst], "D", parity))
                    continue
                output, flip = self.pass_output(inst, pin)
                if output and (inst, output) in self.net_of:
                    queue.append((self.net_of[(inst, output)], parity ^ flip))
        return found


def check_scan(design, masters):
    netlist = Netlist(design, masters)
    scan_flops = {name for name, component in design["components"].items() if "SCD" in masters[component["master"]]["pins"]}

    # Nets of the scan enable tree, through buffers and inverters
    enable_nets = set()
    nets = [design["pins"]["test_scan_en"]]
    while nets:
        net = nets.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets.add(net)
        for inst, pin in netlist.loads(net):
            if inst != "PIN":
                output, _ = netlist.pass_output(inst, pin)
                if output:
                    nets.append(netlist.net_of.get((inst, output)))

    # A flop without a scan input joins the chains through a scan multiplexer on its D
    scan_muxes = netlist.mux_scan_flops(enable_nets)
    scan_flops |= set(scan_muxes.values())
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
            if pin == "SCE" or (pin == "S" and inst in scan_muxes):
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


# Read the density rules as the deck does: the default values, and the kit's own where it gives them
def deck_rules(paths):
    rules = {}
    for path in paths:
        rules.update(json.load(open(path))["drc_rules"])
    return rules


def window_starts(low, high, size, step):
    """Lower edges of the deck's windows along one axis, in database units.

    The deck steps its windows from the low edge and adds one that ends on the high edge where the stepped row falls
    short of it. It drops every window that leaves the chip, so an axis shorter than a window has none."""
    length = high - low
    if length < size:
        return []
    count = 1 + (length - size) // step
    starts = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        starts.append(high - size)
    return starts


def layer_area(layout, top, pairs, box):
    region = db.Region()
    for pair in pairs:
        index = layout.find_layer(*pair)
        if index is not None:
            region += db.Region(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region.merged() & db.Region(box)


# Measure each layer on a grid cut at every window edge, so that the windows' areas are sums of its cells
def densities(path, rules):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(189, 0)
    chip = db.Region(top.shapes(boundary)) if boundary is not None else db.Region(top.bbox())
    die = chip.bbox()
    found = {"die": ((die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu), chip.area() * dbu * dbu)}
    for name, pairs, slits, _, window, width in DENSITY_LAYERS + [("TopMetal2", TOPMETAL2, [], None, None, None)]:
        # Cut a layer without a window rule on the metal windows' grid too, which bounds each region's size
        size = int(round(float(rules[width or "MFil_h_w"]) / dbu))
        step = size // 2
        xs = window_starts(die.left, die.right, size, step)
        ys = window_starts(die.bottom, die.top, size, step)
        cuts_x = sorted({die.left, die.right} | set(xs) | {x + size for x in xs})
        cuts_y = sorted({die.bottom, die.top} | set(ys) | {y + size for y in ys})
        areas = np.zeros((len(cuts_y) - 1, len(cuts_x) - 1))
        for line in range(len(cuts_y) - 1):
            for column in range(len(cuts_x) - 1):
                box = db.Box(cuts_x[column], cuts_y[line], cuts_x[column + 1], cuts_y[line + 1])
                region = layer_area(layout, top, pairs, box)
                if slits:
                    region -= layer_area(layout, top, slits, box)
                areas[line, column] = region.area() * dbu * dbu
        windows = []
        for x in xs if window else []:
            for y in ys:
                a, b = cuts_x.index(x), cuts_x.index(x + size)
                c, d = cuts_y.index(y), cuts_y.index(y + size)
                windows.append((areas[c:d, a:b].sum() / (size * dbu) ** 2, x * dbu, y * dbu))
        found[name] = (areas.sum(), windows, size * dbu, step * dbu)
    return found


def check_density(database_gds, final_gds, rules):
    database = densities(database_gds, rules)
    final = densities(final_gds, rules)
    die, chip_area = final["die"]
    for name, _, _, (low_key, high_key), window, width in DENSITY_LAYERS:
        low, high = float(rules[low_key]), float(rules[high_key]) if high_key else 1.0
        area, windows, size, step = final[name]
        share = area / chip_area
        before = database[name][0] / database["die"][1]
        check(f"density {name}", low <= share <= high, f"{100 * share:.1f}% of the chip ({100 * before:.1f}% in the database)",
              f"{100 * low:.0f}% to {100 * high:.0f}%")
        if not window:
            continue
        low, high = float(rules[window[0]]), float(rules[window[1]])
        limit = f"{100 * low:.0f}% to {100 * high:.0f}% in every {size:.0f} um window"
        if not windows:
            check(f"density windows {name}", True, f"no {size:.0f} um window fits the {die[2] - die[0]:.2f} x "
                  f"{die[3] - die[1]:.2f} um chip", limit)
            continue
        least, most = min(windows), max(windows)
        outside = [w for w in windows if not low <= w[0] <= high]
        edges = sum(1 for w in windows if abs(w[1] + size - die[2]) < 1e-6 or abs(w[2] + size - die[3]) < 1e-6)
        check(f"density windows {name}", not outside,
              f"{len(windows)} windows at a {step:.0f} um step, {edges} of them on the east or north edge; lowest "
              f"{100 * least[0]:.1f}% at ({least[1]:.2f}, {least[2]:.2f}), highest {100 * most[0]:.1f}% at ({most[1]:.2f}, {most[2]:.2f})"
              + (f"; {len(outside)} outside, first at ({outside[0][1]:.2f}, {outside[0][2]:.2f})" if outside else ""), limit)
    shapes = final["TopMetal2"][0]
    check("nothing on TopMetal2", shapes == 0, f"{shapes:.1f} um2", "0, the layer is the chip's")


def check_clocks(path):
    text = open(path).read()
    found = re.search(r"func_slow\s+macro clock pins lead the core_clk registers by (-?[0-9.]+) ns", text)
    if not found:
        check("macro clock lead at the slow corner", False, "not in the clock report", f"{MACRO_LEAD_NS[0]} to {MACRO_LEAD_NS[1]} ns")
        return
    lead = float(found.group(1))
    check("macro clock lead at the slow corner", MACRO_LEAD_NS[0] <= lead <= MACRO_LEAD_NS[1], f"{lead:.3f} ns",
          f"{MACRO_LEAD_NS[0]} to {MACRO_LEAD_NS[1]} ns")


# Take antennas, DRC and LVS from the sign-off run, which must have judged these same files
def check_signoff(path, files):
    run = json.load(open(path))
    name = f"{path} (signoff {run.get('version', '?')}, SIGNOFF {run.get('verdict', '?')})"
    digests = {}
    for kind, file in files.items():
        with open(file, "rb") as stream:
            digests[kind] = hashlib.file_digest(stream, "sha256").hexdigest()
    for item, check_name, kind in SIGNOFF_CHECKS:
        result = run.get("checks", {}).get(check_name)
        limit = f"sign-off {check_name} passes, or fails only on rows of signoff/pending"
        if digests[kind] not in run.get("inputs", {}).values():
            check(f"sign-off {item}", False, f"{name} did not judge this {files[kind]}", limit)
            continue
        if not result:
            check(f"sign-off {item}", False, f"{name} has no {check_name} check", limit)
            continue

        # Rows of the pending list that matched nothing are the run's configuration, not the layout
        failing = [entry for entry in result.get("items", []) if entry.get("status") != "pass"]
        stale = [entry["name"] for entry in failing if entry["name"].startswith("pending/")]
        pending = [entry["name"] for entry in failing if entry.get("pending") and not entry["name"].startswith("pending/")]
        real = [entry["name"] for entry in failing if not entry.get("pending") and not entry["name"].startswith("pending/")]
        passed = result.get("status") == "pass" or (failing and not real)
        value = f"{check_name} {result.get('status')} in {name}"
        if pending:
            value += f"; pending {' '.join(pending)}"
        if stale:
            value += f"; {len(stale)} pending rows without a miss"
        if real:
            value += f"; failing {' '.join(real[:4])}"
        check(f"sign-off {item}", passed, value, limit)


def main():
    parser = argparse.ArgumentParser(description="Measure the block's layout targets that sign-off leaves out")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--database-gds", required=True, help="the final database streamed without fill")
    parser.add_argument("--gds", required=True, help="the final GDS with fill")
    parser.add_argument("--clocks", required=True, help="clock report of the final database")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run on this layout")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the layout's settings, for the macro halos")
    parser.add_argument("--deck-rules", action="append", help="rule values of the density deck, the kit's own last")
    parser.add_argument("--report", help="file for the results")
    parser.add_argument("--pending", help="pending list, whose checklist_ITEM rows mark a miss as known")
    args = parser.parse_args()
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout")
    rule_files = args.deck_rules or [f"{decks}/tech/drc/rule_decks/sg13g2_tech_default.json",
                                     f"{decks}/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]

    steps = [
        ("rows", lambda: check_rows(design, masters)),
        ("spares", lambda: check_spares(design, masters)),
        ("floorplan", lambda: check_floorplan(design, masters, read_settings(args.settings))),
        ("scan", lambda: check_scan(design, masters)),
        ("layers", lambda: check_layers(design)),
        ("clocks", lambda: check_clocks(args.clocks)),
        ("density", lambda: check_density(args.database_gds, args.gds, deck_rules(rule_files))),
        ("sign-off", lambda: check_signoff(args.signoff_report, {"def": args.def_file, "gds": args.gds})),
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
