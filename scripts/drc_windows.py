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
from collections import Counter
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY = (235, 0)


# The die is cut into equal tiles, as many as 10 um windows would need
# in each direction. A clip holds its tile's wires, cut a little beyond
# its edges, and the whole of each cell that it touches. Its tile is the
# one whose edges, widened by that margin, hold most of its layers.
MARGIN_UM = 1.2


def window_of(path, tile_width, tile_height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if not box.empty():
            boxes.append(box.to_dtype(layout.dbu))
    if not boxes:
        raise SystemExit(f"ERROR {path}: no shapes")
    votes = Counter()
    for box in boxes:
        centre = box.center()
        column = math.floor(centre.x / tile_width)
        row = math.floor(centre.y / tile_height)
        for x in (column - 1, column, column + 1):
            for y in (row - 1, row, row + 1):
                if (box.left >= x * tile_width - MARGIN_UM and box.right <= (x + 1) * tile_width + MARGIN_UM
                        and box.bottom >= y * tile_height - MARGIN_UM
                        and box.top <= (y + 1) * tile_height + MARGIN_UM):
                    votes[(x, y)] += 1
    ranked = votes.most_common(2)
    if not ranked or (len(ranked) == 2 and ranked[0][1] == ranked[1][1]):
        raise SystemExit(f"ERROR {path}: no single tile holds its layers ({ranked})")
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um")
    parser.add_argument("runs", nargs="+", help="sign-off output folders with drc/window*.gds")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    tile_width = args.die[0] / columns
    tile_height = args.die[1] / rows
    checked = set()
    for run in args.runs:
        clips = sorted(Path(run, "drc").glob("window*.gds"))
        if not clips:
            print(f"ERROR {run}: no window clips in drc/")
            return 2
        windows = {window_of(clip, tile_width, tile_height) for clip in clips}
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
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
