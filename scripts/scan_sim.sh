#!/usr/bin/env bash
# Scan shift and capture simulation of a stitched trs netlist in Icarus Verilog.
# Usage: scan_sim.sh NETLIST BUILD_DIR
set -uo pipefail
netlist=${1:?usage: scan_sim.sh NETLIST BUILD_DIR}
out=${2:?usage: scan_sim.sh NETLIST BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)

if [ ! -s "$netlist" ]; then
  echo "SCAN FAIL, netlist $netlist is missing"
  exit 1
fi
mkdir -p "$out"
bash "$root/scripts/cell_models.sh" "$out/cells" || { echo "SCAN FAIL, no cell models"; exit 1; }

# Chains from the netlist
# A trace that finds a fault still writes what it could follow, and the
# simulation then runs to show how the fault looks at the scan ports.
rm -f "$out/scan_chains.svh" "$out/scan_flops.svh"
trace_status=0
python3 "$root/scripts/scan_trace.py" "$netlist" "$out" || trace_status=$?
if [ ! -s "$out/scan_chains.svh" ] || [ ! -e "$out/scan_flops.svh" ]; then
  echo "SCAN FAIL, the trace wrote no chain tables"
  exit 1
fi

# Compile
start=$SECONDS
if ! iverilog -g2012 -s scan_tb -I "$out" -o "$out/scan.vvp" \
    "$root/tb/scan_tb.sv" "$root"/tb/macros/*.sv "$root"/tb/cells/*.sv \
    "$out/cells/asap7_L.v" "$out/cells/asap7_SL.v" "$out/cells/asap7_SRAM.v" "$netlist" > "$out/compile.log" 2>&1; then
  tail -n 20 "$out/compile.log"
  echo "SCAN FAIL, the netlist does not compile"
  exit 1
fi
echo "scan: compiled in $((SECONDS - start)) s"

# Simulate
start=$SECONDS
sim_status=0
timeout 900 vvp -n "$out/scan.vvp" > "$out/scan.log" 2>&1 || sim_status=$?
cat "$out/scan.log"
echo "scan: simulated in $((SECONDS - start)) s"

if [ "$trace_status" -ne 0 ] || [ "$sim_status" -ne 0 ] || ! grep -q '^SCAN PASS$' "$out/scan.log"; then
  echo "SCAN FAIL, trace status $trace_status, simulation status $sim_status"
  exit 1
fi
