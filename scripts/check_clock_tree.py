#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_clock_tree.py
# Clock insertion and skew across the hierarchy
# ----------------------------------------------------------------

import argparse

import checks_common as common

NAME = "clock tree"


def main():
    parser = argparse.ArgumentParser()
    common.add_flat_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=list(common.CORNERS))
    parser.add_argument("--core-insertion", type=float, default=595.0, help="ps, clk_core top pin to sink")
    parser.add_argument("--recovered-insertion", type=float, default=350.0, help="ps, rck_* top pin to sink")
    parser.add_argument("--hierarchy-skew", type=float, default=100.0, help="ps, clk_core over all sinks")
    parser.add_argument("--partition-skew", type=float, default=80.0, help="ps, one domain in one partition")
    parser.add_argument("--sram-lead", type=float, default=60.0, help="ps that an SRAM clock pin may lead the registers by")
    args = parser.parse_args()

    common.print_inputs(NAME, common.flat_inputs(args), {
        "stage": "clock tree built" if args.clock_tree_built else "no clock tree (propagated through unbuffered nets)",
        "limits": f"insertion clk_core {args.core_insertion:g} ps, rck_* {args.recovered_insertion:g} ps; "
                  f"skew {args.hierarchy_skew:g} ps across, {args.partition_skew:g} ps in a partition; "
                  f"SRAM clock pins up to {args.sram_lead:g} ps early",
    })

    rows = []
    misses = []
    for corner in args.corners:
        groups = {}
        for words in common.run_flat_session(args, "clock_tree.tcl", "func", corner):
            if len(words) == 2 and words[1] == "none":
                misses.append(f"{corner} {words[0]}: no sinks found")
                continue
            if len(words) != 7:
                raise common.CheckError(f"unread result line: {' '.join(words)}")
            clock, group, count, low, high, low_pin, high_pin = words
            groups[(clock, group)] = (int(count), float(low), float(high), low_pin, high_pin)
        if not any(clock == "clk_core" for clock, group in groups):
            raise common.CheckError(f"{corner}: no clk_core sinks reported")
        recovered = sorted({clock for clock, group in groups if clock.startswith("rck_")})
        if len(recovered) != 8:
            raise common.CheckError(f"{corner}: expected 8 recovered clocks, found {len(recovered)}")

        # ----------------------------------------------------------------
        # Per partition and domain
        # ----------------------------------------------------------------

        for (clock, group), (count, low, high, low_pin, high_pin) in sorted(groups.items()):
            skew = high - low
            limit = ""
            if group.startswith("u_port") and clock != "clk_reg":
                limit = f"{args.partition_skew:g}"
                if skew > args.partition_skew:
                    misses.append(f"{corner} {clock} in {group}: skew {skew:.1f} ps "
                                  f"({low_pin} {low:.1f} to {high_pin} {high:.1f})")
            if clock.startswith("rck_") and high > args.recovered_insertion:
                misses.append(f"{corner} {clock}: insertion {high:.1f} ps at {high_pin}")
            rows.append([corner, clock, group, count, f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}", limit])

        # ----------------------------------------------------------------
        # clk_core across the hierarchy
        # ----------------------------------------------------------------

        # The SRAM clock pins are tapped ahead of their input registers on
        # purpose, to cover the macro's hold. Counted at their own arrival,
        # that lead alone takes most of the 100 ps at SS. Each pin may lead by
        # up to --sram-lead without counting: it is taken at its arrival
        # plus the lead, but no later than the middle of the registers'
        # spread (the lead shrinks with the tree at FF). A pin tapped
        # further ahead, or after that middle, still counts as skew.
        registers = [values for (clock, group), values in groups.items()
                     if clock == "clk_core" and group != "sram"]
        sram = groups.get(("clk_core", "sram"))
        if sram is None:
            raise common.CheckError(f"{corner}: no SRAM clock pins reported")
        low, low_pin = min((values[1], values[3]) for values in registers)
        high, high_pin = max((values[2], values[4]) for values in registers)
        middle = (low + high) / 2.0
        latest, latest_pin = max((high, high_pin), (sram[2], sram[4]))
        count = sum(values[0] for values in registers) + sram[0]
        for arrival, pin in ((sram[1], sram[3]), (sram[2], sram[4])):
            counted = max(arrival, min(arrival + args.sram_lead, middle))
            label = f"{pin} {arrival:.1f}" + (f" + {counted - arrival:.1f} lead" if counted > arrival else "")
            if counted < low:
                low, low_pin = counted, label
            if counted > high:
                high, high_pin = counted, label
        rows.append([corner, "clk_core", "all", count, f"{low:.1f}", f"{high:.1f}", f"{high - low:.1f}",
                     f"{args.hierarchy_skew:g}"])
        if high - low > args.hierarchy_skew:
            misses.append(f"{corner} clk_core across the hierarchy: skew {high - low:.1f} ps "
                          f"({low_pin} as {low:.1f} to {high_pin} as {high:.1f})")
        if latest > args.core_insertion:
            misses.append(f"{corner} clk_core: insertion {latest:.1f} ps at {latest_pin}")

    text = common.print_table(["corner", "clock", "sinks_in", "count", "min_ps", "max_ps", "skew_ps",
                               "skew_limit"], rows)
    (common.Path(args.out) / "summary.txt").write_text(text + "\n")
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
