#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_spares.py
# Spare cells of each level against the spare plan
# ----------------------------------------------------------------

import argparse
import re
from collections import Counter, defaultdict

import checks_common as common
from check_floorplan import read_def, read_lef

NAME = "spare cells"

# ----------------------------------------------------------------
# Plan
# ----------------------------------------------------------------

# One module, by master, as the placement stage builds it.
MODULE = Counter({
    "TIELOx1": 1, "INVx1": 2, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1,
    "AOI22x1": 1, "OAI22x1": 1, "AO22x1": 1, "XOR2x1": 1, "DFFHQNx1": 1, "SDFHx1": 1,
})
FLOP_KINDS = ("DFFHQNx1", "SDFHx1")

# Modules, share of the placed standard cells (percent), and the
# largest distance (um, Manhattan, between cell centres) from a placed
# flop to the nearest spare of each kind, and to the nearest spare flop
# on its own clock.
PLAN = {
    "cfm_port": {
        "modules": 20,
        "share": (1.0, 2.0),
        "kind_um": 22.0,
        "clock_um": {"rck_tx": 18.0, "rck_rx": 18.0, "clk_core": 22.0},
        "regions": {"elastic_tx": "tx region", "elastic_rx": "rx region", "record": "core"},
        "other": "core",
    },
    "cfm_top": {
        "modules": 22,
        "share": (1.0, 2.0),
        "kind_um": 35.0,
        "clock_um": {"clk_core": 35.0, "clk_reg": 30.0},
        "regions": {"band_": "logic column", "channel_": "SRAM channel",
                    "register_block": "register block", "east_edge": "event output"},
        "other": "other",
    },
}

SPARE = re.compile(r"^spare_([a-z]+\d+)_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")


def kind_of(master):
    match = CELL.match(master)
    return match.group(1) if match else master


# ----------------------------------------------------------------
# Reading
# ----------------------------------------------------------------

