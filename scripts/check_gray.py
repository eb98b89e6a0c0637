#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_gray.py
# Spread and delay of every Gray pointer bus
# ----------------------------------------------------------------

import argparse

import checks_common as common

NAME = "Gray buses"


def main():
    parser = argparse.ArgumentParser()
    common.add_flat_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=list(common.CORNERS))
    parser.add_argument("--max-spread", type=float, default=150.0, help="ps, bit-to-bit arrival spread")
    parser.add_argument("--max-delay", type=float, default=800.0, help="ps, source flop to first stage")
    parser.add_argument("--table", required=True, help="bus table written for the run record")
    args = parser.parse_args()

    common.print_inputs(NAME, common.flat_inputs(args), {
        "stage": "clock tree built" if args.clock_tree_built else
                 f"ideal clocks, {args.ideal_recovered_latency:g} ps on recovered-clock registers",
        "limits": f"spread {args.max_spread:g} ps, delay {args.max_delay:g} ps",
    })

    # ----------------------------------------------------------------
    # Arrivals per bit
    # ----------------------------------------------------------------

    rows = []
    bit_rows = []
    misses = []
    for corner in args.corners:
        buses = {}
        for words in common.run_flat_session(args, "gray_bus.tcl", "func", corner):
            if len(words) != 7:
                raise common.CheckError(f"unread result line: {' '.join(words)}")
            partition, direction, pointer, bit, launch, arrival, source = words
            delay = float(arrival) - float(launch)
            buses.setdefault((partition, direction, pointer), []).append((int(bit), float(arrival), delay))
            bit_rows.append([corner, partition, f"u_elastic_{direction}", f"{pointer}_gray_q[{bit}]",
                             f"{float(launch):.1f}", f"{float(arrival):.1f}", f"{delay:.1f}"])
        if len(buses) != 16 or any(len(bits) != 5 for bits in buses.values()):
            raise common.CheckError(f"{corner}: expected 16 buses of 5 bits, read {len(buses)}")

        # ----------------------------------------------------------------
        # Per bus
        # ----------------------------------------------------------------

        for (partition, direction, pointer), bits in sorted(buses.items()):
            arrivals = [arrival for bit, arrival, delay in bits]
            spread = max(arrivals) - min(arrivals)
            worst_bit, _, worst_delay = max(bits, key=lambda entry: entry[2])
            bus = f"{partition}/u_elastic_{direction}.{pointer}_gray_q"
            verdict = "pass"
            if spread > args.max_spread:
                misses.append(f"{corner} {bus}: spread {spread:.1f} ps")
                verdict = "FAIL"
            if worst_delay > args.max_delay:
                misses.append(f"{corner} {bus}[{worst_bit}]: delay {worst_delay:.1f} ps")
                verdict = "FAIL"
            rows.append([corner, bus, f"{min(arrivals):.1f}", f"{max(arrivals):.1f}", f"{spread:.1f}",
                         f"{worst_delay:.1f}", verdict])

    # ----------------------------------------------------------------
    # Tables
    # ----------------------------------------------------------------

    header = ["corner", "bus", "first_ps", "last_ps", "spread_ps", "delay_ps", "result"]
    text = common.print_table(header, rows)
    print(f"\nbus table with each bit's arrival: {args.table}")
    with open(args.table, "w") as table:
        table.write("Gray pointer buses: arrival at the first synchronizer stage, launch clock included\n")
        table.write(f"limits: spread {args.max_spread:g} ps, delay {args.max_delay:g} ps\n\n")
        table.write(text + "\n\n")
        widths = [max(len(str(row[i])) for row in bit_rows + [["corner", "partition", "buffer", "bit",
                  "launch_ps", "arrival_ps", "delay_ps"]]) for i in range(7)]
        for row in [["corner", "partition", "buffer", "bit", "launch_ps", "arrival_ps", "delay_ps"]] + bit_rows:
            table.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
