#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_xprop.py
# Four-state reset simulation of the RTL and netlist
# ----------------------------------------------------------------

import argparse
import json
from pathlib import Path

import checks_common as common

NAME = "reset X-propagation"


def run(args, label, files, template):
    out = Path(args.out) / label
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in files + [args.bench]) + "\n")
    command = template.format(top="xprop_tb", include=Path(args.include).resolve(), files=file_list.resolve())
    # A run with unknown outputs ends on the bench's $error, which the
    # simulator reports with exit status 1.
    text = common.run_tool(command, out / "sim.log", args.timeout, exit_codes=(0, 1))
    unknown = [line for line in text.splitlines() if line.startswith("XPROP unknown")]
    passed = any(line.startswith("XPROP PASS") for line in text.splitlines())
    failed = any(line.startswith("XPROP FAIL") for line in text.splitlines())
    if not passed and not failed:
        raise common.CheckError(f"{label}: the simulation printed no verdict (log {out / 'sim.log'})")
    return passed and not failed, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="RTL file list")
    parser.add_argument("--include", default="rtl")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl-simulator", required=True, help="RTL run, with {top}, {include} and {files}")
    parser.add_argument("--gate-simulator", required=True, help="gate-level run, with the same fields")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    rtl = json.loads(Path(args.design).read_text())["files"]
    common.print_inputs(NAME, [args.design] + rtl + [args.sram_model, args.cell_models, args.port_netlist,
                                                    args.top_netlist, args.bench])

    rows = []
    misses = []
    for label, files, template in (
            ("rtl", rtl + [args.sram_model], args.rtl_simulator),
            ("netlist", [args.cell_models, args.sram_model, args.port_netlist, args.top_netlist],
             args.gate_simulator)):
        passed, unknown = run(args, label, files, template)
        rows.append([label, "known" if passed else "UNKNOWN", len(unknown)])
        if not passed:
            misses.append(f"{label}: control outputs unknown after reset, such as "
                          + "; ".join(line.split(" ", 2)[2] for line in unknown[:3]))

    common.print_table(["design", "control_outputs", "unknown_reports"], rows)
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