def read_regions(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    regions = {}
    if match:
        for name, *box in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            regions[name] = tuple(int(v) / scale for v in box)
    fixed = set(re.findall(r"^\s*- (\S+) \S+ \+ FIXED", text, re.M))
    return regions, {name.replace("\\", "") for name in fixed}


def centre(design, macros, name):
    x, y, orient = design["components"][name]["place"]
    width, height = macros[design["components"][name]["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


# The clock port behind a flop's clock pin, through the tree's buffers,
# inverters and gates.
def clock_of(inst, connections, drivers, design, macros):
    net = connections.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for cell, pin in design["nets"][net] if cell == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        master = design["components"][driver]["master"]
        if not CLOCK_PATH.match(master):
            return None
        pin = "CLK" if master.startswith("ICG") else "A"
        net = connections.get((driver, pin))
    return None


def connection_maps(design, macros):
    connections = {}
    drivers = {}
    for net, pins in design["nets"].items():
        for cell, pin in pins:
            if cell == "PIN":
                continue
            connections[(cell, pin)] = net
            master = macros.get(design["components"][cell]["master"])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = cell
    return connections, drivers


# ----------------------------------------------------------------
# One level
# ----------------------------------------------------------------

def check_level(level, def_path, macros, plant_corner):
    plan = PLAN[level]
    design = read_def(def_path)
    regions, fixed = read_regions(def_path)
    connections, drivers = connection_maps(design, macros)
    components = design["components"]

    spares = {n: c for n, c in components.items() if SPARE.match(n)}
    logic = {n: c for n, c in components.items()
             if n not in spares and c["place"] and not PHYSICAL.match(c["master"])
             and CELL.match(c["master"])}
    flops = [n for n, c in logic.items() if re.match(r"(SDF|DFF)", c["master"])]
    if not spares:
        raise common.CheckError(f"{def_path}: no spare cells")
    if not flops:
        raise common.CheckError(f"{def_path}: no placed flops")

    # Fault mode: every spare in the lower left corner of the core.
    if plant_corner:
        x1, y1 = design["core"][0], design["core"][1]
        for name in spares:
            components[name]["place"] = (x1, y1, components[name]["place"][2])

    misses = []

    modules = defaultdict(Counter)
    for name, component in spares.items():
        modules[SPARE.match(name).group(1)][kind_of(component["master"])] += 1
    incomplete = [m for m, kinds in modules.items() if kinds != MODULE]
    if len(modules) < plan["modules"]:
        misses.append(f"{level}: {len(modules)} spare modules, plan {plan['modules']}")
    if incomplete:
        misses.append(f"{level}: {len(incomplete)} modules differ from the plan's module, such as {incomplete[0]}")
    loose = sorted(set(spares) - fixed)
    if loose:
        misses.append(f"{level}: {len(loose)} spare cells not fixed, such as {loose[0]}")

    share = 100.0 * len(spares) / len(logic)
    low, high = plan["share"]
    if not low <= share <= high:
        misses.append(f"{level}: spares are {share:.2f}% of {len(logic)} placed cells, plan {low} to {high}%")

    # Spares by kind and region
    def region_of(name):
        x, y, _ = components[name]["place"]
        for region, (x1, y1, x2, y2) in regions.items():
            if x1 <= x < x2 and y1 <= y < y2:
                for prefix, label in plan["regions"].items():
                    if region.startswith(prefix):
                        return label
        return plan["other"]

    labels = list(dict.fromkeys(list(plan["regions"].values()) + [plan["other"]]))
    by_region = defaultdict(Counter)
    for name, component in spares.items():
        by_region[kind_of(component["master"])][region_of(name)] += 1
    print(f"-- {level}: spares by kind and region")
    common.print_table(["kind"] + labels + ["total"],
                       [[kind] + [by_region[kind][label] for label in labels] + [sum(by_region[kind].values())]
                        for kind in MODULE])
    print()

    # Spares that a change has put to use: an input off its module's tie
    # net, or an output that drives a net.
    def pin_direction(cell, pin):
        return macros[components[cell]["master"]]["pins"][pin]["direction"]

    used_cells = set()
    for (cell, pin), net in connections.items():
        if cell not in spares or pin == "CLK" or kind_of(spares[cell]["master"]) == "TIELOx1":
            continue
        tie = f"spare_{SPARE.match(cell).group(1)}_low"
        if (pin_direction(cell, pin) == "INPUT" and net != tie) or pin_direction(cell, pin) == "OUTPUT":
            used_cells.add(cell)
    if used_cells:
        print(f"-- {level}: spare cells in use")
        common.print_table(["cell", "kind", "region"],
                           [[name, kind_of(spares[name]["master"]), region_of(name)] for name in sorted(used_cells)])
        print()

    # Distances from the placed flops. The plan holds for the whole set;
    # the reach of the spares left after a change is printed beside it.
    centres = {name: centre(design, macros, name) for name in list(spares) + flops}
    spares_of_kind = defaultdict(list)
    left_of_kind = defaultdict(list)
    for name, component in spares.items():
        spares_of_kind[kind_of(component["master"])].append(centres[name])
        if name not in used_cells:
            left_of_kind[kind_of(component["master"])].append(centres[name])

    def farthest(sources, targets):
        worst, where = 0.0, None
        if not targets:
            return float("inf"), None
        for source in sources:
            x, y = centres[source]
            nearest = min(abs(x - tx) + abs(y - ty) for tx, ty in targets)
            if nearest > worst:
                worst, where = nearest, source
        return worst, where

    rows = []
    for kind in MODULE:
        worst, where = farthest(flops, spares_of_kind[kind])
        left, _ = farthest(flops, left_of_kind[kind])
        ok = worst <= plan["kind_um"]
        rows.append([kind, len(spares_of_kind[kind]), f"{worst:.1f}", plan["kind_um"], where, "pass" if ok else "MISS",
                     len(left_of_kind[kind]), f"{left:.1f}"])
        if not ok:
            misses.append(f"{level}: {kind} {worst:.1f} um from flop {where}, plan {plan['kind_um']} um")
    print(f"-- {level}: farthest placed flop from a spare of each kind")
    common.print_table(["kind", "spares", "distance_um", "plan_um", "flop", "result", "left", "left_um"], rows)
    print()

    flop_clock = {name: clock_of(name, connections, drivers, design, macros) for name in flops}
    spare_clock = {name: clock_of(name, connections, drivers, design, macros)
                   for name, component in spares.items() if kind_of(component["master"]) in FLOP_KINDS}
    unknown = [name for name, clock in list(flop_clock.items()) + list(spare_clock.items()) if clock is None]
    if unknown:
        misses.append(f"{level}: {len(unknown)} flops with no traced clock, such as {unknown[0]}")
    rows = []
    for clock, limit in plan["clock_um"].items():
        sources = [name for name, c in flop_clock.items() if c == clock]
        targets = [centres[name] for name, c in spare_clock.items() if c == clock]
        left_targets = [centres[name] for name, c in spare_clock.items() if c == clock and name not in used_cells]
        if not sources or not targets:
            misses.append(f"{level}: clock {clock} has {len(sources)} flops and {len(targets)} spare flops")
            rows.append([clock, len(sources), len(targets), "-", limit, "-", "MISS", len(left_targets), "-"])
            continue
        worst, where = farthest(sources, targets)
        left, _ = farthest(sources, left_targets)
        ok = worst <= limit
        rows.append([clock, len(sources), len(targets), f"{worst:.1f}", limit, where, "pass" if ok else "MISS",
                     len(left_targets), f"{left:.1f}"])
        if not ok:
            misses.append(f"{level}: {clock} flop {where} {worst:.1f} um from a spare flop on its clock, plan {limit} um")
    others = sorted({c for c in flop_clock.values() if c and c not in plan["clock_um"]})
    if others:
        misses.append(f"{level}: flops on clocks outside the plan: {', '.join(others)}")
    print(f"-- {level}: farthest placed flop from a spare flop on its own clock")
    common.print_table(["clock", "flops", "spare_flops", "distance_um", "plan_um", "flop", "result", "left",
                        "left_um"], rows)
    print()

    used = sum(1 for name, kinds in modules.items()
               if any(net != f"spare_{name}_low"
                      for (cell, pin), net in connections.items()
                      if cell.startswith(f"spare_{name}_") and pin not in ("CLK", "L")
                      and macros[components[cell]["master"]]["pins"][pin]["direction"] == "INPUT"))
    print(f"{level}: {len(modules)} modules, {len(spares)} spare cells, {share:.2f}% of "
          f"{len(logic)} placed cells, {used} modules with a used input, {len(used_cells)} spare cells in use")
    print()
    return misses, [level, len(logic), len(spares), f"{share:.2f}", len(modules), used, len(used_cells)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plant-corner", action="store_true",
                        help="fault run: move every spare into the core's lower left corner")
    args = parser.parse_args()

    common.print_inputs(NAME, [path for _, path in args.level] + args.lef,
                        {"fault": "spares in one corner"} if args.plant_corner else None)
    for name, _ in args.level:
        if name not in PLAN:
            raise common.CheckError(f"no spare plan for level {name}")
    macros = read_lef(args.lef)

    misses = []
    rows = []
    for name, path in args.level:
        level_misses, row = check_level(name, path, macros, args.plant_corner)
        misses += level_misses
        rows.append(row)
    common.print_table(["level", "placed_cells", "spares", "share_pct", "modules", "used_modules", "used_cells"], rows)
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
