#!/usr/bin/env python3
"""Static IR drop of the two levels added per rail, against the specification's 3%.

The partition's drop is measured from its own M5 pins and the top's from the M9 feed points,
each by its sign-off run. A partition copy sees the top's drop at its pins plus its own.

    scripts/check_ir_sum.py [--top build/signoff/tubeworm_mma] [--partition build/signoff/mma_partition]

Exits 1 when a rail's sum is over the limit, and 2 when a figure can't be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")


def rail_drops(out):
    """{rail: percent} from the ir check of one sign-off run."""
    report = json.loads((Path(out) / "report.json").read_text())
    check = report["checks"].get("ir")
    if check is None:
        raise ValueError(f"{out}: the run has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        rail = next((rail for rail in RAILS if name == rail or name.endswith("/" + rail)), None)
        if rail is None:
            continue
        figures = item.get("figures", {})
        if "ir_drop_pct" in figures:
            drops[rail] = float(figures["ir_drop_pct"])
            continue
        match = PERCENT.search(item.get("text", ""))
        if not match:
            raise ValueError(f"{out}: no drop in the ir item '{name}': {item.get('text')}")
        drops[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{out}: no ir figure for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/tubeworm_mma")
    parser.add_argument("--partition", default="build/signoff/mma_partition")
    args = parser.parse_args()
    try:
        top = rail_drops(args.top)
        partition = rail_drops(args.partition)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    for rail in RAILS:
        total = top[rail] + partition[rail]
        ok = total <= LIMIT_PCT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {rail}: top {top[rail]:.2f}% + partition {partition[rail]:.2f}% "
              f"= {total:.2f}% (limit {LIMIT_PCT:.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
