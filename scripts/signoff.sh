#!/usr/bin/env bash
# Full build from a clean checkout to GDS, the sign-off run and the project's
# own checks. Every step runs, and the script fails if any step failed.
# Usage: signoff.sh BUILD THREADS
# TRS_SIGNOFF_ARGS adds options to the sign-off run, such as --record, which
# writes the run's figures to runs/signoff.csv.
set -uo pipefail
build=${1:-build}
threads=${2:-8}
logs=$build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
results=$build/trs/results/asap7/trs/base

source "$(dirname "$0")/steps.sh"

# Flow to GDS
step flow make --no-print-directory finish BUILD="$build" THREADS="$threads"

# Hand-off views, which the sign-off compares with the committed ones
step views bash scripts/views.sh "$results" "$build/views" "$threads"

# Sign-off
step signoff signoff run signoff/trs.toml -j "$threads" ${TRS_SIGNOFF_ARGS:-} --out "$build/signoff/full"

# Own checks
step xcheck_final bash scripts/xcheck.sh "$results/6_final.v" "$build/gatesim/xcheck_final"
step xcheck_synth bash scripts/xcheck.sh "$results/1_2_yosys.v" "$build/gatesim/xcheck_synth"
step scan_sim bash scripts/scan_sim.sh "$results/6_final.v" "$build/gatesim/scan_final"
for corner in slow fast; do
  step "clocks_$corner" env TRS_DB="$results/6_final.odb" TRS_SPEF="$results/6_final.spef" TRS_CORNER=$corner \
    openroad -exit -no_init -threads "$threads" scripts/check_clocks.tcl
done
step layout env TRS_PLACED_DB="$results/6_final.odb" openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
step model make --no-print-directory check-model BUILD="$build" THREADS="$threads"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
