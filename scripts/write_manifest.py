#!/usr/bin/env python3
# ----------------------------------------------------------------
# write_manifest.py
# Manifest of the hand-off views
# ----------------------------------------------------------------

import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cfm_port", "cfm_top")

# File name in a level's folder: view, corner or mode, stage whose
# stamp it follows. Every file of the hand-off must match one line.
VIEWS = [
    (r"{level}\.gds",              "GDS",            None,  "final"),
    (r"cfm_port\.lef",             "LEF abstract",   None,  "views"),
    (r"cfm_top\.lef",              "LEF abstract",   None,  "final"),
    (r"{level}_(SS|TT|FF)\.lib",   "Liberty",        1,     "views"),
    (r"{level}\.v",                "netlist",        None,  "final"),
    (r"{level}\.spef",             "SPEF",           None,  "final"),
    (r"{level}\.(func|shift|func-g1100)\.sdc", "SDC written", 1, "modes"),
    (r"sdc/(.+)\.sdc",             "SDC source",     1,     None),
]

# Views that the chip needs of each level; a hand-off without one of
# them is refused.
REQUIRED = {
    "cfm_port": ["cfm_port.gds", "cfm_port.lef", "cfm_port_SS.lib", "cfm_port_TT.lib", "cfm_port_FF.lib",
                 "cfm_port.v", "cfm_port.spef", "cfm_port.func.sdc", "cfm_port.shift.sdc",
                 "cfm_port.func-g1100.sdc"],
    "cfm_top":  ["cfm_top.gds", "cfm_top.lef", "cfm_top_SS.lib", "cfm_top_FF.lib",
                 "cfm_top.v", "cfm_top.spef", "cfm_top.func.sdc", "cfm_top.shift.sdc",
                 "cfm_top.func-g1100.sdc"],
}

NOTES = [
    "Stage and stamp: the flow stage that wrote the file and the first 12 digits of that stage's",
    "content stamp (hash of its inputs and settings). make brings every stage up to date with the",
    "checkout before the hand-off is copied, so each file was built from the commit below.",
    "SPEF: one file a level, extracted with the kit's one RC rule file (rcx_patterns.rules), which",
    "holds a single set of values. There is no corner SPEF to give; the same file serves SS and FF.",
    "cfm_top Liberty: estimates. Each corner's view times the partitions by their view of that",
    "corner and the SRAMs (fakeram_256x64) by their typical view, derated by 10% either way.",
    "cfm_top GDS: the partitions are merged in from their own GDS. The SRAMs stay empty cells",
    "named fakeram_256x64, since the kit has no layout for them.",
    "SDC written: each mode read on the routed level with its tree built, port budgets resolved.",
    "SDC source: the constraint files of the flow, which need the sign-off's SDC helpers.",
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True,
                          check=True).stdout.strip()


def checkout():
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain")
    return commit, len(changes.splitlines()) if changes else 0


def classify(level, name):
    for pattern, view, group, stage in VIEWS:
        match = re.fullmatch(pattern.format(level=level), name)
        if match:
            return view, match.group(group) if group else "-", stage
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True)
    args = parser.parse_args()

    handoff = Path(args.handoff)
    commit, changes = checkout()
    state = "clean" if changes == 0 else f"{changes} files changed or untracked"
    short = commit[:12] + ("" if changes == 0 else "+changes")

    # ----------------------------------------------------------------
    # Views
    # ----------------------------------------------------------------

    rows = []
    errors = []
    for level in LEVELS:
        folder = handoff / level
        files = sorted(path for path in folder.rglob("*") if path.is_file())
        names = [path.relative_to(folder).as_posix() for path in files]
        for name in REQUIRED[level]:
            if name not in names:
                errors.append(f"{level}/{name} is missing")
        for path, name in zip(files, names):
            kind = classify(level, name)
            if kind is None:
                errors.append(f"{level}/{name} is no known view")
                continue
            view, variant, stage = kind
            stamp = "-"
            if stage:
                stamp_file = Path(args.build) / level / f"{stage}.sha"
                if not stamp_file.is_file():
                    errors.append(f"no stamp {stamp_file} for {level}/{name}")
                    continue
                stamp = stamp_file.read_text().strip()[:12]
            rows.append([level, view, variant, stage or "source", stamp, short, sha256(path),
                         path.relative_to(handoff).as_posix()])
    if errors:
        for error in errors:
            print(f"manifest: {error}", file=sys.stderr)
        return 1

    # ----------------------------------------------------------------
    # File
    # ----------------------------------------------------------------

    header = ["level", "view", "corner_mode", "stage", "stamp", "commit", "sha256", "file"]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    lines = [
        "# Credit-flow monitor hand-off views",
        "# Generated by scripts/write_manifest.py during make handoff. Not kept in the repository.",
        f"# release  {args.release}",
        f"# commit   {commit} ({state})",
        f"# written  {written}",
        "#",
    ]
    lines += [f"# {note}" for note in NOTES]
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: release {args.release}, {len(rows)} files, commit {short}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
