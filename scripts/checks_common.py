# ----------------------------------------------------------------
# checks_common.py
# Shared readers and reporting of the design checks
# ----------------------------------------------------------------

import gzip
import hashlib
import os
import re
import shlex
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Run record
# ----------------------------------------------------------------

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def git_commit():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + ("+changes" if dirty else "")


def require(paths):
    missing = [str(p) for p in paths if not Path(p).is_file()]
    if missing:
        raise CheckError("missing input: " + ", ".join(missing))


def print_inputs(title, paths, settings=None):
    paths = list(dict.fromkeys(str(path) for path in paths))
    require(paths)
    print(f"== {title}")
    print(f"{'commit':<10} {git_commit()}")
    for key, value in (settings or {}).items():
        print(f"{key:<10} {value}")
    for path in paths:
        print(f"{'input':<10} {file_hash(path)}  {path}")
    print()


def print_table(header, rows):
    table = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = []
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    text = "\n".join(lines)
    print(text)
    return text


def finish(name, misses):
    print()
    if misses:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"{name}: FAIL ({len(misses)} misses)")
        return 1
    print(f"{name}: PASS")
    return 0


def main_guard(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        print(f"ERROR {error}")
        print(f"{name}: FAIL (could not run)")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print(f"{name}: FAIL (crashed)")
        sys.exit(3)


# ----------------------------------------------------------------
# External commands
# ----------------------------------------------------------------

def run_tool(command, log_path, timeout_s, env=None, cwd=None, exit_codes=(0,)):
    """Runs a command line given by make, with its output in a log."""
    words = shlex.split(command) if isinstance(command, str) else list(command)
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    run_env = dict(os.environ)
    run_env.update(env or {})
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, env=run_env,
                                    cwd=cwd, timeout=timeout_s, start_new_session=True)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout_s} s: {' '.join(words[:3])} (log {log_path})")
        except OSError as error:
            raise CheckError(f"cannot start {words[0]}: {error}")
    text = log_path.read_text(errors="replace")
    if result.returncode not in exit_codes:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"exit {result.returncode} from {words[0]} (log {log_path}):\n{tail}")
    return text


# ----------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=#]",
                   re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"netlist: cannot read {gap.strip()[:40]!r}")
        position = match.end()
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        if word.startswith("\\"):
            word = word[1:]
        yield word
    if text[position:].strip():
        raise CheckError(f"netlist: cannot read {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb)
        self.instances = []   # (master, name, {pin: [bit nets]})
        self.assigns = []     # (left bit, right bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    """Modules of a flat netlist written by the router, with every
    connection taken apart into single bits."""
    words = list(tokens(Path(path).read_text()))
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise CheckError(f"netlist {path}: expected {word!r}, found {words[position]!r}")
        position += 1

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    while position < len(words):
        expect("module")
        module = Module(take())
        modules[module.name] = module
        widths = {}
        expect("(")
        while words[position] != ")":
            position += 1
        expect(")")
        expect(";")
        while words[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if words[position] == "[":
                    position += 1
                    msb = int(take())
                    expect(":")
                    lsb = int(take())
                    expect("]")
                while True:
                    name = take()
                    widths[name] = (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                left, position = _expression(words, position, widths)
                expect("=")
                right, position = _expression(words, position, widths)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist {path}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                master = keyword
                name = take()
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    if words[position] == ")":
                        bits = []
                    else:
                        bits, position = _expression(words, position, widths)
                    expect(")")
                    pins[pin] = bits
                    if words[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
    return modules


def _expression(words, position, widths):
    if words[position] == "{":
        position += 1
        bits = []
        while True:
            part, position = _expression(words, position, widths)
            bits.extend(part)
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "}":
                raise CheckError(f"netlist: expected '}}', found {words[position]!r}")
            return bits, position + 1
    word = words[position]
    position += 1
    constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", word)
    if constant:
        digits = constant.group(3).replace("_", "")
        width = int(constant.group(1))
        return [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]], position
    if position < len(words) and words[position] == "[":
        index = int(words[position + 1])
        if words[position + 2] == ":":
            low = int(words[position + 3])
            step = -1 if index >= low else 1
            return [f"{word}[{i}]" for i in range(index, low + step, step)], position + 5
        return [f"{word}[{index}]"], position + 3
    msb, lsb = widths.get(word, (None, None))
    if msb is None:
        return [word], position
    step = -1 if msb >= lsb else 1
    return [f"{word}[{i}]" for i in range(msb, lsb + step, step)], position


# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

def read_liberty_cells(paths):
    """Pin directions and kind of each cell: register (ff, memory),
    latch, clock gate or plain logic, with the clock pins marked."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|memory)\s*\(\s*\"?([^\s\")]*)")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = {"pins": {}, "kind": "logic", "clock_pins": set()}
                        cells[name] = cell
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin = name
                        pin_depth = depth
                        cell["pins"][pin] = "input"
                    elif cell is not None and kind in ("ff", "memory") and cell["kind"] == "logic":
                        cell["kind"] = "ff"
                    elif cell is not None and kind == "latch" and cell["kind"] == "logic":
                        cell["kind"] = "latch"
                elif cell is not None:
                    if "clock_gating_integrated_cell" in line:
                        cell["kind"] = "gate"
                    elif pin is not None:
                        direction = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                        if direction and depth == pin_depth + 1:
                            cell["pins"][pin] = direction.group(1)
                        elif re.match(r"\s*clock\s*:\s*\"?true", line) and depth == pin_depth + 1:
                            cell["clock_pins"].add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not cells:
        raise CheckError("no cells read from the Liberty files")
    return cells


