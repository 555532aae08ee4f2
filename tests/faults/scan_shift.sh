#!/usr/bin/env bash
# deliberate test bugs: scripts/check_scan_shift.py must fail
#  - chain 2 of a stitched partition whose last flop takes its scan input from chain 1,
#  - chain 3 of the same netlist, where one flop has its scan enable held low, which only
#    the simulation shows,
#  - the small top of tests/scan/make_fixture.py on chains 0 and 4 (wrong partitions),
#    16 (mixed clocks), 17 (synchronizer first stage last) and 21 (wrong clock),
#  - and stop with exit 2 on a netlist cut short.
# Every other chain must pass.
# Run from the project root: tests/faults/scan_shift.sh [stitched partition .odb]
set -euo pipefail

clean=${1:-build/partition/results/asap7/mma_partition/base/3_place.odb}
work=build/scan_shift/faults
mkdir -p "$work"

expect() {
  local log=$1
  shift
  for line in "$@"; do
    if ! grep -q -- "$line" "$log"; then
      echo "no line '$line' from the check, see $log"
      exit 1
    fi
  done
}

check() {
  local log=$1 expected=$2
  shift 2
  local status=0
  scripts/check_scan_shift.py "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "the check exited with $status instead of $expected, see $log"
    exit 1
  fi
}

# small top
fixture=$work/fixture
python3 tests/scan/make_fixture.py "$fixture"
check "$work/fixture.log" 1 --level top --netlist "$fixture/tubeworm_mma.v" \
  --partition-netlist "$fixture/mma_partition.v" --work "$fixture/check"
expect "$work/fixture.log" \
  '^FAIL scan_out\[0\] [^:]*: passes through u_part1/scan_out\[0\], expected u_part0/scan_out\[0\]$' \
  '^FAIL scan_out\[4\] [^:]*: passes through u_part0/scan_out\[0\], expected u_part1/scan_out\[0\]$' \
  '^FAIL scan_out\[16\] [^:]*: mixes clocks fclk (1), gclk (3)$' \
  '^FAIL scan_out\[17\] [^:]*: ends on synchronizer first stage u_sync/stage1_reg$' \
  '^FAIL scan_out\[21\] [^:]*: on gclk, expected pclk$' \
  '^check_scan_shift: top, 17 of 22 chains pass'

# cut short
head -n 20 "$fixture/mma_partition.v" > "$work/short.v"
check "$work/short.log" 2 --level partition --netlist "$work/short.v" --work "$work/short"
expect "$work/short.log" '^ERROR .*short.v: unexpected end of file' '^check_scan_shift: could not run$'

# stitched partition
fault=$work/broken_chains.v
if ! CLEAN_ODB=$clean FAULT_NETLIST=$fault openroad -no_init -exit -threads 1 tests/scan/break_chains.tcl \
    > "$work/break.log" 2>&1; then
  echo "the broken netlist was not written, see $work/break.log"
  exit 1
fi
check "$work/partition.log" 1 --level partition --netlist "$fault" --work "$work/partition"
expect "$work/partition.log" \
  '^PASS scan_out\[0\] ' '^PASS scan_out\[1\] ' \
  '^FAIL scan_out\[2\] [^:]*: starts at scan_in\[1\]; simulation: .*behaves as scan_in\[1\]' \
  '^FAIL scan_out\[3\] [^:]*: simulation: [0-9]* of [0-9]* bits differ' \
  '^FAIL scan flops off every chain'

grep -h "^FAIL" "$work/fixture.log" "$work/partition.log"
echo "the broken netlists fail the scan shift check"
