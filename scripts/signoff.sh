#!/usr/bin/env bash
# Sign-off of every level from the committed files: the partition to GDS and its views, its
# sign-off run, the top to GDS on those views and its run, then the project's own checks on
# the results. The script ends 'N passed, M failed'.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-8}
log_dir=build/signoff_logs
mkdir -p "$log_dir"
source scripts/steps.sh

# a sign-off run passes here only with SIGNOFF PASS; OPEN counts as a miss
signoff_pass() {
  local name=$1
  shift
  signoff run "$@" || return 1
  python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print(verdict); sys.exit(verdict != "PASS")' \
    "build/signoff/$name/report.json"
}

partition=build/partition/results/asap7/mma_partition/base
top=build/top/results/asap7/tubeworm_mma/base

# Layout stage by stage, so that the stage record of a run that stops can resume it. Once
# a stage has failed, no later stage is started, the top's included. The partition's
# sign-off run goes beside the top's layout, which needs only the partition's views.
layout_ok=1
layout() {
  local level=$1 target
  shift
  for target in "$@"; do
    if [ "$layout_ok" -eq 1 ]; then
      step "${level}_$target" make "$level-$target" NUM_CORES="$jobs"
      case " ${failures[*]-} " in *" ${level}_$target "*) layout_ok=0 ;; esac
    else
      echo "== ${level}_$target"
      echo "not started, an earlier stage failed" >"$log_dir/${level}_$target.log"
      count "${level}_$target" 1
    fi
  done
}

layout partition synth place cts route eco views
background_step partition_signoff signoff_pass mma_partition signoff/mma_partition.toml -j 2 --record
layout top synth place cts route eco post-route final
# The top's check levels reads the partition's sign-off report, which a running partition run
# has emptied. In the run resumed at the top's post-route step, the top was judged first.
wait_step partition_signoff
step top_signoff signoff_pass tubeworm_mma signoff/tubeworm_mma.toml -j "$jobs" --record

# own checks on the results
step flat_timing scripts/check_flat_timing.py
step ir_sum scripts/check_ir_sum.py
step partition_floorplan openroad -python -exit scripts/check_floorplan.py --odb "$partition/6_final.odb" \
  --config flow/mma_partition/config.mk
step top_floorplan openroad -python -exit scripts/check_floorplan.py --odb "$top/6_final.odb" \
  --config flow/tubeworm_mma/config.mk
step top_floorplan_fault tests/faults/check_top_floorplan.sh "$top/6_final.odb"
step partition_scan_shift scripts/check_scan_shift.py --level partition --netlist "$partition/6_final.v" \
  --work build/scan_shift/final_partition
step top_scan_shift scripts/check_scan_shift.py --level top --netlist "$top/6_final.v" \
  --partition-netlist "$partition/6_final.v" --work build/scan_shift/final_top
# the platform copy exists only once the first layout stage has run
lefs=(build/platform/asap7/lef/*.lef "$partition/mma_partition.lef")
step pass_through_stages scripts/check_pass_through.py "$top/6_final.v" --lef "${lefs[@]}"
step pass_through_fault tests/faults/pass_through.sh "$top/6_final.odb" "$partition/mma_partition.lef"
step reset_four_state make check-reset
step broadcast_latency make check-latency
step partition_gds_repeat scripts/check_gds_repeat.sh mma_partition "$partition"
step top_gds_repeat scripts/check_gds_repeat.sh tubeworm_mma "$top" PARTITION_VIEWS="$PWD/$partition"
step gds_repeat_fault tests/faults/gds_repeat.sh mma_partition "$partition"
step withdrawn_macro make check-withdrawn

finish_steps
