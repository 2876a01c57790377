#!/usr/bin/env bash
# Full sign-off of one revision
set -u
cd "$(dirname "$0")/.."

revision=${REVISION:-a0}
jobs=${SIGNOFF_JOBS:-8}
results=build/$revision/results/asap7/coucal_ha/$revision
source scripts/steps.sh

# Pass only on SIGNOFF PASS; OPEN still counts as a miss here
signoff_full() {
  local out=build/signoff/full-$revision
  local record=()
  if [ -n "${RECORD:-}" ]; then
    record=(--record)
  fi
  mkdir -p build/signoff
  signoff run "signoff/coucal_ha_$revision.toml" -j "$jobs" --out "$out" "${record[@]}" | tee "$out.log"
  grep -q '^SIGNOFF PASS' "$out.log"
}

# Build the block to GDS, through the setup and hold ECOs
step flow make final REVISION="$revision" NUM_CORES="$jobs"

# Carry A0's ECO patches into its signed-off database
# The checks below then read the ECO's final database and netlist, while the
# placement and the scan chains are those of the frozen build.
final=$results
if [ "$revision" = a0 ]; then
  step eco make eco-final REVISION="$revision" NUM_CORES="$jobs"
  final=build/$revision-eco/results/asap7/coucal_ha/$revision
fi

# The sign-off command
step signoff signoff_full

# Targets that the command does not measure
# Utilization is judged on the global placement, as the specification
# defines it; the check on the final database prints the routed figure.
step floorplan-placement make check-floorplan REVISION="$revision"
step floorplan-targets make check-floorplan REVISION="$revision" CHECK_ODB="$final/6_final.odb"
step clock-targets make check-clock REVISION="$revision" CHECK_ODB="$final/6_final.odb" CHECK_SPEF="$final/6_final.spef"
step scan-shift make check-scan REVISION="$revision" NETLIST_FILE="$final/6_final.v"
step four-state make check-four-state REVISION="$revision" NETLIST_FILE="$final/6_final.v"

finish
