#!/usr/bin/env python3
"""Harbor-EQ floorplan."""

import argparse
import json
import math
import os
import re
import sys


def log(message):
    print(f"floorplan: {message}", flush=True)


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name, braced, plain in re.findall(r"^\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", text, re.M):
        settings.setdefault(name, braced.split() if braced else plain)
    return settings


def expand(path):
    path = path.replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    return path.replace("$::env(PDK_ROOT)", os.environ["PDK_ROOT"])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
        msb = lsb = None
        if width:
            msb, lsb = map(int, re.findall(r"\d+", width))
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                ports.append((name, direction))
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports.append((f"{name}[{bit}]", direction))
    instances = []
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            instances.append((master, name.lstrip("\\")))
    return ports, instances


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 3)


def bank_order(names):
    def key(name):
        numbers = [int(n) for n in re.findall(r"\d+", name)]
        return (numbers[-1] if numbers else 0, name)
    return sorted(names, key=key)


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--netlist")
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area in um2 in place of the netlist's, for a stand-in netlist")
    parser.add_argument("--out", default="build/pnr/floorplan_data.tcl")
    parser.add_argument("--summary", default="build/pnr/floorplan.json")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    number = lambda key: float(settings[key])
    netlist = args.netlist or os.environ.get("PNR_NETLIST") or settings["netlist"]
    buffer_macro = settings["buffer_macro"]
    matrix_macro = settings["matrix_macro"]
    sram_dir = expand(settings["sram_dir"])
    platform_dir = expand(settings["platform_dir"])
    lefs = [f"{platform_dir}/lef/sg13g2_stdcell.lef",
            f"{sram_dir}/lef/{buffer_macro}.lef", f"{sram_dir}/lef/{matrix_macro}.lef"]
    sizes = read_lef_sizes(lefs)
    site = number("site_width")
    row = number("row_height")

    # Read the netlist
    log(f"reading {netlist}")
    ports, instances = read_netlist(netlist, settings["design"])
    twins = dict(zip(settings["scan_twins"][0::2], settings["scan_twins"][1::2]))
    cell_area = 0.0
    unit_area = {}
    scan_delta = 0.0
    flops = 0
    buffers, matrices = [], []
    for master, name in instances:
        if master == buffer_macro:
            buffers.append(name)
        elif master == matrix_macro:
            matrices.append(name)
        elif master in sizes:
            width, height = sizes[master]
            area = width * height
            cell_area += area
            if master in twins:
                flops += 1
                scan_width, scan_height = sizes[twins[master]]
                scan_delta += scan_width * scan_height - area
                area = scan_width * scan_height
            unit_area[unit_of(name)] = unit_area.get(unit_of(name), 0.0) + area
        else:
            sys.exit(f"floorplan: no LEF for {master} ({name})")
    if len(buffers) != 8 or len(matrices) != 8:
        sys.exit(f"floorplan: expected 8 buffer and 8 matrix banks, found {len(buffers)} and {len(matrices)}")
    log(f"{len(instances)} instances, {flops} flops, cell area {cell_area:.0f} um2, scan adds {scan_delta:.0f} um2")

    # Size the core
    placed_area = (args.cell_area if args.cell_area else cell_area) + scan_delta
    buffer_w, buffer_h = sizes[buffer_macro]
    matrix_w, matrix_h = sizes[matrix_macro]
    macro_area = 8 * buffer_w * buffer_h + 8 * matrix_w * matrix_h
    core_area = placed_area / number("core_utilization") + macro_area
    height = snap(math.sqrt(core_area / number("core_aspect")), row)
    width = snap(height * number("core_aspect"), site)
    # A stated outline takes the place of the one sized from the netlist
    if "core_width" in settings and "core_height" in settings and not args.cell_area:
        log(f"outline sized from the netlist {width:.2f} x {height:.2f} um, stated {number('core_width'):.2f} x {number('core_height'):.2f} um")
        width, height = number("core_width"), number("core_height")
        if abs(width / site - round(width / site)) > 1e-6 or abs(height / row - round(height / row)) > 1e-6:
            sys.exit(f"floorplan: the stated core {width} x {height} um is not a whole number of sites and rows")
    margin_x = snap_up(number("core_margin"), site)
    margin_y = snap_up(number("core_margin"), row)
    utilization = placed_area / (width * height - macro_area)
    log(f"core {width:.2f} x {height:.2f} um, macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%")

    # Place the buffer column along the west edge
    channel = number("buffer_channel")
    south = number("south_strip")

    # Keep every macro edge off the Metal5 straps
    # A strap across a macro's edge gets one via array inside the macro and one outside, which touch and
    # break the cut spacing of Via4. The straps of the two nets stand a row apart, every Metal5 pitch.
    strap_pitch = number("metal5_pitch")
    strap_reach = number("metal5_width") / 2 + number("strap_edge_clearance")
    straps = [row / 2, row / 2 + row]

    def clear(y, h):
        for edge in (y, y + h):
            for centre in straps:
                offset = (edge - centre) % strap_pitch
                if min(offset, strap_pitch - offset) < strap_reach:
                    return False
        return True

    def clear_up(y, h):
        while not clear(y, h):
            y = round(y + row, 3)
        return y

    def clear_down(y, h):
        while not clear(y, h):
            y = round(y - row, 3)
        return y

    def stack(bottom):
        placed, gaps, y = [], [], clear_up(bottom, buffer_h)
        for pair, (lower, upper) in enumerate(zip(*[iter(bank_order(buffers))] * 2)):
            upper_y = clear_up(snap_up(y + buffer_h + channel, row), buffer_h)
            placed += [(lower, 0.0, y, "MX", buffer_w, buffer_h), (upper, 0.0, upper_y, "R0", buffer_w, buffer_h)]
            gaps.append(("buffer", pair, 0.0, y + buffer_h, buffer_w, upper_y))
            y = clear_up(snap_up(upper_y + buffer_h, row), buffer_h)
        return placed, gaps, round(upper_y + buffer_h, 3)

    # The ingress feeds the estimator sample by sample, so both sit below the column, which stands at the top edge.
    macros, channels, column_top = stack(0.0)
    below = snap_down(height - column_top, row)
    macros, channels, column_top = stack(below)
    while column_top > height:
        below = round(below - row, 3)
        macros, channels, column_top = stack(below)
    log(f"buffer column from y {below:.2f} to {column_top:.2f}")
    channel_of = {}
    for index, macro in enumerate(macros):
        channel_of[macro[0]] = f"buffer_{index // 2}"

    # Place the matrix banks in two columns of four rows
    # Widen the street west of the bank columns until the west and centre zones are as full as the east one.
    # A stand-in without the units' names keeps the least street.
    east_units = unit_area.get("u_fir", 0.0)
    scale = placed_area / (cell_area + scan_delta)
    street = number("west_street")
    if east_units:
        free = width * height - macro_area
        east_share = east_units * scale / placed_area
        east_w = east_share * free / height
        street = max(street, width - east_w - number("zone_spacing") - buffer_w - 2 * matrix_w - number("matrix_column_gap"))
    left_x = snap_up(buffer_w + street, site)
    log(f"street west of the bank columns {left_x - buffer_w:.2f} um wide")
    gap = number("matrix_column_gap")
    right_x = snap_up(left_x + matrix_w + gap, site)
    east_x = snap_up(right_x + matrix_w + number("zone_spacing"), site)
    row4 = clear_up(snap_up(south, row), matrix_h)
    row1 = clear_down(snap_down(height - matrix_h, row), matrix_h)
    lane_channel = (row1 - row4 - 3 * matrix_h) / 2
    row_gap = snap_up(number("matrix_row_gap"), row)
    row3 = snap_down(row4 + matrix_h + lane_channel - row_gap / 2, row)
    row2 = clear_up(snap_up(row3 + matrix_h + row_gap, row), matrix_h)
    while not clear(row3, matrix_h):
        row3 = round(row3 - row, 3)
        row2 = clear_up(snap_up(row3 + matrix_h + row_gap, row), matrix_h)
    rows = [(row1, "R0"), (row2, "MX"), (row3, "R0"), (row4, "MX")]
    ordered = bank_order(matrices)
    # Banks 0 to 3 face the north lane channel and banks 4 to 7 the south one.
    for bank, name in enumerate(ordered):
        row_y, orient = rows[(bank // 4) * 2 + (bank % 4) // 2]
        x = left_x if bank % 2 == 0 else right_x
        macros.append((name, x, row_y, orient, matrix_w, matrix_h))
        channel_of[name] = "lane_north" if bank < 4 else "lane_south"
    channels.append(("lane", "north", left_x, row2 + matrix_h, right_x + matrix_w, row1))
    channels.append(("lane", "south", left_x, row4 + matrix_h, right_x + matrix_w, row3))
    log(f"lane channels {row1 - row2 - matrix_h:.1f} and {row3 - row4 - matrix_h:.1f} um tall, east zone from x {east_x:.2f}")
    if column_top > height or east_x > width - 100 or lane_channel < 50:
        sys.exit(f"floorplan: a {width:.0f} x {height:.0f} um core cannot hold the buffer column, the two bank columns and the east zone")

    # Derive the keep-outs
    pin_halo = number("halo_pin_side")
    side_halo = number("halo_other_side")
    halos = []
    for name, x, y, orient, w, h in macros:
        below_halo = pin_halo if orient == "R0" else side_halo
        above_halo = pin_halo if orient == "MX" else side_halo
        box = (max(0.0, x - side_halo), max(0.0, y - below_halo),
               min(width, x + w + side_halo), min(height, y + h + above_halo))
        halos.append(box)
    depth = number("mouth_depth")
    mouths = []
    for kind, label, x1, y1, x2, y2 in channels:
        if kind == "buffer":
            mouths.append((x2 - depth, y1, x2, y2))
        else:
            mouths.append((x1, y1, x1 + depth, y2))
            mouths.append((x2 - depth, y1, x2, y2))
    # Keep the gap between the matrix columns free where rows 2 and 3 stand nearly back to back.
    mouths.append((left_x + matrix_w, row3, right_x, row2 + matrix_h))

    # Place the pins by edge
    pitch = number("pin_pitch")
    west = [p for p, d in ports if p.startswith("s_axis_")]
    east = [p for p, d in ports if p.startswith("m_axis_")]
    clocks = [p for p, d in ports if p in ("reg_clk", "reg_rst_n", "core_clk", "core_rst_n")]
    south_pins = [p for p, d in ports if p.startswith("reg_") and p not in clocks] + clocks + \
                 [p for p, d in ports if p.startswith("test_")]
    other = [p for p, d in ports if p not in west + east + south_pins]
    if other:
        sys.exit(f"floorplan: no edge for ports {other}")
    pins = []
    west_centre = (south + below) / 2
    for i, name in enumerate(west):
        pins.append((name, "west", west_centre + (i - (len(west) - 1) / 2) * pitch))
    for i, name in enumerate(east):
        pins.append((name, "east", height / 2 + (i - (len(east) - 1) / 2) * pitch))
    south_centre = left_x + matrix_w + gap / 2
    for i, name in enumerate(south_pins):
        pins.append((name, "south", south_centre + (i - (len(south_pins) - 1) / 2) * pitch))

    # Write the floorplan data for the floorplan stage
    die_x = lambda value: round(value + margin_x, 3)
    die_y = lambda value: round(value + margin_y, 3)
    box = lambda b: f"{die_x(b[0])} {die_y(b[1])} {die_x(b[2])} {die_y(b[3])}"
    die_w = round(width + 2 * margin_x, 3)
    die_h = round(height + 2 * margin_y, 3)
    lines = ["# Floorplan data, generated by scripts/floorplan.py from the netlist and flow/settings.tcl", ""]
    lines.append(f"set die_area {{0 0 {die_w} {die_h}}}")
    lines.append(f"set core_area {{{box((0, 0, width, height))}}}")
    lines.append("")
    lines.append("set macro_places {")
    for name, x, y, orient, w, h in macros:
        lines.append(f"  {{{{{name}}} {die_x(x)} {die_y(y)} {orient}}}")
    lines.append("}")
    lines.append("")
    lines.append("set halo_boxes {")
    lines += [f"  {{{box(b)}}}" for b in halos]
    lines.append("}")
    lines.append("")
    lines.append("set mouth_boxes {")
    lines += [f"  {{{box(b)}}}" for b in mouths]
    lines.append("}")
    lines.append("")
    # List where a net may enter each channel from outside it: the street for the buffer channels, and
    # the street, the column gap and the east zone for the lane channels.
    lines.append("set macro_channels {")
    for name, channel in channel_of.items():
        lines.append(f"  {{{{{name}}} {channel}}}")
    lines.append("}")
    lines.append("")
    # Fence each buffer channel for the read registers, collars and clock gates of the two banks that face it
    pair_banks = [[m[0] for m in macros[2 * pair:2 * pair + 2]] for pair in range(4)]
    lines.append("set buffer_fences {")
    for kind, label, x1, y1, x2, y2 in channels:
        if kind == "buffer":
            fence = (x1, y1 + pin_halo, x2, y2 - pin_halo)
            units = " ".join("{" + name.rsplit(".", 1)[0] + ".}" for name in pair_banks[label])
            lines.append(f"  {{{{{box(fence)}}} {{{units}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set channel_mouths {")
    step = number("zone_spacing")
    for kind, label, x1, y1, x2, y2 in channels:
        middle = die_y((y1 + y2) / 2)
        if kind == "buffer":
            lines.append(f"  {{buffer_{label} {die_x(x2 + step)} {middle}}}")
        else:
            for x in (x1 - step, x1 + matrix_w + gap / 2, x2 + step):
                lines.append(f"  {{lane_{label} {die_x(x)} {middle}}}")
    lines.append("}")
    lines.append("")
    lines.append("set pin_places {")
    # Put each pin on a track of its layer (0.42 um rows of horizontal tracks, 0.48 um columns of vertical ones).
    for name, edge, position in pins:
        if edge == "west":
            x, y, layer = 0.0, snap(die_y(position), 0.42), settings["pin_layer_horizontal"]
        elif edge == "east":
            x, y, layer = die_w, snap(die_y(position), 0.42), settings["pin_layer_horizontal"]
        else:
            x, y, layer = snap(die_x(position), 0.48), 0.0, settings["pin_layer_vertical"]
        lines.append(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}")
    lines.append("}")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    open(args.out, "w").write("\n".join(lines) + "\n")
    log(f"wrote {args.out}")

    summary = {
        "core": [margin_x, margin_y, die_x(width), die_y(height)],
        "die": [0.0, 0.0, die_w, die_h],
        "cell_area_um2": round(cell_area, 1),
        "scan_delta_um2": round(scan_delta, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "zones": {"west": [die_x(0), die_x(buffer_w)], "centre": [die_x(left_x), die_x(right_x + matrix_w)],
                  "east": [die_x(east_x), die_x(width)]},
        "macros": [{"name": n, "x": die_x(x), "y": die_y(y), "orient": o} for n, x, y, o, w, h in macros],
        "channels": [{"kind": k, "label": l, "box": [die_x(a), die_y(b), die_x(c), die_y(d)]}
                     for k, l, a, b, c, d in channels],
        "pins": {name: edge for name, edge, position in pins},
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    log(f"wrote {args.summary}")


if __name__ == "__main__":
    main()
