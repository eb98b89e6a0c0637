#!/usr/bin/env python3
# ----------------------------------------------------------------
# bench_faults.py
# Testbench runs on RTL copies with one fault
# ----------------------------------------------------------------
"""Each tests/cases/bench_faults/NAME.patch holds a fault of the RTL and,
in its header, the bench and run that must catch it, the core periods and
a part of the line that the run must fail with:

    # bench: top
    # run: +test=skew +seed=5
    # periods: 1.0 0.909
    # fails: read of 100 returned

The patch is applied to a copy of rtl/, the run is made at each period with
scripts/bench_periods.py, and the fault counts as caught when the run fails
and its first failing line holds the given text. The same run on rtl/ as it
stands must pass. Exit 0 when every fault is caught, 1 when one is not, 2
when a patch does not apply or a run could not be made."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "bench_faults"
HEADER = re.compile(r"^# (bench|run|periods|fails): (.*)$")


def read_header(path):
    header = {}
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            break
        match = HEADER.match(line)
        if match:
            header[match.group(1)] = match.group(2).strip()
    missing = [key for key in ("bench", "run", "periods", "fails") if key not in header]
    return header, missing


def run_bench(bench, run, periods, rtl_dir, out):
    command = [sys.executable, str(ROOT / "scripts" / "bench_periods.py"), "--bench", bench,
               "--rtl-dir", str(rtl_dir), "--out", str(out), "--plusargs", run,
               "--periods"] + periods
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def first_failure(out, bench, period, run):
    name = run.replace("+", "").replace(" ", ",")
    log = out / f"{bench}.{float(period):.3f}.{name}.log"
    if not log.exists():
        return None
    for line in log.read_text().splitlines():
        if re.search(r"mismatch|BENCH FAIL|%Error|ERROR|error:", line):
            return line.strip()
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "bench_faults"))
    parser.add_argument("names", nargs="*", help="faults to run (default: all)")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    patches = sorted(CASES.glob("*.patch"))
    if arguments.names:
        patches = [patch for patch in patches if patch.stem in arguments.names]
    if not patches:
        print("ERROR no fault patches found")
        return 2

    missed = 0
    broken = 0
    clean_runs = {}
    for patch in patches:
        header, missing = read_header(patch)
        if missing:
            print(f"ERROR {patch.stem}: header lacks {', '.join(missing)}")
            broken += 1
            continue
        periods = header["periods"].split()
        work = out / patch.stem
        if work.exists():
            shutil.rmtree(work)
        copy = work / "tree"
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        applied = subprocess.run(["patch", "-p1", "-s", "-i", str(patch)], cwd=copy,
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            print(f"ERROR {patch.stem}: the patch does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")
            broken += 1
            continue

        status, text = run_bench(header["bench"], header["run"], periods, copy / "rtl", work / "fault")
        if status == 2:
            print(f"ERROR {patch.stem}: the faulty copy could not be built or run")
            print(text)
            broken += 1
            continue
        for period in periods:
            line = first_failure(work / "fault", header["bench"], period, header["run"])
            if line is None:
                print(f"ERROR {patch.stem} at {period} ns: no log")
                broken += 1
            elif header["fails"] in line:
                print(f"CAUGHT {patch.stem} at {period} ns: {line}")
            else:
                print(f"MISS   {patch.stem} at {period} ns: first failing line '{line}', "
                      f"expected one with '{header['fails']}'")
                missed += 1

        key = (header["bench"], header["run"], header["periods"])
        if key not in clean_runs:
            clean_runs[key] = run_bench(header["bench"], header["run"], periods, ROOT / "rtl", work / "clean")
        status, text = clean_runs[key]
        if status != 0:
            print(f"MISS   {patch.stem}: the same run fails on rtl/ as it stands")
            print(text)
            missed += 1

    if broken:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
