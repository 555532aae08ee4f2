#!/usr/bin/env bash
# The checks that CI runs on every landing. Each step is counted, and the script ends with
# one line 'N passed, M failed'; a step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
source scripts/steps.sh

# exit 0 for PASS, OPEN and PARTIAL; the last line is printed either way
signoff_step() {
  signoff run "$@"
}

# platform, model and generated cases
step platform make platform
step model_self_test python3 model/tubeworm_model.py --self-test
step cases_up_to_date bash -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'

# function of both levels; the mutants of the top take the longest, so they run beside the
# flow
step partition_function signoff_step signoff/mma_partition.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci.partition_function
background_step top_function signoff_step signoff/tubeworm_mma.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci.top_function

# partition through global placement, with its floorplan, scan and constraint checks
step partition_place make partition-place
background_step partition_scan_shift make check-scan-shift
step partition_early signoff_step signoff/mma_partition.toml --early build/partition/results/asap7/mma_partition/base/3_place.odb -j 4 --out build/signoff/ci.partition_early
step partition_floorplan make check-floorplan

# top constraints on its synthesized netlist, with views of the placed partition
top_early=(TOP_WORK=build/top_early TOP_VIEW_DIR=build/partition/views/3_place)
step partition_views make partition-place-views
step top_synth make top-synth "${top_early[@]}"
step broadcast_latency make check-latency
step reset_four_state make check-reset
step withdrawn_macro make check-withdrawn
step top_early signoff_step signoff/tubeworm_mma.toml --early build/top_early/results/asap7/tubeworm_mma/base/1_2_yosys.v -j 4 --out build/signoff/ci.top_early

finish_steps
