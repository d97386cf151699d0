#!/usr/bin/env bash
# ============================================================================
# selftest.sh -- the abstract check on cases with known faults
# ============================================================================
# The check must pass the clean case, find the metal past the die edge of
# the clipped case and the wire in the window of the window case at their
# places, and refuse a LEF shape that it cannot read and a missing GDS.

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
tech=$1
out=${2:-build/abstract_selftest}
rm -rf "$out"
mkdir -p "$out"
failed=0

gds() {
  if ! $python tests/abstract/make_case_gds.py --case tests/cases/$1.txt --tech "$tech" \
      --out "$out/$1.gds" > "$out/$1.gds.log" 2>&1; then
    echo "FAIL abstract self-test: no GDS for $1, see $out/$1.gds.log"
    failed=1
  fi
}

expect() {
  local case=$1 lef=$2 layout=$3 want=$4 pattern=$5
  local result
  $python tests/abstract/check_abstract.py --tech "$tech" --threads 1 --markers "$out/$case.markers" \
    "$case=tests/cases/$lef.lef,$layout" > "$out/$case.log" 2>&1
  result=$?
  if [ "$want" = pass ] && [ $result -ne 0 ]; then
    echo "FAIL abstract self-test: $case fails, $(tail -1 "$out/$case.log")"
    failed=1
  elif [ "$want" = fail ] && [ $result -eq 0 ]; then
    echo "FAIL abstract self-test: $case passes, $(tail -1 "$out/$case.log")"
    failed=1
  elif ! grep -q -e "$pattern" "$out/$case.log"; then
    echo "FAIL abstract self-test: $case without '$pattern', $(tail -1 "$out/$case.log")"
    failed=1
  else
    echo "as expected, $case: $(tail -1 "$out/$case.log")"
  fi
}

gds abstract_clean
gds abstract_window
expect abstract_clean abstract_clean $out/abstract_clean.gds pass 'M1 0, M2 -, M3 0, M4 -, M5 0'
expect abstract_clipped abstract_clipped $out/abstract_clean.gds fail \
  '1 pieces of M1 metal outside the abstract, up to 9.0 nm past the die edge, at (0.000, -0.009)-(2.000, 0.000) um.*1 pieces of M3 metal outside the abstract, up to 17.0 nm past the die edge, at (0.500, -0.017)-(0.550, 0.000) um'
expect abstract_window abstract_window $out/abstract_window.gds fail \
  '1 pieces of M5 metal outside the abstract, up to 0.0 nm past the die edge, at (1.096, 0.040)-(1.120, 0.120) um'
expect abstract_polygon abstract_polygon $out/abstract_clean.gds fail 'line 25: shape not read: POLYGON'
expect no_gds abstract_clean $out/no_such.gds fail 'No such file.*no_such.gds'
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS abstract self-test: 5 cases"
