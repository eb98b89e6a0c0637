# ----------------------------------------------------------------
# merge_gds.py
# Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

import klayout.db as db

DRAWN, PIN = 0, 251

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout (glob)")
parser.add_argument("--pin-metal", action="store_true",
                    help="draw the top cell's pin shapes on their metal layer too")
args = parser.parse_args()

# ----------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------

# The technology file lists its LEFs relative to a folder of its own,
# so the LEFs are given here and the file serves for its map alone.
with open(args.tech) as channel:
    technology = db.Technology.technology_from_xml(channel.read())
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"the DEF holds no cell {args.top}")

# ----------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------

sources, libraries = {}, []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        sources.setdefault(cell.name, cell)


def fill(target, source, owner=""):
    """Replace the LEF view of target by the drawn cell. Children that are
    library cells are shared by name; the others, such as a block's own
    vias, are kept apart under the block's name."""
    target.clear_shapes()
    target.clear_insts()
    scale = db.ICplxTrans(source.layout().dbu / layout.dbu)
    for index in source.layout().layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.layout().get_info(index))).insert(shapes, scale)
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        name = child.name if child.name in macros else f"{owner or source.name}_{child.name}"
        placed = layout.cell(name)
        if placed is None or placed.cell_index() not in filled:
            placed = placed or layout.create_cell(name)
            fill(placed, child, owner or source.name)
        array = instance.cell_inst.dup()
        array.cell_index = placed.cell_index()
        array.transform(scale)
        target.insert(array)
    filled.add(target.cell_index())


# Cells that stand for a LEF macro get their drawn layout; the via
# cells that the reader makes for the DEF's wiring stay as they are.
macros = set()
for path in args.lef:
    with open(path) as channel:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", channel.read(), re.M))

filled = set()
missing = []
for cell in list(layout.each_cell()):
    # The reader names a second view of a cell NAME$1.
    name = re.sub(r"\$\d+$", "", cell.name)
    if cell.cell_index() in filled or name not in macros:
        continue
    if name in sources:
        fill(cell, sources[name])
    elif any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
        cell.clear_shapes()
        filled.add(cell.cell_index())
    else:
        missing.append(name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# ----------------------------------------------------------------
# Pin metal
# ----------------------------------------------------------------

# A block's pins are drawn on the pin purpose only. The top's wires
# end on the pin shape, so the metal under it is drawn too, or the
# block's own wire and the top's would not touch in the GDS.
if args.pin_metal:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN:
            metal = layout.layer(info.layer, DRAWN)
            top.shapes(metal).insert(top.shapes(index))

layout.write(args.out)
print(f"{args.out}: {len(list(top.each_inst()))} instances in {args.top}, "
      f"{len(filled)} cells drawn from {len(args.gds)} files")
