#!/usr/bin/env bash
# Hand-off views of trs from the routed results
#   scripts/views.sh RESULTS VIEWS THREADS
set -euo pipefail
results=$(realpath -m "${1:?give the results folder}")
views=$(realpath -m "${2:?give the views folder}")
threads=${3:?give the thread count}
cd "$(dirname "$0")/.."
mkdir -p "$views/logs"
rm -f "$views"/trs* "$views"/func_model.sdc "$views"/logs/*.log

# Run a step into its own log, and show the log's end if it fails.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if ! "$@" >"$views/logs/$name.log" 2>&1; then
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $views/logs/$name.log:"
    grep -v STA-1212 "$views/logs/$name.log" | tail -n 15 | sed 's/^/      /'
    exit 1
  fi
  echo "done  $name ($((SECONDS - start)) s)"
}

for file in "$results"/6_final.{odb,gds,v,spef} constraints/func.sdc constraints/shift.sdc; do
  if [ ! -s "$file" ]; then
    echo "FAIL  $file is missing or empty"
    exit 1
  fi
done

# Layout, netlist, parasitics and constraints
cp "$results/6_final.gds" "$views/trs.gds"
cp "$results/6_final.v" "$views/trs.v"
cp "$results/6_final.spef" "$views/trs.spef"
cp constraints/func.sdc "$views/trs_func.sdc"
cp constraints/shift.sdc "$views/trs_shift.sdc"

# Abstract and pin order
step abstract env TRS_DB="$results/6_final.odb" TRS_LEF="$views/trs.lef" \
  openroad -no_init -threads "$threads" -exit scripts/abstract.tcl
step pin_order env TRS_DB="$results/6_final.odb" TRS_PIN_ORDER="$views/trs_pins.txt" \
  openroad -no_init -threads "$threads" -exit scripts/pin_order.tcl

# Timing model constraints
# write_timing_model counts the driving cell on clk into every arc, some
# 50 ps at the slow corner, although the top level times its own driver. It
# also gives each output its own wire as pin capacitance and builds the
# output table from the path at the SDC's load, so with the 4 fF of func.sdc
# the top level would count that load twice (about 11 ps through a BUFx2 at
# SS). The models are therefore written from a copy of func.sdc without
# set_driving_cell and set_load, and the copy is refused if either command
# spans lines.
model_sdc=$views/func_model.sdc
grep -Ev '^[[:space:]]*(set_driving_cell|set_load)' constraints/func.sdc >"$model_sdc"
for command in set_driving_cell set_load; do
  if grep -q "$command" "$model_sdc" || grep -q "$command"'.*\\$' constraints/func.sdc; then
    echo "FAIL  $command is not on lines of its own in constraints/func.sdc"
    exit 1
  fi
  if ! grep -q "^[[:space:]]*$command" constraints/func.sdc; then
    echo "FAIL  constraints/func.sdc has no $command to take out"
    exit 1
  fi
done

# Library lists of the flow
# The flow's own makefile gives SLOW_LIB_FILES and FAST_LIB_FILES, so the
# models use what the flow timed with. Its inputs are staged into the views
# folder, away from the run's own.
libraries=$(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
  WORK_HOME="$views/flow" print-SLOW_LIB_FILES print-FAST_LIB_FILES)

# Timing models
# Each corner gets a session of its own, because with both corners loaded
# the fast model is written with the slow clock-to-output arcs.
for corner in slow fast; do
  files=$(sed -n "s/^${corner^^}_LIB_FILES: //p" <<<"$libraries")
  if [ -z "$files" ]; then
    echo "FAIL  the flow gives no ${corner^^}_LIB_FILES"
    exit 1
  fi
  step "model_$corner" env -u TRS_SCAN_FREE TRS_DB="$results/6_final.odb" TRS_SDC="$model_sdc" \
    TRS_LIBS="$files" TRS_CORNER="$corner" TRS_SPEF="$results/6_final.spef" \
    TRS_LIBERTY="$views/trs_$corner.lib" \
    openroad -no_init -threads "$threads" -exit scripts/timing_model.tcl
done
step model_check env TRS_VIEWS="$views" sta -no_init -exit scripts/check_liberty.tcl
sed -n '/^from /,$p' "$views/logs/model_check.log"

echo "Views in $views:"
ls -l "$views"
