#!/usr/bin/env bash
# Routed ECO on a routed database, to GDS
#   scripts/eco.sh BUILD THREADS EDITS START VARIANT
set -euo pipefail
build=$(realpath -m "${1:?give the build folder}")
threads=${2:?give the thread count}
edits=${3:?give the edit script}
start=$(realpath -m "${4:?give the routed database to start from}")
variant=${5:?give the flow variant to write}
cd "$(dirname "$0")/.."
from=$(dirname "$start")
eco=$build/trs/results/asap7/trs/$variant
logs=$build/$variant/logs
flow=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk"
  WORK_HOME="$build/trs" NUM_CORES="$threads")

for file in "$edits" "$start" "$from/5_route.sdc" "$from/6_1_fill.sdc"; do
  if [ ! -s "$file" ]; then
    echo "ECO FAIL, $file is missing"
    exit 1
  fi
done
if [ "$eco" = "$from" ]; then
  echo "ECO FAIL, the variant $variant would overwrite its start"
  exit 1
fi

# The stage reruns when the content of an input changes, not its date. An
# edit script may source the other scripts of eco/, so all of them count.
stamp=$build/$variant/inputs.sha1
inputs=$(cat "$edits" eco/*.tcl scripts/eco.sh flow/config.mk flow/final_report.tcl \
  "$start" "$from/5_route.sdc" "$from/6_1_fill.sdc" | sha1sum | cut -d' ' -f1)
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
# The router's result depends on its thread count, so the ECO always routes
# on 8 threads and repeats exactly.
eco_threads=8
begin=$SECONDS
if ! env TRS_ECO_DB="$start" TRS_ECO_EDITS="$(realpath "$edits")" TRS_ECO_OUT="$eco/6_1_fill.odb" \
    TRS_ECO_REPORT="$logs/eco.txt" TRS_ECO_DRC="$logs/eco_drc.rpt" TRS_FILL_CELLS="$fill_cells" \
    TRS_THREADS="$eco_threads" openroad -no_init -exit -threads "$eco_threads" eco/stage.tcl > "$logs/eco.log" 2>&1; then
  tail -n 20 "$logs/eco.log"
  echo "ECO FAIL, the ECO stage stopped ($((SECONDS - begin)) s)"
  exit 1
fi
echo "ECO stage done ($((SECONDS - begin)) s)"
cp "$from/5_route.sdc" "$eco/5_route.sdc"
cp "$from/6_1_fill.sdc" "$eco/6_1_fill.sdc"

# Extraction, netlist and GDS by the flow's own final steps
begin=$SECONDS
if ! "${flow[@]}" FLOW_VARIANT="$variant" do-6_final.sdc do-6_report do-gds > "$logs/final.log" 2>&1; then
  tail -n 20 "$logs/final.log"
  echo "ECO FAIL, the final steps stopped ($((SECONDS - begin)) s)"
  exit 1
fi
for file in "$eco"/6_final.{odb,gds,v,spef,sdc,def}; do
  if [ ! -s "$file" ]; then
    echo "ECO FAIL, $file is missing"
    exit 1
  fi
done
echo "ECO final steps done ($((SECONDS - begin)) s)"
echo "$inputs" > "$stamp"
