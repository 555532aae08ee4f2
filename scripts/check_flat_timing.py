#!/usr/bin/env python3
"""Flat timing across the hierarchy: every mode at the SS and FF corners, from the
sign-off outputs of the top and the partition (final netlists and extracted parasitics).

    scripts/check_flat_timing.py [--top build/signoff/tubeworm_mma]
        [--partition build/signoff/mma_partition] [--work build/flat_timing] [--extra-sdc FILE]

Exits 1 when a slack is negative, and 2 when a session fails or its report is incomplete.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
LINE = re.compile(r"^(worst setup|worst hold|setup \S+|hold \S+|setup (?:into|out_of) \S+|hold (?:into|out_of) \S+) "
                  r"(-?\d+\.\d+|none)")


def run_session(args, mode, corner):
    work = Path(args.work)
    report = work / f"{mode}_{corner}.rpt"
    log = work / f"{mode}_{corner}.log"
    if report.exists():
        report.unlink()
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.top,
               FLAT_PARTITION=args.partition, FLAT_REPORT=str(report),
               FLAT_EXTRA_SDC=args.extra_sdc or "")
    with open(log, "w") as handle:
        status = subprocess.call(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                  str(ROOT / "scripts/flat_timing.tcl")],
                                 cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
    return mode, corner, status, report, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/tubeworm_mma")
    parser.add_argument("--partition", default="build/signoff/mma_partition")
    parser.add_argument("--work", default="build/flat_timing")
    parser.add_argument("--extra-sdc")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    for level in (args.top, args.partition):
        for needed in ["layout/final.v"] + [f"parasitics/{corner}.spef" for corner in CORNERS]:
            if not (ROOT / level / needed).is_file():
                print(f"ERROR missing {level}/{needed}")
                return 2

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run_session(args, *item), sessions))

    errors = 0
    misses = 0
    for mode, corner, status, report, log in results:
        if status != 0 or not report.is_file():
            print(f"ERROR {mode} {corner}: sta ended with {status}, see {log}")
            errors += 1
            continue
        text = report.read_text()
        figures = {}
        for line in text.splitlines():
            match = LINE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
        if "worst setup" not in figures or "worst hold" not in figures or "network latency" not in text:
            print(f"ERROR {mode} {corner}: incomplete report {report}")
            errors += 1
            continue
        for name in ("worst setup", "worst hold"):
            value = figures[name]
            if value == "none":
                print(f"ERROR {mode} {corner}: no path found for {name}")
                errors += 1
                continue
            ok = float(value) >= 0.0
            misses += not ok
            print(f"{'PASS' if ok else 'FAIL'} {mode} {corner} {name} {value} ps")
        # every partition has paths both ways in both modes (its chains end at top ports)
        crossings = [name for name in figures if name.startswith(("setup into", "setup out_of", "hold into", "hold out_of"))]
        if len(crossings) != 16:
            print(f"ERROR {mode} {corner}: {len(crossings)} partition edge searches in {report}, expected 16")
            errors += 1
        for name in sorted(crossings):
            value = figures[name]
            if value == "none":
                print(f"ERROR {mode} {corner}: no path found for {name}")
                errors += 1
                continue
            print(f"     {mode} {corner} {name} {value} ps")
    if errors:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
