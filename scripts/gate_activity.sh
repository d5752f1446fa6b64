#!/usr/bin/env bash
# Clock gate activity on the bench's workload run, against tests/gates/baseline.tsv.
# Usage: gate_activity.sh [--record] BUILD_DIR
set -uo pipefail
record=()
if [ "${1:-}" = "--record" ]; then
  record=(--record)
  shift
fi
out=${1:?usage: gate_activity.sh [--record] BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
baseline=$root/tests/gates/baseline.tsv
threads=3

fail() {
  echo "GATES FAIL, $*"
  exit 1
}

for tool in verilator python3 make g++ timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# Kit models and build inputs
bash "$root/scripts/cell_models.sh" "$out/cells" > "$out/cells.log" 2>&1 || { cat "$out/cells.log"; fail "no cell models"; }
python3 "$root/scripts/gate_activity.py" design "$root" "$out" || fail "design.json could not be read"
read -r plusargs < "$out/plusargs.txt"
read -r bench_top < "$out/bench_top.txt"

# Build
# The probes are bound into the design from their own file, so the RTL and the
# bench compile unchanged. The kit's clock gate model holds its latch in a UDP
# table, which Verilator 5.046 reads and 5.032 rejects. The model is split and
# compiled without optimization, because unsplit at -Os one file kept the
# compiler busy for over 50 minutes, while the run takes seconds.
start=$SECONDS
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j "$threads" --Mdir "$out/obj" -o bench \
    --output-split 20000 --output-split-cfuncs 500 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -f "$out/sources.f" "$out/cells/asap7_L.v" "$root/tests/gates/gate_probe.sv" \
    > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "the bench with probes does not build"
fi
[ -x "$out/obj/bench" ] || fail "the build left no bench executable"
echo "gate_activity: built in $((SECONDS - start)) s"

# Workload run
start=$SECONDS
status=0
# shellcheck disable=SC2086
(cd "$root" && timeout 300 "$out/obj/bench" $plusargs) > "$out/workload.log" 2>&1 || status=$?
echo "gate_activity: $plusargs ran in $((SECONDS - start)) s"
if [ "$status" -ne 0 ]; then
  tail -n 20 "$out/workload.log"
  fail "the workload run ended with status $status"
fi

python3 "$root/scripts/gate_activity.py" check "$out/workload.log" "$baseline" \
  --bench-top "$bench_top" --plusargs "$plusargs" "${record[@]}"
