#!/bin/bash
# Hand-off views of both levels into build/handoff/LEVEL, with a list of what each file is
# and the commit that made it; every view is read back once. The levels must be built
# (make partition-views top-views) and signed off, since the read-back compares the port
# paths with the typical corner of each level's sign-off run in build/signoff; RUN names the
# run in the list, and LEVELS may name one level.
# PARTITION_WORK and TOP_WORK name other build folders, such as the top of an ECO release, and
# HANDOFF_ROOT another output folder.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

run=${RUN:-unnamed}
commit=$(git rev-parse --short=12 HEAD)
if ! git diff --quiet HEAD -- rtl flow constraints scripts Makefile; then
  commit="$commit with uncommitted changes"
fi
platform=$PWD/build/platform/asap7
cell_libs="$(ls $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib* | tr '\n' ' ')"

for level in ${LEVELS:-mma_partition tubeworm_mma}; do
  if [ $level = mma_partition ]; then
    work=${PARTITION_WORK:-build/partition}
    make_vars=""
    gds_cells="fakeregfile_64x64=4"
    level_libs="$cell_libs $platform/lib/NLDM/fakeregfile_64x64.lib"
  else
    work=${TOP_WORK:-build/top}
    partition_results=$PWD/${PARTITION_WORK:-build/partition}/results/asap7/mma_partition/base
    make_vars="PARTITION_VIEWS=$partition_results"
    gds_cells="mma_partition mma_partition=4 fakeram_256x64=16"
    level_libs="$cell_libs $platform/lib/NLDM/fakeram_256x64.lib $PWD/${HANDOFF_ROOT:-build/handoff}/mma_partition/mma_partition_typ.lib"
  fi
  results=$work/results/asap7/$level/base
  out=${HANDOFF_ROOT:-build/handoff}/$level
  rm -rf $out
  mkdir -p $out
  list=$out/views.txt
  printf "%-28s %-10s %-8s %s\n" file view "corner" "made by" > $list

  add() {
    local source=$1 name=$2 view=$3 corner=$4
    if [ ! -s "$source" ]; then
      echo "handoff: $source is missing or empty" >&2
      exit 1
    fi
    cp "$source" "$out/$name"
    printf "%-28s %-10s %-8s %s\n" "$name" "$view" "$corner" "commit $commit, run $run" >> $list
  }
  add $results/6_final.gds $level.gds GDS -
  add $results/$level.lef $level.lef LEF -
  for corner in slow typ fast; do
    add $results/${level}_$corner.lib ${level}_$corner.lib Liberty $corner
  done
  add $results/6_final.v $level.v netlist -
  # the platform ships one extraction rule set, so there is one extraction corner
  add $results/6_final.spef $level.spef SPEF rcx

  for mode in func shift; do
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/$level/config.mk WORK_HOME=$PWD/$work $make_vars \
      CORNERS=slow HANDOFF_MODE=$mode HANDOFF_DIR=$PWD/$out RUN_LOG_NAME_STEM=handoff_$mode \
      RUN_SCRIPT=$PWD/flow/handoff.tcl run > $out/handoff_$mode.log 2>&1
    if [ ! -s $out/$level.$mode.sdc ]; then
      echo "handoff: no $mode constraints written for $level (see $out/handoff_$mode.log)" >&2
      exit 1
    fi
    printf "%-28s %-10s %-8s %s\n" "$level.$mode.sdc" SDC "$mode" "commit $commit, run $run" >> $list
    rm $out/handoff_$mode.log
  done

  HANDOFF_LEVEL=$level HANDOFF_FOLDER=$out sta -no_init -no_splash -exit scripts/handoff_readback.tcl
  for mode in func shift; do
    HANDOFF_LEVEL=$level HANDOFF_FOLDER=$out HANDOFF_CELL_LIBS="$level_libs" HANDOFF_MODE=$mode \
      HANDOFF_SIGNOFF=build/signoff/$level HANDOFF_CORNER=TT \
      sta -no_init -no_splash -exit scripts/handoff_readback.tcl
  done
  $PYTHON_EXE scripts/handoff_gds.py $out/$level.gds $level $gds_cells
  (cd $out && sha256sum $(ls | grep -v '^SHA256SUMS$') > SHA256SUMS)
done
echo "handoff: views in ${HANDOFF_ROOT:-build/handoff}"
