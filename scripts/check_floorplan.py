#!/usr/bin/env python3
"""Harbor-EQ floorplan check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import expand, read_lef_sizes, read_settings  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = LAYERS[:5]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
UNCOUNTED = re.compile(r"sg13g2_(fill|decap|antenna)")
NON_SCAN = re.compile(r"^sg13g2_dfrbpq?_\d+$")
EDGES = [("s_axis_", "west"), ("m_axis_", "east"), ("", "south")]


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "blockages": [], "partial": [], "special": [], "vias": {},
              "routed": set()}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = lambda values: [int(v) / units for v in values]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = scale(die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(nx) * int(sx)) / units, int(ny)))
    section = lambda name: re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    components = section("COMPONENTS")
    if components:
        for entry in components.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"].append((name, master, status, int(x) / units, int(y) / units, orient))
            elif entry.strip().startswith("-"):
                name, master = entry.split()[1:3]
                design["components"].append((name, master, "UNPLACED", None, None, None))
    pins = section("PINS")
    if pins:
        for entry in pins.group(1).split(";\n"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            design["pins"].append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                                   scale(place.groups()[1:]) if place else None, use.group(1) if use else "SIGNAL"))
    blockages = section("BLOCKAGES")
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                partial = re.search(r"PARTIAL\s+([\d.]+)", entry)
                soft = "SOFT" in entry or partial is not None
                if box:
                    design["blockages"].append((scale(box.groups()), soft))
                if box and partial:
                    design["partial"].append((scale(box.groups()), float(partial.group(1))))
    vias = section("VIAS")
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
                design["vias"][name.group(1)] = set(layers.groups()) if layers else set(re.findall(r"RECT\s+(\S+)", entry))
    special = section("SPECIALNETS")
    if special:
        wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\(\s*(\S+)\s+(\S+)[^)]*\)"
                          r"(?:\s+\(\s*(\S+)\s+(\S+)[^)]*\))?(?:\s+(?!NEW\b)(\w+))?")
        for entry in special.group(1).split(";"):
            net = re.match(r"\s*-\s+(\S+)", entry)
            if not net:
                continue
            for layer, width, x1, y1, x2, y2, via in wire.findall(entry):
                if via:
                    design["special"].append((net.group(1), "via:" + via, 0.0, [(x1, y1)]))
                if x2:
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["special"].append((net.group(1), layer, int(width) / units, [(x1, y1), (x2, y2)]))
    nets = section("NETS")
    if nets:
        design["routed"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1)))
    design["units"] = units
    return design


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sources", help="feed points written by the power grid stage")
    parser.add_argument("--config", help="sign-off configuration that must hold the same feed points")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    number = lambda key: float(settings[key])
    platform_dir = expand(settings["platform_dir"])
    sram_dir = expand(settings["sram_dir"])
    sizes = read_lef_sizes([f"{platform_dir}/lef/sg13g2_stdcell.lef",
                            f"{sram_dir}/lef/{settings['buffer_macro']}.lef", f"{sram_dir}/lef/{settings['matrix_macro']}.lef"])
    macro_masters = {settings["buffer_macro"], settings["matrix_macro"]}
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    check = Check()

    # Outline
    if not design["rows"]:
        check.item("outline", False, "no rows")
        sys.exit(1)
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + number("row_height"))
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = core_w / core_h
    check.item("outline", abs(aspect - number("core_aspect")) <= 0.01 * number("core_aspect"),
               f"core {core_w:.2f} x {core_h:.2f} um, aspect {aspect:.3f} (target {number('core_aspect')})")

    # Macros
    macros = []
    cell_area = 0.0
    cells = []
    unknown = set()
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in macro_masters or width > 100:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, master, status, orient, (x, y, x + width, y + height)))
        elif x is not None:
            cells.append((name, master, (x, y, x + width, y + height)))
            if not UNCOUNTED.match(master):
                cell_area += width * height
    check.item("cells known", not unknown, f"masters without a LEF: {sorted(unknown)}" if unknown else "every master has a LEF")
    check.item("macro count", len(macros) == 16, f"{len(macros)} macros")
    bad_orient = [m[0] for m in macros if m[3] not in ("N", "FS")]
    check.item("macro orientation", not bad_orient, f"not R0 or MX: {bad_orient}" if bad_orient else "all R0 or MX")
    loose = [m[0] for m in macros if m[2] not in ("FIXED", "FIRM")]
    check.item("macro status", not loose, f"not fixed: {loose}" if loose else "all fixed")
    outside = [m[0] for m in macros if m[4][0] < core[0] - 1e-6 or m[4][1] < core[1] - 1e-6
               or m[4][2] > core[2] + 1e-6 or m[4][3] > core[3] + 1e-6]
    check.item("macros in core", not outside, f"outside the core: {outside}" if outside else "all inside the core")
    clashes = [(a[0], b[0]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a[4], b[4])]
    check.item("macro overlap", not clashes, f"overlapping: {clashes}" if clashes else "none overlap")

    # Pin edges face a channel
    pin_halo = number("halo_pin_side")
    side_halo = number("halo_other_side")
    blind = []
    halos = []
    for name, master, status, orient, box in macros:
        if orient == "N":
            front = (box[0], box[1] - pin_halo - 1.0, box[2], box[1])
            halo = (box[0] - side_halo, box[1] - pin_halo, box[2] + side_halo, box[3] + side_halo)
        else:
            front = (box[0], box[3], box[2], box[3] + pin_halo + 1.0)
            halo = (box[0] - side_halo, box[1] - side_halo, box[2] + side_halo, box[3] + pin_halo)
        halos.append((name, halo))
        if front[1] < core[1] - 1e-6 or front[3] > core[3] + 1e-6 or any(overlaps(front, other[4]) for other in macros if other[0] != name):
            blind.append(name)
    check.item("pins face a channel", not blind, f"pin edge against a macro or the core edge: {blind}" if blind else "every pin edge faces a channel")

    # Utilization
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for n, m, s, o, b in macros)
    utilization = cell_area / (core_w * core_h - macro_area)
    target = number("core_utilization")
    tolerance = number("utilization_tolerance")
    # The outline is sized for the target on the routed cell area, to which the clock trees, repair, spares and
    # decap still add, so a placement may only not exceed it. The checklist measures the target on the final layout.
    check.item("utilization", utilization <= target + tolerance,
               f"{100 * utilization:.1f}% of {core_w * core_h - macro_area:.0f} um2 ({len(cells)} cells, "
               f"{cell_area:.0f} um2), at most {100 * (target + tolerance):.0f} at placement")

    # Keep-outs
    in_halo = []
    for name, master, box in cells:
        for macro, halo in halos:
            if overlaps(box, halo):
                in_halo.append((name, macro))
                break
    check.item("macro halos", not in_halo, f"{len(in_halo)} cells inside a halo, first {in_halo[:3]}" if in_halo else "no cell inside a halo")
    hard = [b for b, soft in design["blockages"] if not soft]
    blocked = [name for name, master, box in cells if any(overlaps(box, b) for b in hard)]
    check.item("placement blockages", not blocked, f"{len(blocked)} cells in a hard blockage" if blocked else
               f"no cell in {len(hard)} hard blockages")
    crowded = []
    for box, limit in design["partial"]:
        inside = 0.0
        for name, master, cell in cells:
            if overlaps(cell, box):
                inside += (min(cell[2], box[2]) - max(cell[0], box[0])) * (min(cell[3], box[3]) - max(cell[1], box[1]))
        density = 100 * inside / ((box[2] - box[0]) * (box[3] - box[1]))
        if density > limit + 10:
            crowded.append((box, round(density)))
    check.item("channel mouths", not crowded, f"filled beyond their limit: {crowded[:3]}" if crowded else
               f"{len(design['partial'])} mouths within 10 points of their density limit")
    unplaced = [c[0] for c in design["components"] if c[2] == "UNPLACED"]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced, first {unplaced[:3]}" if unplaced else "every instance placed")

    # Pin sides and layers
    die = design["die"]
    wrong_side = []
    wrong_layer = []
    signal_pins = [p for p in design["pins"] if p[3] not in ("POWER", "GROUND")]
    for name, layer, place, use in signal_pins:
        edge = next(e for prefix, e in EDGES if name.startswith(prefix))
        if place is None:
            wrong_side.append((name, "unplaced"))
            continue
        x, y = place
        actual = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        if actual != edge:
            wrong_side.append((name, actual))
        if layer not in SIGNAL_LAYERS:
            wrong_layer.append((name, layer))
    check.item("pin sides", not wrong_side and signal_pins, f"{len(wrong_side)} on the wrong edge, first {wrong_side[:4]}" if wrong_side
               else f"{len(signal_pins)} signal pins on their edges")
    check.item("pin layers", not wrong_layer, f"pins above Metal5: {wrong_layer[:4]}" if wrong_layer else "all signal pins on Metal1 to Metal5")
    supply = [p for p in design["pins"] if p[3] in ("POWER", "GROUND")]
    bad_supply = [p for p in supply if p[1] != "TopMetal1"]
    check.item("supply pins", supply and not bad_supply, f"not on TopMetal1: {bad_supply[:3]}" if bad_supply else
               f"{len(supply)} supply pins on TopMetal1")

    # Routing layers in the settings and the layout
    def layer_range(text):
        low, high = text.split("-")
        return LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
    signal = layer_range(settings["signal_layers"]) + layer_range(settings["clock_layers"])
    check.item("routing layer settings", set(signal) <= set(SIGNAL_LAYERS),
               f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}")
    check.item("grid layer settings", set(settings["grid_layers"]) == GRID_LAYERS, f"grid on {' '.join(settings['grid_layers'])}")
    grid_layers = {s[1] for s in design["special"] if not s[1].startswith("via:")}
    via_layers = set()
    for s in design["special"]:
        if s[1].startswith("via:"):
            via_layers |= design["vias"].get(s[1][4:], set())
    check.item("grid layers", grid_layers and grid_layers <= GRID_LAYERS and "TopMetal2" not in via_layers and "TopVia2" not in via_layers,
               f"grid wires on {sorted(grid_layers)}, vias reach {sorted(l for l in via_layers if 'Metal' in l)}")
    high = design["routed"] & {"TopMetal1", "TopMetal2"}
    check.item("signal routing", not high, f"signal wires on {sorted(high)}" if high else
               f"signal wires on {sorted(design['routed']) or 'no layer yet'}")

    # Metal5 share over the standard cells
    units = design["units"]
    for net in ("VDD", "VSS"):
        widths = [s[2] for s in design["special"] if s[0] == net and s[1] == "Metal5" and s[2] > 1.0]
        straps = [s for s in design["special"] if s[0] == net and s[1] == "Metal5" and s[2] > 1.0
                  and len(s[3]) == 2 and s[3][0][1] == s[3][1][1]]
        rows_y = sorted({round(int(s[3][0][1]) / units, 2) for s in straps})
        share = (sum(widths) / len(widths)) / ((rows_y[-1] - rows_y[0]) / (len(rows_y) - 1)) if len(rows_y) > 1 else 0.0
        check.item(f"Metal5 share {net}", 0.17 <= share <= 0.23, f"{100 * share:.1f}% over {len(rows_y)} straps")

    # Feed points
    if args.sources:
        text = open(args.sources).read()
        for net in ("VDD", "VSS"):
            match = re.search(rf"sources\.{net}\s*=\s*\[(.*)\]", text)
            points = re.findall(r"\[\"(\w+)\",\s*([-\d.]+),\s*([-\d.]+)\]", match.group(1)) if match else []
            rows_ok = sorted({round((float(p[2]) - die[1]) / (die[3] - die[1]), 3) for p in points}) == [0.25, 0.75]
            on_strap = all(any(s[0] == net and s[1] == "TopMetal1" and
                               abs(int(s[3][0][0]) / units - float(p[1])) <= s[2] / 2 for s in design["special"] if s[3])
                           for p in points)
            check.item(f"feed points {net}", len(points) == 6 and rows_ok and on_strap and all(p[0] == "TopMetal1" for p in points),
                       f"{len(points)} points, at a quarter and three quarters of the height: {rows_ok}, on a strap: {on_strap}")

        if args.config:
            config = open(args.config).read()
            same = all(re.search(rf"^sources\.{net}\s*=.*$", text, re.M) and
                       re.search(rf"^sources\.{net}\s*=.*$", text, re.M).group(0) ==
                       (re.search(rf"^sources\.{net}\s*=.*$", config, re.M) or [None])[0]
                       for net in ("VDD", "VSS"))
            check.item("feed points in the sign-off configuration", same, args.config)

    # Scan
    plain = [c for c in design["components"] if NON_SCAN.match(c[1])]
    scan = [c for c in design["components"] if re.match(r"^sg13g2_sdf", c[1])]
    check.item("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops"
               + (f", first {plain[0][0]}" if plain else ""))
    print("check_floorplan: note: scan chains are not traced here until they are stitched", flush=True)

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)", flush=True)
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
