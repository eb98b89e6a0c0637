#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_utilization.py
# Cell area over core area of each level
# ----------------------------------------------------------------

import argparse
import re
from pathlib import Path

import checks_common as common

NAME = "utilization"

# Classes the floorplan leaves out of the cell area
LEFT_OUT = ("CORE WELLTAP", "ENDCAP", "CORE SPACER")


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        kind = name = None
        definitions = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[0] != "END"
            elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind is None:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"size": None, "class": ""}
                else:
                    sites[name] = None
            elif kind and words[0] == "CLASS":
                if kind == "MACRO":
                    macros[name]["class"] = " ".join(words[1:])
            elif kind and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
    return macros, sites


def read_def(path, sites):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise common.CheckError(f"{path}: no UNITS line")
    scale = int(units.group(1))

    box = None
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        if sites.get(site) is None:
            raise common.CheckError(f"{path}: row site {site} not in the LEF files")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        right = x + (int(count_x) - 1) * int(step_x) / scale + width
        top = y + (int(count_y) - 1) * int(step_y) / scale + height
        box = (x, y, right, top) if box is None else (min(box[0], x), min(box[1], y),
                                                      max(box[2], right), max(box[3], top))
    if box is None:
        raise common.CheckError(f"{path}: no rows")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise common.CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise common.CheckError(f"{path}: cannot read component {statement.strip()[:60]!r}")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise common.CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return box, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max", type=float, default=1.0, help="highest utilization that passes, as a fraction")
    args = parser.parse_args()

    common.print_inputs(NAME, [path for name, path in args.level] + args.lef,
                        {"limit": f"utilization <= {100 * args.max:.1f}%"})
    macros, sites = read_lef(args.lef)

    rows = []
    misses = []
    counts = {}
    for level, def_path in args.level:
        box, components = read_def(def_path, sites)
        core_area = (box[2] - box[0]) * (box[3] - box[1])
        areas = {"cells": 0.0, "srams": 0.0, "partitions": 0.0, "left out": 0.0}
        numbers = {"cells": 0, "srams": 0, "partitions": 0, "left out": 0}
        for instance, master in components:
            if master not in macros or macros[master]["size"] is None:
                raise common.CheckError(f"{def_path}: master {master} of {instance} not in the LEF files")
            width, height = macros[master]["size"]
            klass = macros[master]["class"]
            if any(klass.startswith(left_out) for left_out in LEFT_OUT):
                group = "left out"
            elif klass.startswith("BLOCK"):
                group = "srams" if master.startswith("fakeram") else "partitions"
            else:
                group = "cells"
            areas[group] += width * height
            numbers[group] += 1
        counts[level] = numbers
        used = areas["cells"] + areas["srams"] + areas["partitions"]
        utilization = used / core_area
        rows.append([level, f"{core_area:.1f}", f"{areas['cells']:.1f}", f"{areas['srams']:.1f}",
                     f"{areas['partitions']:.1f}", f"{areas['left out']:.1f}", f"{100 * utilization:.1f}"])
        if utilization > args.max:
            misses.append(f"{level}: utilization {100 * utilization:.1f}% over {100 * args.max:.1f}%")

    common.print_table(["level", "core_um2", "cells_um2", "srams_um2", "partitions_um2", "taps_fill_um2",
                        "utilization_pct"], rows)

    # Placed standard cells, without fill, decap, taps and end caps, and
    # the whole design with each partition counted once per placement.
    print()
    size_rows = []
    for level, numbers in counts.items():
        size_rows.append([level, numbers["cells"], numbers["left out"], numbers["srams"], numbers["partitions"]])
    if "cfm_port" in counts and "cfm_top" in counts:
        placements = counts["cfm_top"]["partitions"]
        total = placements * counts["cfm_port"]["cells"] + counts["cfm_top"]["cells"]
        size_rows.append([f"design ({placements} x cfm_port + cfm_top)", total, "", counts["cfm_top"]["srams"], ""])
    common.print_table(["level", "standard_cells", "taps_fill_decap", "srams", "partitions"], size_rows)
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
