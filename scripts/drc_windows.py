#!/usr/bin/env python3
# ----------------------------------------------------------------
# drc_windows.py
# DRC windows covered by sign-off runs
# ----------------------------------------------------------------

# Each sign-off DRC run checks a sample of the die's windows and
# leaves one clipped GDS per window in its drc folder. This reads the
# clips of several runs and counts the distinct windows checked, so
# that the run records can show when the whole die has been covered.

import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from functools import partial
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


# The die is cut into equal tiles, as many as 10 um windows would need
# in each direction. A clip keeps, whole, every shape that touches its
# tile widened by about 0.6 um, and the whole of each standard cell that
# it touches. Its tile is the one, widened by MARGIN_UM, that every
# routing shape of the clip touches. Cell layers are left out, since a
# whole cell can reach further. Only tiles near the clip's cuts are tried.
MARGIN_UM = 0.7
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
CUT_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85, 95}
NEAR_TILES = 1


def window_of(path, tile_width, tile_height, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    regions = []
    cuts = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0 or info.layer not in ROUTING_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        if region.is_empty():
            continue
        regions.append(region)
        if info.layer in CUT_LAYERS:
            cuts += region.bbox().to_dtype(layout.dbu)
    if not regions:
        raise SystemExit(f"ERROR {path}: no routing shapes")

    tiles = [(x, y) for x in range(columns) for y in range(rows)]
    if not cuts.empty():
        centre_x = math.floor(cuts.center().x / tile_width)
        centre_y = math.floor(cuts.center().y / tile_height)
        tiles = [(x, y) for x, y in tiles
                 if abs(x - centre_x) <= NEAR_TILES and abs(y - centre_y) <= NEAR_TILES]
    found = []
    for x, y in tiles:
        box = db.DBox(x * tile_width - MARGIN_UM, y * tile_height - MARGIN_UM,
                      (x + 1) * tile_width + MARGIN_UM, (y + 1) * tile_height + MARGIN_UM)
        window = db.Region(box.to_itype(layout.dbu))
        if all(region.outside(window).is_empty() for region in regions):
            found.append((x, y))
    if len(found) != 1:
        raise SystemExit(f"ERROR {path}: {len(found)} tiles fit its shapes {found}")
    return found[0]


# A window list holds "x,y" names, several to a line, under "#" lines
# that name the nets of each group.
def read_needed(path, columns, rows):
    needed = set()
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        for name in line.split():
            x, y = (int(value) for value in name.split(","))
            if not (0 <= x < columns and 0 <= y < rows):
                raise ValueError(f"window {name} lies outside the {columns} x {rows} grid")
            needed.add((x, y))
    return needed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("--jobs", type=int, default=1, help="clips read at a time")
    parser.add_argument("--need", help="window list that the runs must cover")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with drc/window*.gds")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    tile_width = args.die[0] / columns
    tile_height = args.die[1] / rows
    needed = set()
    if args.need:
        try:
            needed = read_needed(args.need, columns, rows)
        except (OSError, ValueError) as error:
            print(f"ERROR {args.need}: {error}")
            return 2
        if not needed:
            print(f"ERROR {args.need}: no windows listed")
            return 2

    checked = set()
    for run in args.runs:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            print(f"ERROR {run}: no window clips in drc/")
            return 2
        with ProcessPoolExecutor(args.jobs) as pool:
            windows = set(pool.map(partial(window_of, tile_width=tile_width, tile_height=tile_height,
                                           columns=columns, rows=rows), clips))
        # Two clips that map to one tile count once, so the total can
        # only fall short of the windows really checked.
        if len(windows) != len(clips):
            print(f"note: {run}: {len(clips)} clips map to {len(windows)} windows")
        new = windows - checked
        checked |= windows
        print(f"{run}: {len(windows)} windows, {len(new)} new, {len(checked)} of {columns * rows} so far")

    missing = sorted((x, y) for x in range(columns) for y in range(rows) if (x, y) not in checked)
    print(f"windows checked: {len(checked)} of {columns * rows} ({columns} x {rows})")
    if missing:
        print("not checked: " + " ".join(f"{x},{y}" for x, y in missing))
    if args.need:
        for x, y in sorted(needed - checked):
            print(f"MISS window {x},{y}")
        print(f"needed windows checked: {len(needed & checked)} of {len(needed)}")
        return 1 if needed - checked else 0
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
