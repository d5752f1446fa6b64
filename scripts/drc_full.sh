#!/usr/bin/env bash
# The whole die against the kit's rules on the layers that the flow draws,
# M1 to M9 and V1 to V9: the flow's KLayout deck (the flow's own DRC step,
# which the sign-off runs on a sample of 10 um windows) and the kit's rules
# that the deck does not report (scripts/own_rules.drc): spacing at short
# edges on M1 to M3 and even widths of long wires on M4 to M7. The deck
# reads a copy of the GDS with only those layers (scripts/gds_layers.py):
# the layers below M1 come from the kit's cells alone, and its rules on
# them ran for over an hour on one operation of the whole die without
# ending. The rules that the kit's standard cells break on their own, laid
# apart and run through the same deck on the same layers, are counted and
# not judged (scripts/drc_judge.py).
#   drc_full.sh GDS OUT
# TRS_KIT_DECK names a report of the deck on the kit's cells to reuse.
set -uo pipefail
gds=${1:?give the block GDS}
out=${2:?give a folder for the reports}
root=$(cd "$(dirname "$0")/.." && pwd)
deck=${FLOW_HOME:-}/platforms/asap7/drc/asap7.lydrc

fail() {
  echo "  $1"
  echo "DRC FULL FAIL"
  exit 1
}

command -v klayout >/dev/null || fail "klayout is not installed"
[ -f "$deck" ] || fail "no deck at $deck"
[ -f "$gds" ] || fail "no GDS at $gds"
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -rf "$out" && mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# M1 to M9 and V1 to V9 (GDS layers of the flow's layer map)
layers="19 20 21 25 30 35 40 45 50 55 60 65 70 75 80 85 90 95"

# The deck and the own rules on the block run side by side with the
# deck on the kit's cells.
klayout -b -r "$root/scripts/gds_layers.py" -rd input="$gds" -rd output="$out/block_metal.gds" \
  -rd layers="$layers" > "$out/block_metal.log" 2>&1 || fail "cannot copy the layers of $gds: $(tail -n 3 "$out/block_metal.log")"
klayout -b -rd in_gds="$out/block_metal.gds" -rd report_file="$out/deck.lyrdb" -r "$deck" > "$out/deck.log" 2>&1 &
deck_job=$!
klayout -b -rd input="$gds" -rd report="$out/own_rules.lyrdb" -r "$root/scripts/own_rules.drc" \
  > "$out/own_rules.log" 2>&1 &
own_job=$!
kit_status=0
if [ -n "${TRS_KIT_DECK:-}" ]; then
  cp "$TRS_KIT_DECK" "$out/kit_deck.lyrdb" || kit_status=1
else
  kit_gds=("${FLOW_HOME}"/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
  if [ -f "${kit_gds[0]}" ]; then
    klayout -b -r "$root/scripts/kit_cells.py" -rd output="$out/kit_cells.gds" -rd inputs="${kit_gds[*]}" \
      > "$out/kit_cells.log" 2>&1 &&
      klayout -b -r "$root/scripts/gds_layers.py" -rd input="$out/kit_cells.gds" \
        -rd output="$out/kit_cells_metal.gds" -rd layers="$layers" >> "$out/kit_cells.log" 2>&1 &&
      klayout -b -rd in_gds="$out/kit_cells_metal.gds" -rd report_file="$out/kit_deck.lyrdb" -r "$deck" \
        > "$out/kit_deck.log" 2>&1 || kit_status=1
  else
    echo "  no standard-cell GDS in the platform" > "$out/kit_cells.log"
    kit_status=1
  fi
fi
wait $deck_job
deck_status=$?
wait $own_job
own_status=$?
[ $kit_status -eq 0 ] || fail "the deck on the kit's cells did not run: $(tail -n 3 "$out"/kit_*.log 2>/dev/null)"
[ $deck_status -eq 0 ] || fail "the deck did not run on $gds: $(tail -n 3 "$out/deck.log")"
[ $own_status -eq 0 ] || fail "the own rules did not run on $gds: $(tail -n 3 "$out/own_rules.log")"
python3 "$root/scripts/drc_judge.py" "$out/kit_deck.lyrdb" "$out/deck.lyrdb" "$out/own_rules.lyrdb"
