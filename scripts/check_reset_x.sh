#!/usr/bin/env bash
# Four-state reset check of tubeworm_mma in Icarus, on a netlist that Yosys converts from the RTL.
# Usage: scripts/check_reset_x.sh [--rtl DIR] [--work DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
work=build/reset_x/check
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "check_reset_x: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "check_reset_x: FAIL, $1" >&2
  exit 1
}

# tools and models
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

platform=build/platform/asap7
sram_model=$platform/verilog/fakeram_256x64.v
sram_lib=$platform/lib/NLDM/fakeram_256x64.lib
regfile_model=models/fakeregfile_64x64.v
gate_model=tests/probe/ICGx2_ASAP7_75t_L.v
bench=tests/reset/reset_x_tb.v
for file in "$sram_model" "$sram_lib"; do
  [ -f "$file" ] || fail "$file is missing, run make platform"
done
for file in "$regfile_model" "$gate_model" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

sources=()
for folder in common partition top; do
  found=("$rtl/$folder"/*.sv)
  [ -f "${found[0]}" ] || fail "no sources in $rtl/$folder"
  sources+=("${found[@]}")
done

rm -rf "$work"
mkdir -p "$work"

# conversion
# The macros and the clock gate stay instances, for their Icarus models. Yosys cannot parse the
# timing checks of the platform's SRAM model, so its Liberty view declares that cell. Registers
# get no initial value (no setundef, no init attribute), so they start as X in Icarus.
netlist=$work/tubeworm_mma.v
convert="read_verilog -lib $gate_model $regfile_model; read_liberty -lib $sram_lib;"
convert+=" read_slang -j 1 --top tubeworm_mma ${sources[*]};"
convert+=" hierarchy -top tubeworm_mma; proc; opt_clean; select -assert-none a:init;"
convert+=" write_verilog -noattr $netlist"
if ! timeout 600 yosys -l "$work/convert.log" -p "$convert" > /dev/null 2>&1; then
  tail -n 20 "$work/convert.log" >&2
  fail "the conversion stopped, see $work/convert.log"
fi
grep -q '^module tubeworm_mma(' "$netlist" || fail "$netlist holds no tubeworm_mma"
if grep -qE '^\s*(initial\b|reg\b[^;]*=)' "$netlist"; then
  grep -nE '^\s*(initial\b|reg\b[^;]*=)' "$netlist" | head -n 5 >&2 || true
  fail "the netlist gives registers an initial value"
fi

# Icarus cannot parse the $width checks either, so it gets a copy without the specify block,
# which holds timing checks only
sram_copy=$work/fakeram_256x64.v
sed '/^ *specify\b/,/^ *endspecify\b/d' "$sram_model" > "$sram_copy"
if grep -q 'specify' "$sram_copy" || ! grep -q '^endmodule' "$sram_copy"; then
  fail "the specify block of $sram_model was not removed cleanly"
fi

# build
if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "$bench" "$netlist" "$regfile_model" "$sram_copy" \
    "$gate_model" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log" >&2
  fail "the bench does not build, see $work/build.log"
fi

# run
status=0
timeout 600 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v 'finish called at' "$work/run.log" || true
[ "$status" -eq 0 ] || fail "vvp exit $status, see $work/run.log"

if grep -qE '^(FAIL|error)' "$work/run.log"; then
  fail "see $work/run.log"
fi
checked=$(sed -n 's/^PASS reset_x: \([0-9][0-9]*\) control signals known after reset$/\1/p' "$work/run.log")
[ -n "$checked" ] || fail "the bench did not reach its end, see $work/run.log"
[ "$(grep -c '^ok ' "$work/run.log")" -eq "$checked" ] || fail "the bench reports $checked signals but lists another number"
echo "check_reset_x: PASS"
