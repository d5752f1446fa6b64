#!/usr/bin/env bash
# Full build from a clean checkout to GDS, the sign-off run and the project's
# own checks. Every step runs, and the script fails if any step failed.
# Usage: signoff.sh BUILD THREADS
# TRS_SIGNOFF_ARGS adds options to the sign-off run, such as --record, which
# writes the run's figures to runs/signoff.csv, or --release.
set -uo pipefail
build=${1:-build}
threads=${2:-8}
logs=$build/signoff_logs
mkdir -p "$logs"
passed=0
failed=0
results=$build/trs/results/asap7/trs/base
half=$(( (threads + 1) / 2 ))

source "$(dirname "$0")/steps.sh"

# Steps of a group that runs beside the others, counted when it ends
background() {
  local name=$1
  shift
  ( "$@" ) > "$logs/group_$name.txt" 2>&1 &
}

count_group() {
  local name=$1
  cat "$logs/group_$name.txt"
  passed=$((passed + $(grep -c '^PASS' "$logs/group_$name.txt")))
  failed=$((failed + $(grep -c '^FAIL' "$logs/group_$name.txt")))
}

# Own checks on one release's database
#   own_checks PREFIX RESULTS SYNTHESIZED GATESIM VARIANT VIEWS
own_checks() {
  local prefix=$1 results=$2 synthesized=$3 gatesim=$4 variant=$5 views=$6
  step "${prefix}xcheck_final" bash scripts/xcheck.sh "$results/6_final.v" "$gatesim/xcheck_final"
  step "${prefix}xcheck_synth" bash scripts/xcheck.sh "$synthesized" "$gatesim/xcheck_synth"
  step "${prefix}scan_sim" bash scripts/scan_sim.sh "$results/6_final.v" "$gatesim/scan_final"
  for corner in slow fast; do
    step "${prefix}clocks_$corner" env TRS_DB="$results/6_final.odb" TRS_SPEF="$results/6_final.spef" \
      TRS_CORNER=$corner openroad -exit -no_init -threads "$half" scripts/check_clocks.tcl
  done
  step "${prefix}layout" env TRS_PLACED_DB="$results/6_final.odb" \
    openroad -exit -no_init -threads "$half" scripts/check_floorplan.tcl
  step "${prefix}drc_full" bash scripts/drc_full.sh "$results/6_final.gds" "$build/drc_full_$variant"
  step "${prefix}model" make --no-print-directory check-model BUILD="$build" THREADS="$half" \
    VARIANT="$variant" VIEWS="$views"
}

# Flow to GDS and the hand-off views, which the sign-off compares with the
# committed ones
step flow make --no-print-directory finish BUILD="$build" THREADS="$threads"
# A routed ECO of the last timing misses, where the Makefile names one,
# writes the flow variant eco, which the views, the sign-off and the own
# checks then take.
variant=$(make --no-print-directory -s print-variant)
if [ "$variant" = eco ]; then
  step timing_eco make --no-print-directory timing-eco BUILD="$build" THREADS="$threads"
fi
flow_results=$results
results=$build/trs/results/asap7/trs/$variant
step views bash scripts/views.sh "$results" "$build/views" "$threads"
# The GPU top level holds release 1.0's outline, pins and pin order, so the
# rebuilt LEF's size and pins and the pin order table must equal 1.0's, but
# for the pin shapes listed in handoff/pins_since_1.0.txt.
step views_unchanged python3 scripts/compare_views.py handoff/1.0 "$build/views" handoff/pins_since_1.0.txt

# The sign-off runs beside the own checks, each on half the threads.
background signoff step signoff signoff run signoff/trs.toml -j "$half" ${TRS_SIGNOFF_ARGS:-} \
  --out "$build/signoff/full"
own_checks "" "$results" "$flow_results/1_2_yosys.v" "$build/gatesim" "$variant" "$build/views"
wait
count_group signoff

# Release 1.2's goals on hold buffers and standard-cell power, from the
# routed database and the sign-off's power table
# The run name is quoted for the shell of make's recipe, since the default
# has a space.
run_name=${TRS_RUN_NAME:-this build}
step breakdown make --no-print-directory breakdown BUILD="$build" THREADS="$half" VARIANT="$variant" \
  BREAKDOWN_ARGS="--goals --database '$run_name' --run '$run_name'"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
