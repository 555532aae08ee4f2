#!/usr/bin/env bash
# deliberate test bug: scripts/check_pass_through.py must pass the netlist of the placed top,
# fail it with stage 2 of tfb_out_data[37] bypassed and a third flop in tfb_out_data[200],
# and refuse a netlist cut short.
# Run from the project root: tests/faults/pass_through.sh [placed.odb] [partition.lef]
set -euo pipefail

placed=${1:-build/top/results/asap7/tubeworm_mma/base/3_place.odb}
partition_lef=${2:-build/partition/results/asap7/mma_partition/base/mma_partition.lef}
work=build/passthrough/faults
rm -rf "$work"
mkdir -p "$work"

for input in "$placed" "$partition_lef"; do
  if [ ! -s "$input" ]; then
    echo "no $input"
    exit 1
  fi
done
lefs=(build/platform/asap7/lef/*.lef "$partition_lef")

check() {
  scripts/check_pass_through.py "$1" --lef "${lefs[@]}" > "$2" 2>&1
}

# The faults are made in the database, so that the netlists of both come from write_verilog.
cat > "$work/faults.tcl" <<'EOF'
read_db $::env(PLACED_ODB)
write_verilog $::env(WORK)/clean.v
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no driver on [$net getName]"
}

# the flop behind an output port, through its buffers and inverters
proc last_stage {block port} {
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFFHQN* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "$port comes from $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# bypass: a buffer from the D net of stage 2 takes over its output
set stage2 [last_stage $block {tfb_out_data[37]}]
set output [$stage2 findITerm QN]
set output_net [$output getNet]
$output disconnect
set bypass [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_bypass]
[$bypass findITerm A] connect [[$stage2 findITerm D] getNet]
[$bypass findITerm Y] connect $output_net
puts "bypassed [$stage2 getName]"

# extra stage: a flop on the clock of stage 2 in front of its D
set stage2 [last_stage $block {tfb_out_data[200]}]
set data [$stage2 findITerm D]
set data_net [$data getNet]
set extra [odb::dbInst_create $block [$stage2 getMaster] fault_extra_stage]
set extra_net [odb::dbNet_create $block fault_extra_stage_q]
[$extra findITerm D] connect $data_net
[$extra findITerm CLK] connect [[$stage2 findITerm CLK] getNet]
[$extra findITerm SE] connect [[$stage2 findITerm SE] getNet]
[$extra findITerm QN] connect $extra_net
$data disconnect
$data connect $extra_net
puts "third flop in front of [$stage2 getName]"

write_verilog $::env(WORK)/bad.v
EOF

PLACED_ODB=$placed WORK=$work openroad -no_init -no_splash -threads 4 -exit "$work/faults.tcl" > "$work/faults.log" 2>&1

if ! check "$work/clean.v" "$work/clean.log"; then
  echo "the clean netlist fails the check, see $work/clean.log"
  exit 1
fi

if check "$work/bad.v" "$work/bad.log"; then
  echo "the check passed a bypassed stage and a third flop, see $work/bad.log"
  exit 1
fi
if ! grep -q "^MISS tfb_out_data\[37\]: 1 flop on a path from tfb_in_data\[37\]$" "$work/bad.log" ||
   ! grep -q "^MISS tfb_out_data\[200\]: 3 flops on a path from tfb_in_data\[200\]$" "$work/bad.log"; then
  echo "the check missed a faulty bit, see $work/bad.log"
  exit 1
fi
if grep "^MISS" "$work/bad.log" | grep -qv "^MISS tfb_out_data\[\(37\|200\)\]:"; then
  echo "the check failed other bits too, see $work/bad.log"
  exit 1
fi
grep "^MISS" "$work/bad.log"

head -c 1000000 "$work/clean.v" > "$work/cut.v"
if check "$work/cut.v" "$work/cut.log"; then
  echo "the check passed a netlist cut short, see $work/cut.log"
  exit 1
fi
if ! grep -q "^ERROR cannot read the netlist" "$work/cut.log"; then
  echo "the cut netlist failed for another reason, see $work/cut.log"
  exit 1
fi
grep "^ERROR" "$work/cut.log"
echo "the bypassed stage, the third flop and the cut netlist fail the pass-through check"
