#!/usr/bin/env python3
# ----------------------------------------------------------------
# bench_traces.py
# Stimulus traces of the top testbench under two simulators
# ----------------------------------------------------------------
"""Shows that the top testbench's stimulus follows +seed alone. The skew
run is made with +trace, which prints every word offered with its time
and every register access, under two seeds of each simulator with one
+seed, and under one seed with another +seed. The traces of one +seed
must be equal and those of two +seed values must differ. The skew run
must then pass with +seed 1 to 10 at each period in both simulators.
Exit 0 when all of that holds, 1 when some of it does not, 2 when a
simulator could not be run."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bench_periods  # noqa: E402

ROOT = bench_periods.ROOT


def compiled_command(binary, simulator_seed, plusargs):
    return [str(binary), f"+verilator+seed+{simulator_seed}"] + plusargs


def four_state_command(template, file_list, simulator_seed, plusargs):
    words = template.format(top="cfm_tb", include=str(ROOT / "rtl"), files=str(file_list),
                            seed=simulator_seed)
    return shlex.split(words) + plusargs


def run(command, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
        # The four-state simulator prints its compile warnings on stderr,
        # after the bench's own last line.
        text = result.stderr + result.stdout
    except (OSError, subprocess.TimeoutExpired) as failure:
        text = f"could not run: {failure}\n"
    log.write_text(text)
    return text


def trace_of(text):
    return [line for line in text.splitlines() if line.startswith("trace ")]


def passed(text):
    return bench_periods.judge(text) is None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--four-state", required=True,
                        help="command of the four-state simulator with {top}, {include}, {files} and {seed}")
    parser.add_argument("--out", default=str(ROOT / "build" / "bench_traces"))
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--simulator-seeds", nargs=2, type=int, default=[1, 7])
    parser.add_argument("--periods", nargs="+", type=float, default=[1.0, 0.909])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    name, top, files, _ = bench_periods.bench_list(ROOT / "rtl")[0]
    binary = bench_periods.build(name, top, files, ROOT / "rtl", out, arguments.threads)
    if binary is None:
        return 2
    file_list = out / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    simulators = {
        "compiled": lambda seed, plusargs: compiled_command(binary, seed, plusargs),
        "four-state": lambda seed, plusargs: four_state_command(arguments.four_state, file_list, seed, plusargs),
    }

    failures = 0
    broken = 0
    first, second = arguments.simulator_seeds
    for simulator, command in simulators.items():
        traces = {}
        for simulator_seed, bench_seed in ((first, arguments.seed), (second, arguments.seed),
                                           (first, arguments.seed + 1)):
            plusargs = ["+test=skew", f"+seed={bench_seed}", "+trace", "+period_ns=1"]
            log = out / f"{simulator}.trace.sim{simulator_seed}.seed{bench_seed}.log"
            text = run(command(simulator_seed, plusargs), log)
            lines = trace_of(text)
            if not lines or not passed(text):
                print(f"ERROR {simulator}: simulator seed {simulator_seed}, +seed={bench_seed} "
                      f"gave {len(lines)} trace lines and {'no' if not passed(text) else 'a'} pass (log {log})")
                broken += 1
            traces[(simulator_seed, bench_seed)] = lines
        same = traces[(first, arguments.seed)] == traces[(second, arguments.seed)]
        differ = traces[(first, arguments.seed)] != traces[(first, arguments.seed + 1)]
        words = sum(1 for line in traces[(first, arguments.seed)] if line.startswith("trace word"))
        registers = sum(1 for line in traces[(first, arguments.seed)] if line.startswith("trace register"))
        print(f"{'SAME ' if same else 'MISS '} {simulator:10s} +seed={arguments.seed} under simulator seeds "
              f"{first} and {second}: {words} words and {registers} register accesses, "
              f"{'identical' if same else 'different'}")
        print(f"{'DIFF ' if differ else 'MISS '} {simulator:10s} +seed={arguments.seed} and "
              f"+seed={arguments.seed + 1}: {'different' if differ else 'identical'}")
        failures += (not same) + (not differ)

    for simulator, command in simulators.items():
        for period in arguments.periods:
            results = []
            for bench_seed in range(1, 11):
                plusargs = ["+test=skew", f"+seed={bench_seed}", f"+period_ns={period:g}"]
                log = out / f"{simulator}.skew.{period:.3f}.seed{bench_seed}.log"
                text = run(command(bench_seed, plusargs), log)
                results.append(passed(text))
            count = sum(results)
            failing = [str(seed) for seed, result in zip(range(1, 11), results) if not result]
            print(f"{'PASS ' if count == 10 else 'FAIL '} {simulator:10s} skew at {period:.3f} ns, +seed 1 to 10: "
                  f"{count} of 10 pass{'' if not failing else ', failing ' + ' '.join(failing)}")
            failures += 10 - count

    if broken:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
