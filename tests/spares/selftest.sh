#!/usr/bin/env bash
# ============================================================================
# selftest.sh -- the spare check must fail on a base with a planted fault
# ============================================================================
# Usage: selftest.sh LAYOUT_COMMAND BLOCK DEF OUT
# Plants each fault of bad_base.tcl in a copy of DEF and runs the spare
# check on it. The test passes only if the check fails on every copy and
# names the rule that the fault breaks.

set -u
layout=$1
block=$2
def=$3
out=$4
here=$(dirname "$0")
mkdir -p "$out"
status=0

for case in "drop_group inventory" "load_output outputs" "open_input ties" "tie_clock clocks" \
    "into_band places" "swap_vt inventory"; do
  read -r fault rule <<< "$case"
  bad=$out/$fault.def
  if ! CHECK_BLOCK=$block SPARE_BAD=$fault SPARE_BAD_IN=$def SPARE_BAD_OUT=$bad \
      $layout "$here/bad_base.tcl" > "$out/$fault.plant.log" 2>&1 || [ ! -s "$bad" ]; then
    echo "FAIL spare-check-selftest $fault: the fault could not be planted, see $out/$fault.plant.log"
    status=1
    continue
  fi
  CHECK_BLOCK=$block SPARE_CHECK_DEF=$bad $layout "$here/check_spares.tcl" > "$out/$fault.check.log" 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL  $rule " "$out/$fault.check.log" &&
      grep -q '^check_spares: FAIL' "$out/$fault.check.log"; then
    echo "PASS spare-check-selftest $fault: the check failed, $(grep -m1 "^FAIL  $rule " "$out/$fault.check.log" | cut -c1-120)"
  else
    echo "FAIL spare-check-selftest $fault: the check did not fail on rule $rule (exit $code), see $out/$fault.check.log"
    status=1
  fi
done
exit $status
