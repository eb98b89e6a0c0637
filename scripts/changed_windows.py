#!/usr/bin/env python3
# ----------------------------------------------------------------
# changed_windows.py
# DRC windows that hold a net changed by a patch
# ----------------------------------------------------------------

# A net has changed when its connections or its routing (wires, vias
# and rectangles, special or not) differ between the two DEF files, or
# when it is found in one of them only. Every window that a changed
# wire or via touches, before or after the change, must be checked
# again. At the top, the partition's changed nets are also mapped
# through each placed partition into the top's windows.

import argparse
import math
import re
import sys
from pathlib import Path

from drc_windows import WINDOW_UM

# Wires of ordinary nets carry no width in the DEF. A margin of 50 nm,
# more than half the widest signal wire of the kit, is added around
# them and around every via.
PAD_UM = 0.05

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class Unusable(Exception):
    pass


# ----------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        return ""
    return text[start.end():end.start()]


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            yield words[1], " ".join(words[2:])


class Design:
    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise Unusable(f"{path}: no such file")
        text = Path(path).read_text(errors="replace")
        name = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not name or not units or not die:
            raise Unusable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
        self.name = name.group(1)
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.nets = {}
        for kind in ("SPECIALNETS", "NETS"):
            body = section(text, kind)
            if not body and kind == "NETS":
                raise Unusable(f"{path}: no NETS section")
            for net, rest in statements(body):
                self.nets[(kind, net)] = rest
        self.components = {}
        for component, rest in statements(section(text, "COMPONENTS")):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            self.components[component] = (rest.split()[0], place.groups() if place else None)

    def size_um(self):
        return ((self.die[2] - self.die[0]) / self.units, (self.die[3] - self.die[1]) / self.units)


# ----------------------------------------------------------------
# Nets
# ----------------------------------------------------------------

def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def parse_net(text, special):
    """Connections, routing segments and the shapes (x1, y1, x2, y2, pad) of a net."""
    words = tokens(text)
    connections = set()
    index = 0
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            connections.add(tuple(words[index + 1:index + 3]))
            index += 4
        else:
            index += 1

    segments = []
    shapes = []
    current = None
    while index < len(words):
        word = words[index]
        if word in ROUTING and (word == "NEW" or words[index - 1] == "+"):
            layer = words[index + 1]
            index += 2
            width = 0
            if special and index < len(words) and words[index].lstrip("-").isdigit():
                width = int(words[index])
                index += 1
            current = [layer, str(width)]
            segments.append(current)
            last = None
            pad = width / 2
            continue
        if word == "+" and index + 2 < len(words) and words[index + 1] in ("RECT", "POLYGON"):
            points = []
            index += 3
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            xs, ys = [x for x, _ in points], [y for _, y in points]
            shapes.append((min(xs), min(ys), max(xs), max(ys), 0))
            segments.append(words[index - 4 * len(points) - 2:index])
            current = None
            continue
        if word == "+" and current is not None and index + 1 < len(words) \
                and words[index + 1] not in ROUTING and words[index + 1] not in ("SHAPE", "MASK", "STYLE"):
            current = None
        if current is None:
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if last is not None:
                values = [str(last[number]) if value == "*" and number < 2 else value
                          for number, value in enumerate(values)]
            point = (int(values[0]), int(values[1]))
            if last is not None and words[index - 1] != "VIRTUAL":
                shapes.append((*last, *point, pad))
            elif last is None:
                shapes.append((*point, *point, pad))
            last = point
            current.append(" ".join(values))
            index = close + 1
            continue
        if word == "RECT" and words[index + 1] == "(":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            base = last or (0, 0)
            shapes.append((base[0] + dx1, base[1] + dy1, base[0] + dx2, base[1] + dy2, 0))
            current.append("RECT " + " ".join(words[index + 2:close]))
            index = close + 1
            continue
        current.append(word)
        index += 1

    routing = sorted(" ".join(segment) for segment in segments)
    return connections, routing, shapes


def changed_nets(old, new):
    changed = {}
    for key in sorted(old.nets.keys() | new.nets.keys()):
        before = old.nets.get(key)
        after = new.nets.get(key)
        if before == after:
            continue
        special = key[0] == "SPECIALNETS"
        parsed_before = parse_net(before, special) if before is not None else None
        parsed_after = parse_net(after, special) if after is not None else None
        if parsed_before and parsed_after and parsed_before[:2] == parsed_after[:2]:
            continue
        shapes = (parsed_before[2] if parsed_before else []) + (parsed_after[2] if parsed_after else [])
        if not shapes:
            shapes = pin_shapes(old, parsed_before) + pin_shapes(new, parsed_after)
        if not shapes:
            raise Unusable(f"{key[1]}: changed but has no wires and no placed cell")
        note = "new" if before is None else "removed" if after is None else "changed"
        changed[key[1] if not special else key[1] + " (special)"] = (note, shapes)
    return changed


# A net without routing on either side is placed at the cells that it
# connects, whose origins are close enough for a 10 um window.
def pin_shapes(design, parsed):
    if not parsed:
        return []
    shapes = []
    for component, _ in parsed[0]:
        place = design.components.get(component, (None, None))[1]
        if place:
            x, y = int(place[0]), int(place[1])
            shapes.append((x, y, x, y, design.units))
    return shapes


