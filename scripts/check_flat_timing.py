#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_flat_timing.py
# Setup and hold of both levels read flat
# ----------------------------------------------------------------

import argparse

import checks_common as common

NAME = "flat timing"


def main():
    parser = argparse.ArgumentParser()
    common.add_flat_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=list(common.MODES))
    parser.add_argument("--corners", nargs="+", default=list(common.CORNERS))
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that passes (ps)")
    args = parser.parse_args()

    common.print_inputs(NAME, common.flat_inputs(args), {
        "stage": "clock tree built" if args.clock_tree_built else
                 f"ideal clocks, {args.ideal_recovered_latency:g} ps on recovered-clock registers",
        "limit": f"slack >= {args.min_slack:g} ps",
    })

    # ----------------------------------------------------------------
    # Sessions
    # ----------------------------------------------------------------

    rows = []
    misses = []
    for mode in args.modes:
        for corner in args.corners:
            results = {}
            for words in common.run_flat_session(args, "flat_timing.tcl", mode, corner):
                if len(words) < 3 or words[1] not in ("setup", "hold"):
                    raise common.CheckError(f"unread result line: {' '.join(words)}")
                results.setdefault(words[0], {})[words[1]] = words[2:]
            if "all" not in results or len(results) < 2:
                raise common.CheckError(f"no clocks reported for {mode} {corner}")

            for clock, checks in results.items():
                row = [mode, corner, clock]
                for check in ("setup", "hold"):
                    if check not in checks:
                        raise common.CheckError(f"{mode} {corner} {clock}: no {check} result")
                    value = checks[check][0]
                    if value == "none":
                        misses.append(f"{mode} {corner} {clock}: no {check} path was timed")
                        row.append("none")
                        continue
                    slack = float(value)
                    row.append(f"{slack:.1f}")
                    if slack < args.min_slack:
                        endpoint = checks[check][1] if len(checks[check]) > 1 else "whole design"
                        misses.append(f"{mode} {corner} {clock} {check} slack {slack:.1f} ps at {endpoint}")
                rows.append(row)

    # ----------------------------------------------------------------
    # Table
    # ----------------------------------------------------------------

    text = common.print_table(["mode", "corner", "clock", "setup_ps", "hold_ps"], rows)
    (common.Path(args.out) / "summary.txt").write_text(text + "\n")
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
