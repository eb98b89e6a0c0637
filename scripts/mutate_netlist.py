#!/usr/bin/env python3
# ----------------------------------------------------------------
# mutate_netlist.py
# Faulty netlist copies for the checks' failure runs
# ----------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLOATING_NET = "fault_floating_net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="glob of exactly one instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tie", choices=["0", "1"], help="tie the pin to a constant instead of a floating net")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    statements = list(re.finditer(r"^ (\S+) \\?(\S+) +\((.*?)\);\n", text, re.S | re.M))
    chosen = [match for match in statements if fnmatch.fnmatchcase(match.group(2), args.instance)]
    if len(chosen) != 1:
        print(f"ERROR {len(chosen)} instances match {args.instance}")
        return 2
    match = chosen[0]
    connection = re.compile(rf"\.{re.escape(args.pin)}\(([^()]*)\)")
    if not connection.search(match.group(3)):
        print(f"ERROR {match.group(2)} has no pin {args.pin}")
        return 2

    value = f"1'b{args.tie}" if args.tie else FLOATING_NET
    statement = match.group(0)
    mutated = statement.replace(connection.search(statement).group(0), f".{args.pin}({value})", 1)
    text = text[:match.start()] + mutated + text[match.end():]
    if not args.tie:
        text = re.sub(r"(^module [^;]*;\n)", rf"\1 wire {FLOATING_NET};\n", text, count=1, flags=re.S | re.M)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"{match.group(2)}.{args.pin} now on {value} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
