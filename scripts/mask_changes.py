#!/usr/bin/env python3
# ----------------------------------------------------------------
# mask_changes.py
# Mask layers changed between two GDS files of a level
# ----------------------------------------------------------------

# A metal-only change may touch the metal and via masks (M1 to M9, V1
# to V9) and nothing below them. The two files are compared cell by
# cell, by each cell's own shapes on each layer and by its list of
# instances, so a cell placed many times is compared only once.
# An instance that is added, removed or moved changes every layer that
# its cell carries, down through its hierarchy.

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ET
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}


class Unusable(Exception):
    pass


# ----------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------

# The kit's layer properties name each layer as "19 / 0 M1 drawing".
def layer_names():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        return {}
    path = Path(flow, "platforms/asap7/KLayout/asap7.lyp")
    if not path.is_file():
        return {}
    names = {}
    for entry in ET.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0]
        words = (entry.findtext("name") or "").split()
        if "/" not in source or len(words) < 4:
            continue
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = " ".join(words[3:])
    return names


def is_metal_mask(layer):
    return layer[0] in METAL_LAYERS or layer[0] in VIA_LAYERS


# ----------------------------------------------------------------
# Reading
# ----------------------------------------------------------------

def read(path, top_name):
    if not Path(path).is_file():
        raise Unusable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Unusable(f"{path}: cannot read GDS ({str(error).splitlines()[0]})")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells())
        raise Unusable(f"{path}: no cell {top_name} (top cells: {tops})")
    return layout, top


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def own_shapes(layout, cell, keys):
    shapes = {}
    for index, key in keys.items():
        found = cell.shapes(index)
        if found.size():
            shapes[key] = Counter(shape.to_s() for shape in found.each())
    return shapes


def instances(layout, cell):
    found = Counter()
    for inst in cell.each_inst():
        array = inst.cell_inst
        placement = inst.dcplx_trans.to_s()
        if array.is_regular_array():
            placement += f" array {array.a} {array.b} {array.na} {array.nb}"
        found[(layout.cell(inst.cell_index).name, placement)] += 1
    return found


def shape_counts(layout, keys):
    # Shapes per layer of each cell with everything below it.
    counts = {}

    def count(cell):
        if cell.cell_index() in counts:
            return counts[cell.cell_index()]
        total = Counter()
        for index, key in keys.items():
            size = cell.shapes(index).size()
            if size:
                total[key] += size
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            for key, size in count(child).items():
                total[key] += size * inst.size()
        counts[cell.cell_index()] = total
        return total

    return count


def cells_below(top):
    return [top.layout().cell(index) for index in top.called_cells()] + [top]


# ----------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------

def compare(old_path, new_path, top_name):
    old_layout, old_top = read(old_path, top_name)
    new_layout, new_top = read(new_path, top_name)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise Unusable(f"database units differ: {old_layout.dbu} and {new_layout.dbu}")

    old_keys = layer_keys(old_layout)
    new_keys = layer_keys(new_layout)
    old_count = shape_counts(old_layout, old_keys)
    new_count = shape_counts(new_layout, new_keys)
    old_cells = {cell.name: cell for cell in cells_below(old_top)}
    new_cells = {cell.name: cell for cell in cells_below(new_top)}

    changed = Counter()
    touched = defaultdict(set)
    moved = defaultdict(set)
    for name in sorted(old_cells.keys() | new_cells.keys()):
        old_cell = old_cells.get(name)
        new_cell = new_cells.get(name)

        # A cell found in one file only is counted by the instances
        # that place it.
        if old_cell is None or new_cell is None:
            continue

        # Own shapes
        old_shapes = own_shapes(old_layout, old_cell, old_keys)
        new_shapes = own_shapes(new_layout, new_cell, new_keys)
        for key in old_shapes.keys() | new_shapes.keys():
            before = old_shapes.get(key, Counter())
            after = new_shapes.get(key, Counter())
            difference = sum((before - after).values()) + sum((after - before).values())
            if difference:
                changed[key] += difference
                touched[key].add(name)

        # Instance lists
        old_instances = instances(old_layout, old_cell)
        new_instances = instances(new_layout, new_cell)
        if old_instances == new_instances:
            continue
        for (child, placement), number in (old_instances - new_instances).items():
            for key, size in old_count(old_layout.cell(child)).items():
                changed[key] += size * number
                moved[key].add(child)
        for (child, placement), number in (new_instances - old_instances).items():
            for key, size in new_count(new_layout.cell(child)).items():
                changed[key] += size * number
                moved[key].add(child)

    layers = set(old_keys.values()) | set(new_keys.values())
    return layers, changed, touched, moved


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="GDS before the change")
    parser.add_argument("--new", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell of the level")
    args = parser.parse_args()

    start = time.time()
    try:
        layers, changed, touched, moved = compare(args.old, args.new, args.top)
    except Unusable as error:
        print(f"ERROR {error}")
        return 2
    names = layer_names()

    print(f"{'layer':<9}{'name':<18}{'mask':<7}{'result':<10}{'shapes':>9}  cells")
    missed = []
    for key in sorted(layers):
        mask = "metal" if is_metal_mask(key) else "base"
        result = "differs" if changed[key] else "same"
        cells = sorted(touched[key]) + [f"placed {child}" for child in sorted(moved[key])]
        shown = ", ".join(cells[:4]) + (" ..." if len(cells) > 4 else "")
        layer = f"{key[0]}/{key[1]}"
        print(f"{layer:<9}{names.get(key, '-'):<18}{mask:<7}{result:<10}{changed[key]:>9}  {shown}")
        if changed[key] and mask == "base":
            missed.append(key)

    for key in missed:
        print(f"MISS {key[0]}/{key[1]} {names.get(key, '-')}: {changed[key]} shapes changed "
              f"on a base layer ({', '.join(sorted(touched[key] | moved[key])[:6])})")

    metal = sorted(key for key in changed if changed[key] and is_metal_mask(key))
    seconds = time.time() - start
    if missed:
        print(f"FAIL {args.top}: {len(missed)} base layers and {len(metal)} metal layers differ, {seconds:.1f} s")
        return 1
    print(f"PASS {args.top}: {len(metal)} metal layers differ, no base layer, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
