#!/usr/bin/env bash
# ============================================================================
# selftest.sh -- the spacing check on cases with known gaps
# ============================================================================
# The check must pass the clean case, find both gaps of the short edge case
# at their places, and refuse a GDS without M1.

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
tech=$1
out=${2:-build/spacing_selftest}
rm -rf "$out"
mkdir -p "$out"
failed=0

expect() {
  local case=$1 want=$2 pattern=$3
  local result
  if ! $python tests/spacing/make_case_gds.py --case tests/cases/$case.txt --tech "$tech" \
      --out "$out/$case.gds" > "$out/$case.log" 2>&1; then
    echo "FAIL spacing self-test: no GDS for $case, see $out/$case.log"
    failed=1
    return
  fi
  $python tests/spacing/check_spacing.py --tech "$tech" --threads 1 --markers "$out/$case.markers" \
    "$case=$out/$case.gds" >> "$out/$case.log" 2>&1
  result=$?
  if [ "$want" = pass ] && [ $result -ne 0 ]; then
    echo "FAIL spacing self-test: $case fails, $(tail -1 "$out/$case.log")"
    failed=1
  elif [ "$want" = fail ] && [ $result -eq 0 ]; then
    echo "FAIL spacing self-test: $case passes, $(tail -1 "$out/$case.log")"
    failed=1
  elif ! grep -q -e "$pattern" "$out/$case.log"; then
    echo "FAIL spacing self-test: $case without '$pattern', $(tail -1 "$out/$case.log")"
    failed=1
  else
    echo "as expected, $case: $(tail -1 "$out/$case.log")"
  fi
}

expect spacing_clean pass 'M1 0, M2 0, M3 0'
expect spacing_short_edge fail '1 M2 gaps below 18 nm, at (0.150, -0.054) um 16.0 nm.*1 M3 gaps below 18 nm, at (0.009, 1.007) um 14.0 nm'
expect spacing_no_m1 fail 'no M1 (19/0)'
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS spacing self-test: 3 cases"
