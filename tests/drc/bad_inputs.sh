#!/usr/bin/env bash
# scripts/drc_full.sh on small layouts (tests/drc/cases.py): each case with a
# fault must give DRC FULL FAIL naming its rule, the case without one DRC
# FULL PASS, and a missing GDS DRC FULL FAIL.
#   tests/drc/bad_inputs.sh WORK_DIR
set -uo pipefail
work=${1:?give a scratch folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$work" && mkdir -p "$work/cases"
status=0
klayout -b -r "$root/tests/drc/cases.py" -rd output="$work/cases" > "$work/cases.log" 2>&1 ||
  { cat "$work/cases.log"; echo "BAD INPUTS FAIL, the cases were not written"; exit 1; }

# expect WANT CASE [RULE]: the case's verdict, and for a failing case the
# rule that its FAIL line must name
expect() {
  local want=$1 name=$2 rule=${3:-}
  local out rc verdict
  out=$(bash "$root/scripts/drc_full.sh" "$work/cases/$name.gds" "$work/$name" 2>&1)
  rc=$?
  verdict=${out##*$'\n'}
  if [ "$want" = pass ] && [ $rc -eq 0 ] && [ "$verdict" = "DRC FULL PASS" ]; then
    echo "ok    $name: DRC FULL PASS"
  elif [ "$want" = fail ] && [ $rc -ne 0 ] && [ "$verdict" = "DRC FULL FAIL" ] &&
    { [ -z "$rule" ] || grep -q "^FAIL .* $rule:" <<<"$out"; }; then
    echo "ok    $name: DRC FULL FAIL ($(grep -m 1 '^FAIL\|^  ' <<<"$out" | sed 's/^ *//'))"
  else
    echo "wrong $name: wanted $want${rule:+ on $rule}, got exit $rc and '$verdict'"
    sed 's/^/      /' <<<"$out" | tail -n 8
    status=1
  fi
}

# The first case runs the deck on the kit's cells; the others reuse it.
expect pass clean
if [ -f "$work/clean/kit_deck.lyrdb" ]; then
  export TRS_KIT_DECK=$work/clean/kit_deck.lyrdb
fi
expect fail m2_tip_to_side M2.S.2
expect fail m1_tip_to_side M1.S.2
expect fail m3_mixed_tips M3.S.5
expect fail m6_even_width M6.W.3
expect fail m6_even_width_long M6.W.3
expect fail missing

if [ $status -eq 0 ]; then
  echo "BAD INPUTS PASS"
else
  echo "BAD INPUTS FAIL"
fi
exit $status
