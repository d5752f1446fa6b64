#!/usr/bin/env bash
# Release 1.1 ECO on the routed 1.0 database, to GDS
#   scripts/eco.sh BUILD THREADS
set -euo pipefail
build=$(realpath -m "${1:?give the build folder}")
threads=${2:?give the thread count}
cd "$(dirname "$0")/.."
base=$build/trs/results/asap7/trs/base
eco=$build/trs/results/asap7/trs/eco
logs=$build/eco/logs
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk"
  WORK_HOME="$build/trs" NUM_CORES="$threads")

for file in "$base/6_final.odb" "$base/5_route.sdc" "$base/6_1_fill.sdc"; do
  if [ ! -s "$file" ]; then
    echo "ECO FAIL, $file is missing"
    exit 1
  fi
done

# The stage reruns when the content of an input changes, not its date.
stamp=$build/eco/inputs.sha1
inputs=$(cat eco/*.patch eco/steal_disable.tcl scripts/eco.sh flow/config.mk flow/final_report.tcl \
  "$base/6_final.odb" "$base/5_route.sdc" "$base/6_1_fill.sdc" | sha1sum | cut -d' ' -f1)
if [ -s "$eco/6_final.odb" ] && [ -s "$eco/6_final.gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$inputs" ]; then
  echo "ECO up to date"
  exit 0
fi
rm -rf "$eco" "$logs" "$stamp"
mkdir -p "$eco" "$logs"

fill_cells=$("${flow[@]}" print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')
if [ -z "$fill_cells" ]; then
  echo "ECO FAIL, the flow gives no fill cells"
  exit 1
fi

# Edit, place, route and fill
# The router's result depends on its thread count, so the ECO always runs on
# 8 threads and repeats exactly.
eco_threads=8
start=$SECONDS
if ! env TRS_ECO_DB="$base/6_final.odb" TRS_ECO_OUT="$eco/6_1_fill.odb" TRS_ECO_REPORT="$logs/eco.txt" \
    TRS_ECO_DRC="$logs/eco_drc.rpt" TRS_FILL_CELLS="$fill_cells" TRS_THREADS="$eco_threads" \
    openroad -no_init -exit -threads "$eco_threads" eco/steal_disable.tcl > "$logs/eco.log" 2>&1; then
  tail -n 20 "$logs/eco.log"
  echo "ECO FAIL, the ECO script stopped ($((SECONDS - start)) s)"
  exit 1
fi
echo "ECO script done ($((SECONDS - start)) s)"
cp "$base/5_route.sdc" "$eco/5_route.sdc"
cp "$base/6_1_fill.sdc" "$eco/6_1_fill.sdc"

# Extraction, netlist and GDS by the flow's own final steps
start=$SECONDS
if ! "${flow[@]}" FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds > "$logs/final.log" 2>&1; then
  tail -n 20 "$logs/final.log"
  echo "ECO FAIL, the final steps stopped ($((SECONDS - start)) s)"
  exit 1
fi
for file in "$eco"/6_final.{odb,gds,v,spef,sdc}; do
  if [ ! -s "$file" ]; then
    echo "ECO FAIL, $file is missing"
    exit 1
  fi
done
echo "ECO final steps done ($((SECONDS - start)) s)"
echo "$inputs" > "$stamp"