def kit_libraries(platform_dir, corner):
    lib_dir = Path(platform_dir) / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for family, stamp in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                              ("SIMPLE", "211120")):
            files.append(lib_dir / f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{stamp}.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    files.append(lib_dir / "fakeram_256x64.lib")
    return [str(path) for path in files]


# ----------------------------------------------------------------
# Flat sessions in the router
# ----------------------------------------------------------------

CORNERS = ("SS", "FF")
MODES   = ("func", "shift")


def add_flat_arguments(parser):
    parser.add_argument("--router", required=True, help="command line of the router's shell")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--top-func-sdc", help="the top's func constraints, by default those in --constraints")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-spef", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--port-spef", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--clock-tree-built", type=int, choices=(0, 1), required=True)
    parser.add_argument("--ideal-recovered-latency", type=float, default=0.0,
                        help="ps on recovered-clock registers while the tree is not built")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)


def flat_inputs(args):
    return [args.top_netlist, args.port_netlist, *args.top_spef, *args.port_spef]


def run_flat_session(args, script, mode, corner, extra_env=None):
    corner_index = CORNERS.index(corner)
    base = Path(args.out) / f"{mode}_{corner}"
    top_sdc = Path(args.constraints) / f"cfm_top.{mode}.sdc"
    if mode == "func" and args.top_func_sdc:
        top_sdc = Path(args.top_func_sdc)
    env = {
        "LIB_FILES":         " ".join(kit_libraries(args.platform, corner)),
        "TOP_NETLIST":       args.top_netlist,
        "PORT_NETLIST":      args.port_netlist,
        "TOP_SPEF":          args.top_spef[corner_index],
        "PORT_SPEF":         args.port_spef[corner_index],
        "CONSTRAINT_DIR":    args.constraints,
        "TOP_SDC_FILE":      str(top_sdc),
        "CHECK_MODE":        mode,
        "CLOCK_TREE_BUILT":  str(args.clock_tree_built),
        "IDEAL_RECOVERED_LATENCY": str(args.ideal_recovered_latency if not args.clock_tree_built else 0.0),
        "REPORT_BASE":       str(base),
    }
    env.update(extra_env or {})
    script_path = Path(__file__).resolve().parent / script
    text = run_tool(f"{args.router} {script_path}", f"{base}.log", args.timeout, env=env)
    lines = text.splitlines()
    if not any(line.strip() == "CHECK done" for line in lines):
        raise CheckError(f"{script} ended early for {mode} {corner} (log {base}.log)")
    return [line.split()[1:] for line in lines if line.startswith("CHECK ") and line.strip() != "CHECK done"]
