#!/usr/bin/env bash
# ============================================================================
# ci.sh -- landing checks of the decoder
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log"
  fi
}

# Verdict of a sign-off run: PARTIAL, OPEN and PASS are accepted
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@"; code=$?; exit $code' _ "$@"
}

# Reference model
step model_selftest make model-test

# Lock, design description, testbench, coverage and mutants on the RTL
signoff_step top_function signoff/wdec_top.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/top_function
signoff_step partition_mutants signoff/wdec_partition.toml --only mutants --out build/ci/partition_mutants

# Partition flow through placement, floorplan rules and equivalence
step partition_flow make partition-ci

# Constraints and taps before routing, with the macro views that sign-off reads
step macro_liberty make partition-macro-liberty
signoff_step partition_early signoff/wdec_partition.toml --early build/wdec_partition/place.def \
  --out build/ci/partition_early
step top_synth make top-synth
signoff_step top_early signoff/wdec_top.toml --early build/wdec_top/synth/synth.v --out build/ci/top_early

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
