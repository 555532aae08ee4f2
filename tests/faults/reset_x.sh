#!/usr/bin/env bash
# deliberate test bug: scripts/check_reset_x.sh must pass the RTL, and fail a copy in which the
# mc_valid flop of the completion table has lost its reset.
# Run from the project root: tests/faults/reset_x.sh
set -euo pipefail

work=build/reset_x/faults
rm -rf "$work"
mkdir -p "$work"

# the RTL
if ! scripts/check_reset_x.sh --work "$work/clean" > "$work/clean.log" 2>&1; then
  echo "the RTL fails the check, see $work/clean.log"
  exit 1
fi
if ! grep -q '^ok   mc_valid: known' "$work/clean.log"; then
  echo "mc_valid is not known in the RTL, see $work/clean.log"
  exit 1
fi

# copy without the reset
cp -r rtl "$work/rtl"
patch -s -d "$work/rtl" -p1 < tests/faults/reset_x_mc_valid.patch

if scripts/check_reset_x.sh --rtl "$work/rtl" --work "$work/no_reset" > "$work/no_reset.log" 2>&1; then
  echo "the check passed mc_valid without reset, see $work/no_reset.log"
  exit 1
fi
if ! grep -q '^FAIL mc_valid: unknown' "$work/no_reset.log"; then
  echo "the copy failed for another reason, see $work/no_reset.log"
  exit 1
fi
grep '^FAIL mc_valid' "$work/no_reset.log"
echo "mc_valid without reset fails the check"
