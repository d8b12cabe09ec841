#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# Layers that a metal-only change may alter: every datatype of the metal and via stack from Metal1 up, and the
# pin, label and text purposes of any layer. All other layers, those below Metal1 included, must stay identical.
STACK = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d)$")
TEXT_PURPOSES = {"pin", "label", "text"}
TEXT_LAYERS = {"TEXT"}
NOTED = ["Metal5", "TopVia1", "TopMetal1"]

# A cell placed more often than this is compared over the whole chip
PLACEMENT_LIMIT = 2000
SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def log(text):
    print(f"gds compare: {text}", flush=True)


# Read the kit's layer names
def read_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def classify(pair, names, stack):
    name = names.get(pair, "")
    base, _, purpose = name.partition(".")
    if pair[0] in stack:
        return "metal"
    if purpose in TEXT_PURPOSES or base in TEXT_LAYERS:
        return "text"
    return "base"


# Collect the hierarchical differences as boxes in the coordinates of the cell that holds them
class Differences:
    def __init__(self, first, second):
        self.layouts = (first, second)
        self.cell = None
        self.pair = None
        self.boxes = collections.defaultdict(list)
        self.whole = set()
        self.count = 0
        self.problems = []

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.pair = (info.layer, info.datatype)

    def shape(self, shape, property_id):
        self.boxes[(self.cell, self.pair)].append(shape.bbox())
        self.count += 1

    def instance(self, side, array):
        layout = self.layouts[side]
        for index in layout.layer_indexes():
            box = array.bbox_per_layer(layout, index)
            if not box.empty():
                info = layout.get_info(index)
                self.boxes[(self.cell, (info.layer, info.datatype))].append(box)
        self.count += 1

    def missing_layer(self, info):
        self.whole.add((info.layer, info.datatype))

    def attach(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            for side in ("a", "b"):
                setattr(diff, f"on_{kind}_in_{side}_only", self.shape)
        diff.on_instance_in_a_only = lambda array, property_id: self.instance(0, array)
        diff.on_instance_in_b_only = lambda array, property_id: self.instance(1, array)
        diff.on_layer_in_a_only = self.missing_layer
        diff.on_layer_in_b_only = self.missing_layer
        diff.on_dbu_differs = lambda dbu_a, dbu_b: self.problems.append(f"database units differ, {dbu_a} and {dbu_b}")


# Transformations of a cell into the top cell, or None where it is placed too often
def placements(layout, index, top, found):
    if index in found:
        return found[index]
    if index == top:
        found[index] = [db.ICplxTrans()]
        return found[index]
    result = []
    for parent in layout.cell(index).each_parent_inst():
        above = placements(layout, parent.parent_cell_index(), top, found)
        if above is None:
            result = None
            break
        for trans in parent.child_inst().cell_inst.each_cplx_trans():
            result.extend(outer * trans for outer in above)
        if len(result) > PLACEMENT_LIMIT:
            result = None
            break
    found[index] = result
    return result


# Turn the differences of one layer into a region of the top cell, or None for the whole chip
def search_region(differences, pair, layouts, tops, found):
    if pair in differences.whole:
        return None
    region = db.Region()
    for (cell, layer), boxes in differences.boxes.items():
        if layer != pair:
            continue
        side = 0 if layouts[0].has_cell(cell) else 1
        layout = layouts[side]
        where = placements(layout, layout.cell(cell).cell_index(), tops[side].cell_index(), found[side])
        if where is None:
            return None
        for box in boxes:
            for trans in where:
                region.insert(box.enlarged(1, 1).transformed(trans))
    return region.merged()


def layer_iterator(layout, top, pair, region, flags):
    index = layout.find_layer(*pair)
    if index is None:
        index = layout.layer(*pair)
    if region is None:
        iterator = db.RecursiveShapeIterator(layout, top, index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, region, True)
    iterator.shape_flags = flags
    return iterator


# Compare the flattened shapes of one layer by XOR, tile by tile, and its texts by string and place
def flat_compare(layouts, tops, pair, region, jobs):
    processor = db.TilingProcessor()
    processor.input("a", layer_iterator(layouts[0], tops[0], pair, region, SHAPES))
    processor.input("b", layer_iterator(layouts[1], tops[1], pair, region, SHAPES))
    processor.dbu = layouts[0].dbu
    processor.tile_size(200.0, 200.0)
    processor.threads = jobs
    xor = db.Region()
    processor.output("xor", xor)
    processor.queue("_output(xor, a ^ b)")
    processor.execute(f"XOR of {pair[0]}/{pair[1]}")
    texts = []
    for side in (0, 1):
        iterator = layer_iterator(layouts[side], tops[side], pair, region, db.Shapes.STexts)
        counts = collections.Counter()
        for _ in iterator.each():
            text = iterator.shape().text.transformed(iterator.trans())
            counts[(text.string, text.x, text.y)] += 1
        texts.append(counts)
    changed_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return xor.merged(), changed_texts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and judge a metal-only change")
    parser.add_argument("first", help="GDS of the release")
    parser.add_argument("second", help="GDS of the change")
    kit_layers = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser.add_argument("--layers", default=kit_layers, help="layer properties of the kit, for the names")
    parser.add_argument("--jobs", type=int, default=3, help="threads of the XOR")
    parser.add_argument("--report", help="file for the results")
    args = parser.parse_args()
    start = time.time()
    lines = [f"first\t{args.first}", f"second\t{args.second}",
             "rule\tonly metal and via layers from Metal1 up (every datatype) and pin, label and text layers may differ"]

    try:
        verdict, summary = compare(args, lines, start)
    except (OSError, RuntimeError, ValueError, KeyError, TypeError, AttributeError) as problem:
        verdict, summary = "FAIL", f"cannot compare: {problem}"
    lines.append(f"{verdict}\t{summary}")
    log(f"{verdict} {summary} ({time.time() - start:.0f} s)")
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


def compare(args, lines, start):
    names = read_names(args.layers)
    stack = {pair[0] for pair, name in names.items() if STACK.match(name.partition(".")[0])}

    # Read both files
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        log(f"read {path}, top cell {tops[0].name}, {layout.cells()} cells ({time.time() - start:.0f} s)")
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]

    # Find the cells and layers that differ in the hierarchy
    differences = Differences(*layouts)
    diff = db.LayoutDiff()
    differences.attach(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames)
    same = diff.compare(layouts[0], layouts[1], flags)
    if differences.problems:
        raise ValueError(", ".join(differences.problems))
    if tops[0].name != tops[1].name:
        differences.whole |= {(info.layer, info.datatype) for layout in layouts for info in
                              (layout.get_info(index) for index in layout.layer_indexes())}
    suspects = differences.whole | {pair for _, pair in differences.boxes}
    log(f"hierarchy {'identical' if same else 'differs'}, {differences.count} differences on {len(suspects)} layers "
        f"({time.time() - start:.0f} s)")

    # Compare the suspect layers flat, within the places that differ
    pairs = sorted({(info.layer, info.datatype) for layout in layouts
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    lines.append("layer\tgds\tkind\tresult")
    changed = {}
    found = ({}, {})
    for pair in pairs:
        name = names.get(pair, "unnamed")
        kind = classify(pair, names, stack)
        result = "identical"
        if pair in suspects:
            region = search_region(differences, pair, layouts, tops, found)
            xor, texts = flat_compare(layouts, tops, pair, region, args.jobs)
            parts = []
            if not xor.is_empty():
                box = xor.bbox()
                dbu = layouts[0].dbu
                parts.append(f"{xor.count()} polygons of {xor.area() * dbu * dbu:.3f} um2 in the XOR within "
                             f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
            if texts:
                parts.append(f"{texts} texts")
            if parts:
                result = "differs, " + ", ".join(parts)
                changed[pair] = (name, kind)
            log(f"{name} {pair[0]}/{pair[1]}: {result} "
                f"({'whole chip' if region is None else f'{region.count()} areas'}, {time.time() - start:.0f} s)")
        lines.append(f"{name}\t{pair[0]}/{pair[1]}\t{kind}\t{result}")

    # Note the upper layers that a change should leave alone
    for layer in NOTED:
        numbers = {pair[0] for pair, name in names.items() if name.partition(".")[0] == layer}
        moved = sorted(f"{name} {pair[0]}/{pair[1]}" for pair, (name, _) in changed.items() if pair[0] in numbers)
        lines.append(f"{layer}\t{'changed, ' + ', '.join(moved) if moved else 'unchanged'}")
        log(f"{layer} {'changed' if moved else 'unchanged'}")

    base = [f"{name} {pair[0]}/{pair[1]}" for pair, (name, kind) in sorted(changed.items()) if kind == "base"]
    listed = ", ".join(f"{name} {pair[0]}/{pair[1]}" for pair, (name, _) in sorted(changed.items()))
    if base:
        return "FAIL", f"layers below Metal1 or outside the metal stack differ: {', '.join(base)}; all that differ: {listed}"
    if changed:
        return "PASS", f"{len(changed)} layers differ, all metal, via or text: {listed}"
    return "PASS", "every layer is identical"


if __name__ == "__main__":
    sys.exit(main())
