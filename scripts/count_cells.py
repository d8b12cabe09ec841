#!/usr/bin/env python3
"""Cell count and area by unit of a flat netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
]
BUFFERS = re.compile(r"sg13g2_(buf_|tiehi|tielo)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
INDEX = re.compile(r"\[\d+\]")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_instances(path, areas):
    instances = []
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cell, name = found.groups()
            if cell not in areas:
                sys.exit(f"count_cells: {cell} ({name}) is in no Liberty file")
            instances.append((cell, name.lstrip("\\")))
    return instances


def unit_of(name, expand):
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    if parts[0] in expand and len(parts) > 1:
        return parts[0] + "." + INDEX.sub("[*]", parts[1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--expand", action="append", default=[], help="split this top-level instance one level further")
    parser.add_argument("--lib", action="append", help="Liberty file for the areas (default: the kit's slow corner)")
    args = parser.parse_args()

    print(f"count_cells: reading {args.netlist}", file=sys.stderr)
    areas = read_areas(args.lib or LIBERTY)
    instances = read_instances(args.netlist, areas)
    if not instances:
        sys.exit(f"count_cells: no cell instances in {args.netlist}")

    cells = defaultdict(int)
    logic = defaultdict(int)
    area = defaultdict(float)
    copies = defaultdict(set)
    macros = 0
    for cell, name in instances:
        if cell.startswith("RM_IHPSG13"):
            macros += 1
            continue
        unit = unit_of(name, args.expand)
        cells[unit] += 1
        area[unit] += areas[cell]
        if not BUFFERS.match(cell):
            logic[unit] += 1
        parts = name.split(".")
        if "[*]" in unit and len(parts) > 2:
            copies[unit].add(parts[1])

    width = max(len(unit) for unit in cells) + 2
    print(f"{'unit':<{width}}{'copies':>7}{'cells':>10}{'logic':>10}{'area_um2':>12}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        count = len(copies[unit]) or 1
        print(f"{unit:<{width}}{count:>7}{cells[unit]:>10}{logic[unit]:>10}{area[unit]:>12.0f}")
    print(f"{'total':<{width}}{'':>7}{sum(cells.values()):>10}{sum(logic.values()):>10}{sum(area.values()):>12.0f}")
    print(f"macros {macros}")


if __name__ == "__main__":
    main()
