#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_timing_models.py
# Liberty timing views against the routed level
# ----------------------------------------------------------------

import argparse
import re
from pathlib import Path

import checks_common as common

NAME = "timing models"

# The view and this check read the same wires, so only the view's own
# making parts them. On the routed levels, at SS and FF, hold and
# output arcs came within 0.9 ps and setup within 1.1 ps at the ports'
# own slews. With the partition's input slews set to 20 and 40 ps, on
# the view's own points, hold came within 0.01 ps and setup within
# 1.9 ps, the view's setup lying below the level's. 2.0 ps covers that
# and is a quarter of the least uncertainty of the constraints (8 ps
# hold). A view of the other corner is 20 to 250 ps off.
TOLERANCE_PS = 2.0

INPUT_ARCS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
}
OUTPUT_ARCS = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]|\s+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    words = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise common.CheckError(f"{path}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        word = match.group(0)
        if word.startswith("/*") or word.isspace() or word == "\\\n":
            continue
        words.append(word[1:-1] if word.startswith('"') else word)
    if position != len(text):
        raise common.CheckError(f"{path}: cannot read {text[position:position + 40]!r}")

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            if not stack:
                raise common.CheckError(f"{path}: unbalanced braces")
            index += 1
        elif index + 1 < len(words) and words[index + 1] == ":":
            stack[-1].attributes[word] = words[index + 2]
            index += 4 if index + 3 < len(words) and words[index + 3] == ";" else 3
        elif index + 1 < len(words) and words[index + 1] == "(":
            close = words.index(")", index)
            arguments = [value for value in words[index + 2:close] if value != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(word, arguments)
                index = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            raise common.CheckError(f"{path}: unexpected {word!r}")
    if len(stack) != 1:
        raise common.CheckError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise common.CheckError(f"{path}: expected one library")
    return libraries[0]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.names[0]) if group.names else None
        if template is None:
            raise common.CheckError(f"{path}: table {group.kind} has no template {group.names}")
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                continue
            index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            self.variables.append(variable)
            self.axes.append(numbers(index))
        values = numbers(group.attributes["values"])
        if len(self.axes) == 2:
            width = len(self.axes[1])
            self.values = [values[row * width:(row + 1) * width] for row in range(len(self.axes[0]))]
        else:
            self.values = values
        if len(values) != (len(self.axes[0]) * len(self.axes[1]) if len(self.axes) == 2 else len(self.axes[0])):
            raise common.CheckError(f"{path}: table {group.kind} does not fit its template")

    def value(self, point):
        position = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return along(self.axes[0], self.values, position[0])
        column = [along(self.axes[1], row, position[1]) for row in self.values]
        return along(self.axes[0], column, position[0])


def along(axis, values, x):
    """Straight line between the two nearest points, and beyond the
    ends along the last segment, as a timing tool reads a table."""
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and x > axis[segment + 1]:
        segment += 1
    x0, x1 = axis[segment], axis[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_model(path, level):
    library = read_liberty(path)
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.names == [level]]
    if len(cells) != 1:
        raise common.CheckError(f"{path}: no cell {level}")
    pins = {}
    for group in cells[0].groups:
        members = group.children("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.names[0]] = pin
    return pins, templates, library.attributes.get("comment", "")


# ----------------------------------------------------------------
# Router session
# ----------------------------------------------------------------

def run_session(args, corner):
    libraries = [lib for lib in common.kit_libraries(args.platform, corner) if "fakeram" not in lib]
    libraries += [pattern.format(corner=corner) for pattern in args.macro_lib]
    env = {
        "DATABASE":  args.database,
        "LIB_FILES": " ".join(libraries),
        "SDC_FILE":  args.constraints,
        "SPEF_FILE": args.spef,
    }
    script = Path(__file__).resolve().parent / "routed_level.tcl"
    log = Path(args.out) / f"{corner}.log"
    text = common.run_tool(f"{args.router} {script}", log, args.timeout, env=env)
    lines = [line.split() for line in text.splitlines() if line.startswith("CHECK ")]
    if ["CHECK", "done"] not in lines:
        raise common.CheckError(f"routed_level.tcl ended early for {corner} (log {log})")

    ports, inputs, outputs, unread, bounds = {}, {}, {}, [], []
    for words in lines:
        kind = words[1]
        if kind == "done":
            continue
        if kind == "port" and len(words) == 9:
            ports[words[2]] = {"direction": words[3], "slew": [float(value) for value in words[4:8]],
                               "load": float(words[8])}
        elif kind == "input" and len(words) == 9:
            port, clock, edge, check, rf, value, endpoint = words[2:]
            key = (port, clock, edge, check, rf)
            if key not in inputs or float(value) > inputs[key][0]:
                inputs[key] = (float(value), endpoint)
        elif kind == "output" and len(words) == 8:
            port, clock, edge, rf, early, late = words[2:]
            for side, value in (("early", float(early)), ("late", float(late))):
                key = (port, clock, edge, side, rf)
                if key not in outputs or (value > outputs[key][0]) == (side == "late"):
                    outputs[key] = (value, "")
        elif kind == "unread" and len(words) == 6:
            unread.append(" ".join(words[2:]))
        elif kind == "bound" and len(words) == 6:
            bounds.append(" ".join(words[2:]))
        else:
            raise common.CheckError(f"unread result line: {' '.join(words)}")
    if not ports or not inputs or not outputs:
        raise common.CheckError(f"{corner}: no ports or no figures reported (log {log})")
    return ports, inputs, outputs, unread, bounds


# ----------------------------------------------------------------
# Model figures at the level's own slews and loads
# ----------------------------------------------------------------

SLEW = {("max", "rise"): 0, ("max", "fall"): 1, ("min", "rise"): 2, ("min", "fall"): 3}


def model_figures(pins, templates, ports, path):
    figures = {}
    points = {}
    unknown = []
    for port, pin in pins.items():
        if port not in ports:
            continue
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type in CLOCK_ARCS:
                continue
            clock = timing.attributes.get("related_pin")
            if clock not in ports:
                raise common.CheckError(f"{path}: {port} is timed against {clock}, which is no port")
            if timing_type in INPUT_ARCS:
                check, edge = INPUT_ARCS[timing_type]
                bound = "max" if check == "setup" else "min"
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type in OUTPUT_ARCS:
                edge = OUTPUT_ARCS[timing_type]
                check = "early" if "sdf_cond" in timing.attributes else "late"
                bound = "min" if check == "early" else "max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                unknown.append(f"{port} {timing_type} to {clock}")
                continue
            for rf, table_kind in tables.items():
                for group in timing.children(table_kind):
                    point = {
                        "related_pin_transition":      ports[clock]["slew"][SLEW[(bound, edge)]],
                        "input_net_transition":        ports[clock]["slew"][SLEW[(bound, edge)]],
                        "constrained_pin_transition":  ports[port]["slew"][SLEW[(bound, rf)]],
                        "total_output_net_capacitance": ports[port]["load"] + float(pin.attributes.get("capacitance", 0)),
                    }
                    key = (port, clock, edge, check, rf)
                    value = Table(group, templates, path).value(point)
                    if key not in figures or (value < figures[key] if check == "early" else value > figures[key]):
                        figures[key] = value
                        points[key] = point
    return figures, points, unknown


# ----------------------------------------------------------------
# Check
# ----------------------------------------------------------------

def aligned(header, rows):
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    return "".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n"
                   for row in table)


def bus_name(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command line of the router's shell")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--constraints", required=True, help="the views' SDC")
    parser.add_argument("--model", required=True, help="view of one corner, {corner} in its name")
    parser.add_argument("--macro-lib", nargs="*", default=[], help="macro views, {corner} in a name")
    parser.add_argument("--corners", nargs="+", default=list(common.CORNERS))
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps, view against level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    models = {corner: args.model.format(corner=corner) for corner in args.corners}
    macros = [pattern.format(corner=corner) for corner in args.corners for pattern in args.macro_lib]
    common.print_inputs(NAME, [args.database, args.spef, args.constraints, *models.values(), *macros], {
        "level": args.level,
        "limit": f"view within {args.tolerance:g} ps of the level, every setup, hold and output arc",
    })
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    misses = []
    notes = []
    arc_rows = []
    for corner in args.corners:
        ports, inputs, outputs, unread, bounds = run_session(args, corner)
        pins, templates, comment = read_model(models[corner], args.level)
        for path in unread:
            misses.append(f"{corner} path of another kind, not compared: {path}")

        # A reset bound set with -from alone also ends at gates that feed
        # a clock network. No clock checks there, so the view has no arc.
        for path in bounds:
            notes.append(f"{corner} bound only, no clock check at its end: {path}")

        # ----------------------------------------------------------------
        # Ports of both
        # ----------------------------------------------------------------

        for port, data in sorted(ports.items()):
            if port not in pins:
                misses.append(f"{corner} {port}: no pin in the view")
            elif pins[port].attributes.get("direction") != data["direction"]:
                misses.append(f"{corner} {port}: {pins[port].attributes.get('direction')} in the view, "
                              f"{data['direction']} in the level")
        for port in sorted(set(pins) - set(ports)):
            misses.append(f"{corner} {port}: pin of the view that the level does not have")

        figures, points, unknown = model_figures(pins, templates, ports, models[corner])
        for arc in unknown:
            misses.append(f"{corner} arc not compared: {arc}")

        # ----------------------------------------------------------------
        # Arcs
        # ----------------------------------------------------------------

        level_figures = {**inputs, **outputs}
        timed_setup = {(port, clock, edge) for port, clock, edge, check, rf in inputs if check == "setup"}
        timed_hold = {(port, clock, edge) for port, clock, edge, check, rf in inputs if check == "hold"}
        clocks = {key[1] for key in list(figures) + list(level_figures)}
        groups = {bus_name(port): {"arcs": 0, "cut": 0} for port in ports if port not in clocks}
        for key in sorted(set(figures) | set(level_figures)):
            port, clock, edge, check, rf = key
            group = groups.setdefault(bus_name(port), {"arcs": 0, "cut": 0})
            view = figures.get(key)
            level = level_figures.get(key, (None, ""))[0]
            at = level_figures.get(key, (None, ""))[1]
            label = f"{port} {check} {rf} ({clock} {edge})"
            if view is None:
                misses.append(f"{corner} {label}: timed in the level, no arc in the view")
                arc_rows.append([corner, port, clock, edge, check, rf, "-", f"{level:.2f}", "-", at])
                continue
            if level is None:
                # The constraints cut hold from the reset pins below their
                # bound. A view that leaves out exceptions with -to keeps
                # such an arc, which only makes it the tighter.
                if check == "hold" and (port, clock, edge) in timed_setup and (port, clock, edge) not in timed_hold:
                    group["cut"] += 1
                    notes.append(f"{corner} {label}: hold in the view, none in the level, whose "
                                 f"constraints time setup alone from this pin")
                else:
                    misses.append(f"{corner} {label}: arc in the view, not timed in the level")
                arc_rows.append([corner, port, clock, edge, check, rf, f"{view:.2f}", "-", "-", "cut"])
                continue
            diff = view - level
            group["arcs"] += 1
            worst = group.get(check)
            if worst is None or abs(diff) > abs(worst[0]):
                group[check] = (diff, f"{port} {rf}")
            if abs(diff) > args.tolerance:
                misses.append(f"{corner} {label}: view {view:.2f} ps, level {level:.2f} ps, "
                              f"off by {diff:+.2f} ps")
            arc_rows.append([corner, port, clock, edge, check, rf, f"{view:.2f}", f"{level:.2f}", f"{diff:+.2f}", at])

        for name, group in sorted(groups.items()):
            row = [corner, name, group["arcs"]]
            for check in ("setup", "hold", "late", "early"):
                row.append(f"{group[check][0]:+.2f}" if check in group else "-")
            row.append(group["cut"] or "-")
            rows.append(row)
        if "estimate" in comment.lower():
            notes.append(f"{corner} view comment: {comment}")

    # ----------------------------------------------------------------
    # Table
    # ----------------------------------------------------------------

    print("Worst difference of view from level (ps) in each group of ports. Every arc is in arcs.txt.")
    text = common.print_table(["corner", "ports", "arcs", "setup_ps", "hold_ps", "late_ps", "early_ps", "cut"], rows)
    (out / "summary.txt").write_text(text + "\n")
    (out / "arcs.txt").write_text(aligned(["corner", "port", "clock", "edge", "figure", "rf", "view_ps",
                                           "level_ps", "diff_ps", "endpoint"], arc_rows))
    print()
    for note in sorted(set(notes))[:12]:
        print(f"note: {note}")
    if len(set(notes)) > 12:
        print(f"note: {len(set(notes)) - 12} more in arcs.txt")
    return common.finish(NAME, misses)


if __name__ == "__main__":
    common.main_guard(NAME, main)
