#!/usr/bin/env bash
# Compares a routed DEF with the SHA-256 that a file records
#   scripts/eco_compare.sh DEF RECORD
set -uo pipefail
def=${1:?give the DEF}
record=${2:?give the file with the expected SHA-256}

if [ ! -s "$def" ]; then
  echo "ECO REGRESSION FAIL, $def is missing"
  exit 1
fi
expected=$(sed -n 's/^\([0-9a-f]\{64\}\)\( .*\)\?$/\1/p' "$record" 2>/dev/null | head -n 1)
if [ -z "$expected" ]; then
  echo "ECO REGRESSION FAIL, $record holds no SHA-256"
  exit 1
fi
actual=$(sha256sum "$def" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "ECO REGRESSION FAIL, $def has SHA-256 $actual, $record expects $expected"
  exit 1
fi
echo "ECO REGRESSION PASS, $def equals the recorded layout"
