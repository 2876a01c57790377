#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

revision=${REVISION:-a0}
cores=$(nproc)
jobs=${CI_JOBS:-$((cores > 12 ? 12 : cores))}
source scripts/steps.sh

# Split the threads between the three groups
# Global placement runs mostly on one thread, so the flow gets a third.
flow_jobs=$((jobs / 3 > 2 ? jobs / 3 : 2))
function_jobs=$(((jobs - flow_jobs) / 2 > 0 ? (jobs - flow_jobs) / 2 : 1))

# Require a verdict line, since the command exits 0 on PARTIAL and OPEN
signoff_step() {
  local out=$1
  local threads=$2
  local step_revision=$3
  shift 3
  signoff run "signoff/coucal_ha_$step_revision.toml" -j "$threads" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.log"
}

# Description, testbench, coverage and mutants of each revision
function_checks() {
  step signoff-function-$1 signoff_step build/signoff/ci-function-$1 "$function_jobs" "$1" \
    --only lock,design,bench,coverage,mutants
}

# Flow through global placement, with its own checks
flow_checks() {
  step flow-place make place REVISION="$revision" NUM_CORES="$flow_jobs"

  # Check constraints and taps on the placed database, beside the own checks
  # This group's shell inherits the list of the top-level groups, which are
  # not its children, so its own list starts empty.
  group_names=()
  group_logs=()
  group signoff-early build/ci/signoff-early step signoff-early signoff_step build/signoff/ci-early "$flow_jobs" \
    "$revision" --early "build/$revision/results/asap7/coucal_ha/$revision/3_3_place_gp.odb"
  group floorplan-checks build/ci/floorplan-checks floorplan_checks
  wait_groups
}

# Floorplan and scan targets on the placed design, and the check's bad case
floorplan_checks() {
  step floorplan-targets make check-floorplan REVISION="$revision" NUM_CORES=1
  step floorplan-selftest make check-floorplan-selftest NUM_CORES=1
}

mkdir -p build/signoff build/ci

# Apply the ECO patches that both revisions' descriptions read
make eco-src || exit 1
echo "=== threads: $function_jobs for each revision's function checks, $flow_jobs for the flow"

# Run the groups at once and print each log as its group ends
group function-a0 build/ci/function-a0 function_checks a0
group function-b0 build/ci/function-b0 function_checks b0
group flow build/ci/flow flow_checks
wait_groups

finish
