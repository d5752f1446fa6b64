#!/usr/bin/env bash
# Full build from a clean checkout to GDS, the sign-off run and the project's
# own checks, for release 1.0 and then for the 1.1 ECO on its database. Every
# step runs, and the script fails if any step failed.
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

# Own checks on one release's database
#   own_checks PREFIX RESULTS SYNTHESIZED GATESIM VARIANT VIEWS
own_checks() {
  local prefix=$1 results=$2 synthesized=$3 gatesim=$4 variant=$5 views=$6
  step "${prefix}xcheck_final" bash scripts/xcheck.sh "$results/6_final.v" "$gatesim/xcheck_final"
  step "${prefix}xcheck_synth" bash scripts/xcheck.sh "$synthesized" "$gatesim/xcheck_synth"
  step "${prefix}scan_sim" bash scripts/scan_sim.sh "$results/6_final.v" "$gatesim/scan_final"
  for corner in slow fast; do
    step "${prefix}clocks_$corner" env TRS_DB="$results/6_final.odb" TRS_SPEF="$results/6_final.spef" \
      TRS_CORNER=$corner openroad -exit -no_init -threads "$threads" scripts/check_clocks.tcl
  done
  step "${prefix}layout" env TRS_PLACED_DB="$results/6_final.odb" \
    openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
  step "${prefix}model" make --no-print-directory check-model BUILD="$build" THREADS="$threads" \
    VARIANT="$variant" VIEWS="$views"
}

own_checks "" "$results" "$results/1_2_yosys.v" "$build/gatesim" base "$build/views"

# Release 1.1: the ECO on 1.0's routed database, its views, its sign-off and
# the same own checks on its database
eco=$build/trs/results/asap7/trs/eco
step eco_synth make --no-print-directory eco-synth BUILD="$build" THREADS="$threads"
step eco make --no-print-directory eco BUILD="$build" THREADS="$threads"
step eco_views bash scripts/views.sh "$eco" "$build/eco/views" "$threads"
step eco_signoff signoff run signoff/trs-1.1.toml -j "$threads" ${TRS_SIGNOFF_ARGS:-} --out "$build/signoff/eco"
own_checks eco_ "$eco" "$build/eco/synth/results/asap7/trs/base/1_2_yosys.v" "$build/gatesim_eco" eco \
  "$build/eco/views"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
