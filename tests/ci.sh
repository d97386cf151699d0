#!/usr/bin/env bash
# ============================================================================
# ci.sh -- landing checks of the decoder
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Each step writes its log and a result line. The five sequences below do not
# depend on each other and run side by side.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" > build/ci/$name.result
  else
    echo "FAIL $name ($((SECONDS - start)) s)" > build/ci/$name.result
    return 1
  fi
}

# A sign-off run passes with PASS, OPEN or PARTIAL
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@"
}

release_function() {
  step model_selftest make model-test
  # Four-state run of the release RTL: no control or scan output unknown
  step xsim make check-xsim CHECK_BUILD=build/ci/checks
  # The metal spacing check on cases with known gaps
  step spacing_selftest make spacing-selftest
  # The abstract check on cases with known faults
  step abstract_selftest make abstract-selftest
  signoff_step top_function signoff/wdec_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/top_function
}

partition_function() {
  signoff_step partition_mutants signoff/wdec_partition.toml --only mutants --out build/ci/partition_mutants
}

# Partition flow through placement, floorplan rules and equivalence, then the
# constraints and taps before routing. The grade's partition keeps the
# release's pins, so it follows the release's partition.
partition_flows() {
  step partition_flow make partition-ci &&
    signoff_step partition_early signoff/wdec_partition.toml --early build/wdec_partition/place.def \
      --out build/ci/partition_early
  step grade_partition_place make grade-partition-place &&
    signoff_step grade_partition_early signoff/wdec_partition_1200.toml \
      --early build/wdec_partition_1200/place.def --out build/ci/grade_partition_early
  step compact_partition_check make compact-partition-check &&
    signoff_step compact_partition_early signoff/wdec_partition_compact.toml \
      --early build/wdec_partition_compact/place.def --out build/ci/compact_partition_early
  # The spare base takes its pins from the compact partition, so it follows
  # it here. Its spare check must also fail on two planted faults.
  step spare_partition_check make spare-partition-check &&
    step spare_check_selftest make spare-check-selftest &&
    signoff_step spare_partition_early signoff/wdec_partition_spare.toml \
      --early build/wdec_partition_spare/place.def --out build/ci/spare_partition_early
}

# The synthesized tops of the release and of the grade, whose RTL is
# release 1.1's
top_flows() {
  step top_synth make top-synth &&
    signoff_step top_early signoff/wdec_top.toml --early build/wdec_top/synth/synth.v --out build/ci/top_early
  step grade_top_synth make grade-top-synth &&
    signoff_step grade_top_early signoff/wdec_top_1200.toml --early build/wdec_top_1200/synth/synth.v \
      --out build/ci/grade_top_early
  step compact_top_synth make compact-top-synth &&
    signoff_step compact_top_early signoff/wdec_top_compact.toml --early build/wdec_top_compact/synth/synth.v \
      --out build/ci/compact_top_early
  step spare_top_synth make spare-top-synth &&
    signoff_step spare_top_early signoff/wdec_top_spare.toml --early build/wdec_top_spare/synth/synth.v \
      --out build/ci/spare_top_early
  step repair_top_synth make repair-synth &&
    signoff_step repair_top_early signoff/wdec_top_repair.toml --early build/wdec_top_repair/synth/synth.v \
      --out build/ci/repair_top_early
}

# Patched testbench on the patched RTL of the ECO
eco_function() {
  signoff_step eco_bench signoff/wdec_top_eco.toml --only lock,design,bench --out build/ci/eco_bench
}

# The patched testbench on the repaired RTL of release 1.6
repair_function() {
  signoff_step repair_bench signoff/wdec_top_repair.toml --only lock,design,bench --out build/ci/repair_bench
  local source=build/repair/source
  step repair_xsim make check-xsim CHECK_BUILD=build/ci/checks_repair \
    XSIM_RTL="$(ls $source/rtl/*.sv $source/rtl/models/*.sv | tr '\n' ' ')" XSIM_TB=$source/tests/xsim/xsim_tb.sv
}

rm -f build/ci/*.result

# Shared inputs of the sequences: the macro views without internal power,
# which both partitions' early checks read, and the patched sources, which
# the ECO's bench and the grade's top read, and the repaired sources
step macro_liberty make partition-macro-liberty
step eco_source make eco-source
step repair_source make repair-source
release_function &
partition_function &
partition_flows &
top_flows &
eco_function &
repair_function &
wait

steps=(model_selftest xsim spacing_selftest abstract_selftest top_function partition_mutants partition_flow macro_liberty partition_early
       top_synth top_early eco_source eco_bench grade_partition_place grade_partition_early
       grade_top_synth grade_top_early compact_partition_check compact_partition_early compact_top_synth
       compact_top_early spare_partition_check spare_check_selftest spare_partition_early spare_top_synth
       spare_top_early repair_source repair_top_synth repair_top_early repair_bench repair_xsim)
passed=0
failures=()
for name in "${steps[@]}"; do
  if [ -f build/ci/$name.result ]; then
    cat build/ci/$name.result
  else
    echo "FAIL $name (not run, an earlier step of its sequence failed)"
  fi
  if grep -q '^PASS' build/ci/$name.result 2>/dev/null; then
    passed=$((passed + 1))
  else
    failures+=("$name")
    if [ -f build/ci/$name.log ]; then
      echo "last lines of build/ci/$name.log:"
      tail -15 build/ci/$name.log
    fi
  fi
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
