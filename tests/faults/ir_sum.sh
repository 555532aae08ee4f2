#!/usr/bin/env bash
# deliberate test bug: scripts/check_ir_sum.py must pass two levels whose drops add to 2.9%,
# fail them at 3.1% on VDD, and stop with exit 2 when a level has no VSS figure.
# Run from the project root: tests/faults/ir_sum.sh
set -euo pipefail

work=build/ir_sum/faults
rm -rf "$work"
mkdir -p "$work"

# a sign-off report with only an ir check, its items written as signoff writes them
level() {
  local folder=$1 vdd=$2 vss=$3
  mkdir -p "$folder"
  python3 - "$folder/report.json" "$vdd" "$vss" <<'PY'
import json, sys
items = [{"name": "drop/VDD", "status": "pass", "text": f"{sys.argv[2]} % (at most 2), 1.0 mV at u_macro"}]
if sys.argv[3] != "none":
    items.append({"name": "drop/VSS", "status": "pass", "text": f"{sys.argv[3]} % (at most 2), 1.0 mV at u_macro"})
json.dump({"verdict": "PASS", "checks": {"ir": {"status": "pass", "items": items}}}, open(sys.argv[1], "w"))
PY
}

run() {
  local expected=$1 log=$2
  shift 2
  local status=0
  scripts/check_ir_sum.py "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "the check exited with $status instead of $expected, see $log"
    exit 1
  fi
}

level "$work/top" 1.9 1.8
level "$work/partition_good" 1.0 0.9
level "$work/partition_high" 1.2 0.9
level "$work/partition_open" 1.0 none

run 0 "$work/good.log" --top "$work/top" --partition "$work/partition_good"
run 1 "$work/high.log" --top "$work/top" --partition "$work/partition_high"
grep -q '^FAIL VDD: top 1.90% + partition 1.20% = 3.10%' "$work/high.log"
run 2 "$work/open.log" --top "$work/top" --partition "$work/partition_open"
grep -q '^ERROR .*no ir figure for VSS' "$work/open.log"
cat "$work/high.log" "$work/open.log"
echo "the ir sum fails 3.1% on VDD and a missing rail"
