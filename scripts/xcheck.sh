#!/usr/bin/env bash
# Four-state reset simulation of a trs netlist in Icarus Verilog.
# Usage: xcheck.sh NETLIST BUILD_DIR
set -euo pipefail
netlist=${1:?usage: xcheck.sh NETLIST BUILD_DIR}
out=${2:?usage: xcheck.sh NETLIST BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)

if [ ! -s "$netlist" ]; then
  echo "XCHECK FAIL, netlist $netlist is missing"
  exit 1
fi
mkdir -p "$out"

bash "$root/scripts/cell_models.sh" "$out/cells"

# Compile
# The kit's models carry specify blocks that Icarus only partly reads. Their
# warnings go to the compile log, and any error stops the run.
start=$SECONDS
if ! iverilog -g2012 -s xcheck_tb -o "$out/xcheck.vvp" \
    "$root/tb/xcheck_tb.sv" "$root"/tb/macros/*.sv "$root"/tb/cells/*.sv \
    "$out/cells/asap7_L.v" "$out/cells/asap7_SL.v" "$out/cells/asap7_SRAM.v" "$netlist" > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  echo "XCHECK FAIL, the netlist does not compile"
  exit 1
fi
echo "xcheck: compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"
echo "xcheck: simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS$' "$out/xcheck.log"; then
  echo "XCHECK FAIL, exit status $status"
  exit 1
fi
