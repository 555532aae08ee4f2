#!/usr/bin/env bash
# deliberate test bug: scripts/check_flat_timing.py must fail the sign-off results of both
# levels when the constraints carry 400 ps more setup uncertainty on gclk.
# Run from the project root, after both sign-off runs: tests/faults/flat_timing.sh
set -euo pipefail

work=build/flat_timing/faults
mkdir -p "$work"
echo 'set_clock_uncertainty -setup 437.5 [get_clocks gclk]' > "$work/uncertainty.sdc"

status=0
scripts/check_flat_timing.py --work "$work" --extra-sdc "$PWD/$work/uncertainty.sdc" > "$work/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ]; then
  echo "the check exited with $status instead of 1, see $work/check.log"
  exit 1
fi
if ! grep -q '^FAIL func SS worst setup' "$work/check.log"; then
  echo "the check failed for another reason, see $work/check.log"
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "400 ps more setup uncertainty fails the flat timing"
