#!/usr/bin/env bash
# deliberate test bug: the hand-off read-back must fail a Liberty view cut short, constraints
# that define no clock, constraints of either mode whose port delays count from the clock
# port, a GDS without the expected top cell and one with a wrong macro count. Needs the
# partition's views in build/handoff (LEVELS=mma_partition scripts/handoff.sh) and its
# sign-off run.
# Run from the project root: tests/faults/handoff.sh
set -euo pipefail

views=build/handoff/mma_partition
work=build/probe/faults/handoff
platform=$PWD/build/platform/asap7
libs="$(ls $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib* | tr '\n' ' ') $platform/lib/NLDM/fakeregfile_64x64.lib"
if [ ! -s $views/views.txt ]; then
  echo "no partition views in $views"
  exit 1
fi

readback() {
  HANDOFF_LEVEL=mma_partition HANDOFF_FOLDER=$1 sta -no_init -no_splash -exit scripts/handoff_readback.tcl > $1.log 2>&1 &&
  for mode in func shift; do
    HANDOFF_LEVEL=mma_partition HANDOFF_FOLDER=$1 HANDOFF_CELL_LIBS="$libs" HANDOFF_MODE=$mode \
      HANDOFF_SIGNOFF=build/signoff/mma_partition HANDOFF_CORNER=TT sta -no_init -no_splash -exit scripts/handoff_readback.tcl >> $1.log 2>&1 || return 1
  done
}

rm -rf $work
mkdir -p $work
cp -r $views $work/good
if ! readback $work/good; then
  echo "the built views fail the read-back, see $work/good.log"
  exit 1
fi

cp -r $views $work/short_lib
head -c 2000 $views/mma_partition_fast.lib > $work/short_lib/mma_partition_fast.lib
cp -r $views $work/no_clock
grep -v "create_clock" $views/mma_partition.shift.sdc > $work/no_clock/mma_partition.shift.sdc
failed=0
# the delays as written before the tree was marked as built, without their reference pins,
# in either mode
for mode in func shift; do
  cp -r $views $work/port_clock_$mode
  sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $views/mma_partition.$mode.sdc > $work/port_clock_$mode/mma_partition.$mode.sdc
  if cmp -s $views/mma_partition.$mode.sdc $work/port_clock_$mode/mma_partition.$mode.sdc; then
    echo "the $mode hand-off constraints hold no reference pin to take out"
    exit 1
  fi
done
for case in short_lib no_clock port_clock_func port_clock_shift; do
  if readback $work/$case; then
    echo "read-back passed the bad case $case"
    failed=1
  fi
done
if $PYTHON_EXE scripts/handoff_gds.py $views/mma_partition.gds tubeworm_mma > $work/gds.log 2>&1; then
  echo "GDS read-back passed a missing top cell"
  failed=1
fi
if $PYTHON_EXE scripts/handoff_gds.py $views/mma_partition.gds mma_partition fakeregfile_64x64=5 >> $work/gds.log 2>&1; then
  echo "GDS read-back passed a wrong count of register banks"
  failed=1
fi
[ $failed = 0 ] && echo "handoff read-back: every bad case failed"
exit $failed
