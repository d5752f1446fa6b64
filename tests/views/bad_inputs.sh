#!/usr/bin/env bash
# scripts/compare_views.py on bad inputs made from one release's views:
# each must give COMPARE FAIL, and the views against themselves COMPARE PASS.
#   tests/views/bad_inputs.sh VIEWS_DIR WORK_DIR
set -uo pipefail
views=${1:?give a folder with trs.lef and trs_pins.txt}
work=${2:?give a scratch folder}
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$work" && mkdir -p "$work/good"
cp "$views/trs.lef" "$views/trs_pins.txt" "$work/good/" || { echo "BAD INPUTS FAIL, cannot copy $views"; exit 1; }
status=0

# expect WANT NAME BUILT_DIR [CHANGES]
expect() {
  local want=$1 name=$2 dir=$3
  local out
  out=$(python3 "$root/scripts/compare_views.py" "$work/good" "$dir" ${4:+"$4"} 2>&1)
  local rc=$?
  local verdict=${out##*$'\n'}
  if [ "$want" = pass ] && [ $rc -eq 0 ] && [ "$verdict" = "COMPARE PASS" ]; then
    echo "ok    $name: COMPARE PASS"
  elif [ "$want" = fail ] && [ $rc -ne 0 ] && [ "$verdict" = "COMPARE FAIL" ]; then
    echo "ok    $name: COMPARE FAIL ($(sed -n 's/^  //p' <<<"$out" | head -n 1))"
  else
    echo "wrong $name: wanted $want, got exit $rc and '$verdict'"
    status=1
  fi
}

# Each case copies the good views and changes one thing with sed; a sed that
# changes nothing makes the case wrong.
case_of() {
  local name=$1 file=$2 script=$3
  mkdir -p "$work/$name"
  cp "$work/good/trs.lef" "$work/good/trs_pins.txt" "$work/$name/"
  sed -i "$script" "$work/$name/$file"
  if cmp -s "$work/good/$file" "$work/$name/$file"; then
    echo "wrong $name: the change did not apply"
    status=1
    return 1
  fi
}

expect pass same "$work/good"
case_of size trs.lef 's/^\( *SIZE \)219.456/\1219.5/' && expect fail size "$work/size"
case_of moved_pin trs.lef '0,/RECT  0 68.528 0.4 68.592/s//RECT  0 68.6 0.4 68.664/' && expect fail moved_pin "$work/moved_pin"
case_of direction trs.lef '0,/DIRECTION INPUT/s//DIRECTION OUTPUT/' && expect fail direction "$work/direction"
case_of renamed trs.lef 's/\bclk\b/clk_in/g' && expect fail renamed "$work/renamed"
case_of unparsed trs.lef '0,/USE SIGNAL ;/s//USE SIGNAL ;\n    ANTENNA 1 ;/' && expect fail unparsed "$work/unparsed"
case_of order trs_pins.txt '7{h;d};8G' && expect fail order "$work/order"
mkdir -p "$work/missing" && cp "$work/good/trs.lef" "$work/missing/" && expect fail missing "$work/missing"

# A listed pin change (handoff/pins_since_1.0.txt's form): made as listed it
# passes; not made, made otherwise, or listed in a line that cannot be read,
# it fails.
printf '# one change\nclk M6 0 68.528 0.4 68.592 M6 0 68.544 0.4 68.576\n' > "$work/changes.txt"
printf 'clk M6 0 68.528 0.4 68.592 M6 0 68.544 0.4\n' > "$work/changes_unparsed.txt"
case_of listed trs.lef '0,/RECT  0 68.528 0.4 68.592/s//RECT  0 68.544 0.4 68.576/' &&
  expect pass listed "$work/listed" "$work/changes.txt"
expect fail listed_not_made "$work/good" "$work/changes.txt"
case_of listed_otherwise trs.lef '0,/RECT  0 68.528 0.4 68.592/s//RECT  0 68.512 0.4 68.608/' &&
  expect fail listed_otherwise "$work/listed_otherwise" "$work/changes.txt"
expect fail listed_unparsed "$work/listed" "$work/changes_unparsed.txt"
expect fail listed_other_pin "$work/moved_pin" "$work/changes.txt"

if [ $status -eq 0 ]; then
  echo "BAD INPUTS PASS"
else
  echo "BAD INPUTS FAIL"
fi
exit $status
