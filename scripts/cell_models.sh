#!/usr/bin/env bash
# Simulation models of the ASAP7 _L, _SL and _SRAM cells, made from the
# kit's RVT models. Usage: cell_models.sh OUT_DIR
set -euo pipefail
out=${1:?usage: cell_models.sh OUT_DIR}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

logic_files=(
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)
sequential_file=asap7sc7p5t_SEQ_RVT_TT_220101.v
physical_file=empty.v

for file in "${logic_files[@]}" $sequential_file $physical_file; do
  if [ ! -s "$kit/$file" ]; then
    echo "cell_models: $kit/$file is missing" >&2
    exit 1
  fi
done

mkdir -p "$out"

# Renamed copies for each threshold voltage
# Of the sequential cells only the clock gates are kept. The flops come from
# tb/cells, and any other flop or latch is left out on purpose, so that a
# netlist using one fails to elaborate instead of racing in simulation.
for vt in L SL SRAM; do
  target=$out/asap7_$vt.v
  for file in "${logic_files[@]}" $physical_file; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/$file"
  done > "$target"
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/$sequential_file" | awk '
    /^module / { skip = ($2 !~ /^ICG/) }
    !skip { print }
    /^endmodule/ { skip = 0 }
  ' >> "$target"

  count=$(grep -c '^module ' "$target")
  gates=$(grep -c "^module ICG.*_ASAP7_75t_$vt" "$target")
  if [ "$count" -lt 150 ] || [ "$gates" -lt 1 ]; then
    echo "cell_models: $target has only $count cells and $gates clock gates" >&2
    exit 1
  fi
  echo "cell_models: $target, $count cells"
done
