#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_lef_pins.py
# Outline and pins of two abstracts compared
# ----------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def read_lef(path, macro):
    text = Path(path).read_text()
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    if not start:
        raise ValueError(f"{path}: no MACRO {macro}")
    end = text.index(f"END {macro}", start.end())
    body = text[start.end():end]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: {macro} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in rect.groups()))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      tuple(sorted(shapes)))
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        old_size, old_pins = read_lef(args.old, args.macro)
        new_size, new_pins = read_lef(args.new, args.macro)
    except (OSError, ValueError) as error:
        print(f"ERROR  {error}")
        return 2

    misses = []
    if old_size != new_size:
        misses.append(f"outline {old_size[0]:g} x {old_size[1]:g} um became {new_size[0]:g} x {new_size[1]:g} um")
    for name in sorted(set(old_pins) - set(new_pins)):
        misses.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        misses.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        if old_pins[name] != new_pins[name]:
            misses.append(f"pin {name} differs: {old_pins[name]} against {new_pins[name]}")

    print(f"{args.macro}: outline {new_size[0]:g} x {new_size[1]:g} um, {len(new_pins)} pins, "
          f"{len(old_pins)} in the old abstract")
    for miss in misses[:20]:
        print(f"MISS  {miss}")
    if len(misses) > 20:
        print(f"MISS  ... {len(misses) - 20} more")
    print(f"abstract pins: {'PASS' if not misses else f'FAIL ({len(misses)} differences)'}")
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
