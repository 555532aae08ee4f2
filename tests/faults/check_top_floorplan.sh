#!/usr/bin/env bash
# deliberate test bug: scripts/check_floorplan.py must pass the placed top and fail copies of it
# with one SRAM or one partition turned, a spine arm widened, a pin on the wrong edge, a pin
# above M7 and a third of the cells in SLVT, each on its own rule, and settings whose
# legalization bound is wider than the stated 50 um.
# Run from the project root: tests/faults/check_top_floorplan.sh [placed.odb]
set -euo pipefail

placed=${1:-build/top/results/asap7/tubeworm_mma/base/3_place.odb}
config=flow/tubeworm_mma/config.mk
work=build/passthrough/top_faults
mkdir -p "$work"

check() {
  openroad -python -exit scripts/check_floorplan.py --odb "$1" --config "$config" > "$2" 2>&1
}

if ! check "$placed" "$work/clean.log"; then
  echo "the clean database fails the check, see $work/clean.log"
  exit 1
fi

# fault and the rule that must fail on it
faults=(
  "sram_turned:sram pairs"
  "partition_turned:partition places"
  "arm_widened:spine arms"
  "pin_west:pin edges"
  "pin_m9:wires above the top layer"
  "slvt:slvt share"
)

for entry in "${faults[@]}"; do
  fault=${entry%%:*}
  rule=${entry#*:}
  PLACED_ODB=$placed FAULT_ODB=$work/$fault.odb FAULT=$fault \
    openroad -no_init -no_splash -threads 4 -exit tests/faults/top_floorplan.tcl > "$work/$fault.make.log" 2>&1
  if check "$work/$fault.odb" "$work/$fault.log"; then
    echo "the check passed $fault, see $work/$fault.log"
    exit 1
  fi
  if ! grep -q "^FAIL $rule:" "$work/$fault.log"; then
    echo "$fault failed for another reason, see $work/$fault.log"
    exit 1
  fi
  grep "^FAIL $rule:" "$work/$fault.log"
done
# the settings with the old bound, which held nothing inside the outline
wide=$work/wide_bound.mk
printf 'include %s\nexport DETAIL_PLACEMENT_ARGS = -max_displacement {1500 300}\n' "$PWD/$config" > "$wide"
if openroad -python -exit scripts/check_floorplan.py --odb "$placed" --config "$wide" > "$work/wide_bound.log" 2>&1; then
  echo "the check passed a 1500 um bound, see $work/wide_bound.log"
  exit 1
fi
if ! grep -q "^FAIL legalization bound:" "$work/wide_bound.log"; then
  echo "the wide bound failed for another reason, see $work/wide_bound.log"
  exit 1
fi
grep "^FAIL legalization bound:" "$work/wide_bound.log"
echo "every fault fails the top floorplan check on its rule"
