#!/usr/bin/env bash
# CI steps: function checks, the flow through global placement, and the
# checks on the placed design. Usage: ci.sh BUILD THREADS
set -uo pipefail
build=${1:-build/ci}
threads=${2:-8}
logs=$build/logs
mkdir -p "$logs"
passed=0
failed=0

source "$(dirname "$0")/steps.sh"

placed=$build/flow/results/asap7/trs/base/3_3_place_gp.odb

# The function checks run beside the flow, which leaves them half the cores.
function_threads=$((threads > 1 ? threads / 2 : 1))
step function signoff run signoff/trs.toml -j "$function_threads" --only lock,design,bench,coverage,mutants \
  --out "$build/function" > "$logs/function.step" &
function_step=$!
step flow make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$PWD/$build/flow" NUM_CORES="$threads" "$PWD/$placed"
# The background step's counts stay in its subshell, so its verdict is read
# from its own line.
wait $function_step
cat "$logs/function.step"
if grep -q '^PASS  function' "$logs/function.step"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
step gate_activity bash scripts/gate_activity.sh "$build/gates"
step view_compare_faults bash tests/views/bad_inputs.sh handoff/1.0 "$build/view_faults"
step drc_faults bash tests/drc/bad_inputs.sh "$build/drc_faults"
step placed_checks env TRS_PLACED_DB="$placed" openroad -exit -no_init -threads "$threads" flow/check_placed.tcl
step floorplan env TRS_PLACED_DB="$placed" openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
step early signoff run signoff/trs.toml --early "$placed"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
