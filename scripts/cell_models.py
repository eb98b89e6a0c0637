#!/usr/bin/env python3
# ----------------------------------------------------------------
# cell_models.py
# Run-time cell models of all three thresholds
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The kit's models come in RVT only. The LVT and SLVT cells have the
# same function, so each model is copied under their names.
THRESHOLDS = ("L", "SL")

# Registers get 10 ps from clock to output. With no other delay in
# the netlist, a register behind more clock buffers than its neighbour
# would otherwise take the neighbour's new value in the same step.
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?|IQN?),")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", required=True, help="folder of the kit's standard-cell models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit_models).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        print(f"ERROR expected 5 model files in {args.kit_models}, found {len(sources)}")
        return 2

    text = []
    modules = 0
    for source in sources:
        content = source.read_text()
        if "_ASAP7_75t_R" not in content:
            print(f"ERROR no cell models in {source}")
            return 2
        text.append(_delay_registers(content))
        for match in re.finditer(r"((?:`celldefine\n)?module (\w+)_ASAP7_75t_R\b.*?endmodule\n)", content, re.S):
            body, base = match.group(1), match.group(2)
            for threshold in THRESHOLDS:
                renamed = body.replace(f"module {base}_ASAP7_75t_R", f"module {base}_ASAP7_75t_{threshold}", 1)
                if body.startswith("`celldefine"):
                    renamed += "`endcelldefine\n"
                text.append(_delay_registers(renamed))
            modules += 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(text))
    print(f"{modules} cell models, {3 * modules} with the thresholds, in {args.output}")
    return 0


def _delay_registers(text):
    lines = []
    module = ""
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*module (\w+)", line)
        if start:
            module = start.group(1)
        if REGISTER.match(module):
            line = OUTPUT_BUFFER.sub(r"\1buf #(0.01) (\2,", line)
        lines.append(line)
    return "".join(lines)


if __name__ == "__main__":
    sys.exit(main())
