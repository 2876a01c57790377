#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

revision=${REVISION:-a0}
jobs=${CI_JOBS:-8}
source scripts/steps.sh

# Require a verdict line, since the command exits 0 on PARTIAL and OPEN
signoff_step() {
  local out=$1
  shift
  signoff run signoff/coucal_ha.toml -D revision="$revision" -j "$jobs" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$out.log"
}

mkdir -p build/signoff

# Description, testbench, coverage and mutants
step signoff-function signoff_step build/signoff/ci-function --only lock,design,bench,coverage,mutants

# Flow through global placement, with its own checks
step flow-place make place REVISION="$revision" NUM_CORES="$jobs"

# Constraints and taps on the placed database
step signoff-early signoff_step build/signoff/ci-early --early "build/$revision/results/asap7/coucal_ha/$revision/3_3_place_gp.odb"

# Floorplan and scan targets on the placed design
step floorplan-targets make check-floorplan REVISION="$revision"

# Floorplan check must fail on its bad case
step floorplan-selftest make check-floorplan-selftest

finish
