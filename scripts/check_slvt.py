#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_slvt.py
# SLVT share of the instances at each level
# ----------------------------------------------------------------

import argparse
import re
from collections import Counter

import checks_common as common

NAME = "SLVT share"

# Physical cells carry no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PARTITION_COPIES = 4


def count_level(path, module_name):
    modules = common.read_netlist(path)
    if module_name not in modules:
        raise common.CheckError(f"{path}: no module {module_name}")
    counts = Counter()
    for master, instance, pins in modules[module_name].instances:
        if master in ("cfm_port", "fakeram_256x64") or PHYSICAL.match(master):
            continue
        match = CELL.search(master)
        if not match:
            raise common.CheckError(f"{path}: instance {instance} of unknown master {master}")
        counts[match.group(1)] += 1
    if sum(counts.values()) == 0:
        raise common.CheckError(f"{path}: no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--max-share", type=float, default=28.0, help="percent of instances in SLVT")
    args = parser.parse_args()

    common.print_inputs(NAME, [args.port_netlist, args.top_netlist],
                        {"limit": f"SLVT <= {args.max_share:g}% of instances"})

    port = count_level(args.port_netlist, "cfm_port")
    top = count_level(args.top_netlist, "cfm_top")
    whole = Counter({vt: PARTITION_COPIES * port[vt] + top[vt] for vt in ("R", "L", "SL")})

    rows = []
    misses = []
    for level, counts in (("cfm_port", port), ("cfm_top", top), ("design (4 x cfm_port + cfm_top)", whole)):
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        rows.append([level, total, counts["R"], counts["L"], counts["SL"], f"{share:.1f}"])
        if share > args.max_share:
            misses.append(f"{level}: SLVT {share:.1f}% of {total} instances")

    common.print_table(["level", "instances", "RVT", "LVT", "SLVT", "slvt_pct"], rows)
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
