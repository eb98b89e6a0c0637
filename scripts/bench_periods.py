#!/usr/bin/env python3
# ----------------------------------------------------------------
# bench_periods.py
# Both testbenches at several core periods
# ----------------------------------------------------------------
"""Builds the top and partition testbenches with Verilator and runs every
run of each at each core period given, with the plusargs of the sign-off
configuration. A run passes when its last line is BENCH PASS and no line
says BENCH FAIL or $error. Exit 0 when every run passes, 1 when one fails,
2 when a bench could not be built or a run could not be read."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "-O1", "--output-split-cfuncs", "1000",
]


def bench_list(rtl_dir):
    """The two benches: name, top module, files, plusargs."""
    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads((ROOT / "signoff" / "cfm_port.common.toml").read_text())

    def local(path):
        if path.startswith("rtl/"):
            return str(rtl_dir / path[len("rtl/"):])
        return str(ROOT / path)

    rtl = [local(path) for path in design["files"]]
    sram_model = [str(ROOT / "model" / "fakeram_256x64.v")]
    top = design["bench"]
    benches = [("top", top["top"], sram_model + rtl + [local(path) for path in top["files"]], top["plusargs"])]

    port_json = json.loads((ROOT / "designs" / "cfm_port.json").read_text())
    port_rtl = [local(path) for path in port_json["files"]]
    for extra in config.get("extra_bench", []):
        files = port_rtl + [local(path) for path in extra["files"]]
        benches.append(("port", extra["top"], files, extra["plusargs"]))
    return benches


def build(name, top, files, rtl_dir, out, threads):
    obj = out / name
    obj.mkdir(parents=True, exist_ok=True)
    command = ["verilator"] + VERILATOR_FLAGS + [
        "-j", str(threads), "--Mdir", str(obj), "--top-module", top, "-o", "bench",
        f"-I{rtl_dir}", f"-I{ROOT / 'model'}", f"-I{ROOT / 'tb'}",
    ] + files
    log = out / f"{name}.build.log"
    with log.open("w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"ERROR {name}: the build failed, see {log}")
        return None
    return obj / "bench"


def judge(log_text):
    # Verilator's own statistics follow the bench's last line.
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines:
        return "no output"
    if any("BENCH FAIL" in line or "$error" in line or "%Error" in line for line in lines):
        first = next(line for line in lines if "BENCH FAIL" in line or "$error" in line or "%Error" in line
                     or "ERROR" in line)
        return first.strip()
    if lines[-1].strip() != "BENCH PASS":
        return f"last line is not BENCH PASS: {lines[-1].strip()}"
    return None


def first_error(log_text):
    # Information lines of the benches can hold the word "error" itself.
    for pattern in (r"mismatch|%Error|\$error|BENCH FAIL", r"ERROR|FAIL"):
        for line in log_text.splitlines():
            if re.search(pattern, line):
                return line.strip()
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--periods", nargs="+", type=float, default=[1.0, 0.952, 0.909])
    parser.add_argument("--bench", choices=["top", "port", "both"], default="both")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--out", default=str(ROOT / "build" / "bench_periods"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sim-seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", default=None, help="run names to keep, such as test=skew")
    parser.add_argument("--plusargs", nargs="*", default=None, help="runs to use instead of the configured ones")
    arguments = parser.parse_args()

    rtl_dir = pathlib.Path(arguments.rtl_dir).resolve()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    failed = 0
    broken = 0
    for name, top, files, plusargs in bench_list(rtl_dir):
        if arguments.bench not in ("both", name):
            continue
        if arguments.plusargs:
            plusargs = arguments.plusargs
        if arguments.only:
            plusargs = [entry for entry in plusargs if any(key in entry for key in arguments.only)]
        binary = build(name, top, files, rtl_dir, out, arguments.threads)
        if binary is None:
            broken += 1
            continue
        for period in arguments.periods:
            total = 0.0
            for entry in plusargs:
                run = entry.replace("+", "").replace(" ", ",")
                log = out / f"{name}.{period:.3f}.{run}.log"
                command = [str(binary), f"+verilator+seed+{arguments.sim_seed}"] + entry.split() + \
                          [f"+period_ns={period:g}"]
                start = time.monotonic()
                try:
                    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
                    text = result.stdout + result.stderr
                except subprocess.TimeoutExpired:
                    text = "time-out after 300 s\n"
                seconds = time.monotonic() - start
                total += seconds
                log.write_text(text)
                verdict = judge(text)
                if verdict is None:
                    print(f"PASS  {name:4s} {period:.3f} ns  {run:28s} {seconds:5.1f} s")
                else:
                    failed += 1
                    print(f"FAIL  {name:4s} {period:.3f} ns  {run:28s} {seconds:5.1f} s  {first_error(text) or verdict}")
            print(f"TOTAL {name:4s} {period:.3f} ns  {total:.1f} s over {len(plusargs)} runs")

    if broken:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