# ----------------------------------------------------------------
# Placement of a partition
# ----------------------------------------------------------------

def placer(origin, orient, width, height):
    x0, y0 = origin
    moves = {
        "N": lambda x, y: (x0 + x, y0 + y),
        "S": lambda x, y: (x0 + width - x, y0 + height - y),
        "FN": lambda x, y: (x0 + width - x, y0 + y),
        "FS": lambda x, y: (x0 + x, y0 + height - y),
        "W": lambda x, y: (x0 + height - y, y0 + x),
        "E": lambda x, y: (x0 + y, y0 + width - x),
        "FW": lambda x, y: (x0 + y, y0 + x),
        "FE": lambda x, y: (x0 + height - y, y0 + width - x),
    }
    if orient not in moves:
        raise Unusable(f"unknown orientation {orient}")
    move = moves[orient]

    def place(shape):
        x1, y1 = move(shape[0], shape[1])
        x2, y2 = move(shape[2], shape[3])
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), shape[4])

    return place


# ----------------------------------------------------------------
# Windows
# ----------------------------------------------------------------

class Grid:
    def __init__(self, design):
        width, height = design.size_um()
        self.units = design.units
        self.columns = math.ceil(width / WINDOW_UM)
        self.rows = math.ceil(height / WINDOW_UM)
        self.tile_width = width / self.columns
        self.tile_height = height / self.rows
        self.origin = design.die[:2]

    def windows(self, shape):
        pad = max(shape[4] / self.units, PAD_UM)
        x1 = (min(shape[0], shape[2]) - self.origin[0]) / self.units - pad
        y1 = (min(shape[1], shape[3]) - self.origin[1]) / self.units - pad
        x2 = (max(shape[0], shape[2]) - self.origin[0]) / self.units + pad
        y2 = (max(shape[1], shape[3]) - self.origin[1]) / self.units + pad
        columns = range(max(0, math.floor(x1 / self.tile_width)),
                        min(self.columns - 1, math.floor(x2 / self.tile_width)) + 1)
        rows = range(max(0, math.floor(y1 / self.tile_height)),
                     min(self.rows - 1, math.floor(y2 / self.tile_height)) + 1)
        return {(x, y) for x in columns for y in rows}


def bounds(shapes, units):
    return (min(min(shape[0], shape[2]) for shape in shapes) / units,
            min(min(shape[1], shape[3]) for shape in shapes) / units,
            max(max(shape[0], shape[2]) for shape in shapes) / units,
            max(max(shape[1], shape[3]) for shape in shapes) / units)


def group(title, nets, grid, place=None):
    lines = [f"{title}: {len(nets)} changed nets"]
    windows = set()
    for net, (note, shapes) in nets.items():
        if place:
            shapes = [place(shape) for shape in shapes]
        own = set()
        for shape in shapes:
            own |= grid.windows(shape)
        windows |= own
        box = " ".join(f"{value:.3f}" for value in bounds(shapes, grid.units))
        lines.append(f"  {net:<28}{note:<9}box {box} um, {len(own)} windows")
    return lines, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="DEF of the level before the change")
    parser.add_argument("--new", required=True, help="DEF of the level after the change")
    parser.add_argument("--part", nargs=2, metavar=("OLD", "NEW"),
                        help="DEF of the placed partition before and after the change (top only)")
    parser.add_argument("--out", required=True, help="window list to write")
    args = parser.parse_args()

    try:
        old = Design(args.old)
        new = Design(args.new)
        if old.die != new.die or old.units != new.units:
            raise Unusable(f"{args.old} and {args.new} differ in die or units")
        grid = Grid(new)
        report = []
        listing = []

        nets = changed_nets(old, new)
        lines, windows = group(f"{new.name} nets", nets, grid)
        report += lines
        listing += [f"# {new.name} nets ({len(nets)}): {' '.join(nets)}"]
        listing += [f"{x},{y}" for x, y in sorted(windows)]
        every = set(windows)

        if args.part:
            part_old = Design(args.part[0])
            part_new = Design(args.part[1])
            part_nets = changed_nets(part_old, part_new)
            width = part_new.die[2] - part_new.die[0]
            height = part_new.die[3] - part_new.die[1]
            placed = sorted((name, place) for name, (master, place) in new.components.items()
                            if master == part_new.name)
            if not placed:
                raise Unusable(f"{args.new}: no placed {part_new.name}")
            if part_old.units != new.units:
                raise Unusable("partition and top differ in units")
            for name, place in placed:
                if place is None:
                    raise Unusable(f"{name} is not placed")
                move = placer((int(place[0]), int(place[1])), place[2], width, height)
                lines, windows = group(f"{part_new.name} nets in {name} ({place[2]} at "
                                       f"{int(place[0]) / new.units:.3f} {int(place[1]) / new.units:.3f})",
                                       part_nets, grid, move)
                report += lines
                listing += [f"# {part_new.name} nets in {name} ({len(part_nets)}): {' '.join(part_nets)}"]
                listing += [f"{x},{y}" for x, y in sorted(windows)]
                every |= windows
    except Exception as error:
        print(f"ERROR {error}")
        return 2

    Path(args.out).write_text("\n".join(listing) + "\n")
    print("\n".join(report))
    print(f"{new.name}: {len(every)} of {grid.columns * grid.rows} windows "
          f"({grid.columns} x {grid.rows}) hold a changed net, listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
