#!/usr/bin/env bash
# Model check of the ordering protocol (rumur). Usage: run_models.sh [build dir]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/model}
threads=4
limit=300

if ! command -v rumur >/dev/null; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$build"

failed=0
for name in trs_messages trs_scoreboard; do
  model=$root/model/murphi/$name.m
  log=$build/$name.log

  # Generate and build the checker
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$build/$name.c" "$model"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  # Run it under the time limit
  start=$(date +%s)
  result=0
  timeout "$limit" "$build/$name" >"$log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" || true)

  # A pass needs a clean exit, a finished search and no error
  if [ "$result" -eq 124 ]; then
    verdict="FAIL (not finished in ${limit} s)"
  elif [ "$result" -ne 0 ] || [ -z "$explored" ] || ! grep -q 'No error found' "$log"; then
    verdict="FAIL (exit $result, see $log)"
  else
    verdict=pass
  fi
  [ "$verdict" = pass ] || failed=1
  echo "$name: ${explored:-no state count}, ${seconds} s, $verdict"
done

exit "$failed"
