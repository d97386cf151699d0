#!/usr/bin/env bash
# ============================================================================
# signoff.sh -- full sign-off of every level and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
failed=()
count=0

run() {
  local name=$1
  shift
  count=$((count + 1))
  echo "=== $name: $*"
  if ! "$@" 2>&1 | tee build/signoff/$name.log; then
    failed+=("$name")
  fi
}

# The partition first: the levels check of each top reads its run
run wdec_partition signoff run signoff/wdec_partition.toml
run wdec_top signoff run signoff/wdec_top.toml
run wdec_top_eco signoff run signoff/wdec_top_eco.toml

# Checks that the sign-off command does not make, on the release 1.0 top
run check_scan make check-scan
run check_xsim make check-xsim
run check_slvt make check-slvt
run check_flat make check-flat

# The same on the ECO'd top, with the patched RTL for the four-state run
eco=build/wdec_top_eco
eco_source=build/eco/source
run eco_check_scan make check-scan SCAN_TOP_NETLIST=$eco/final.v CHECK_BUILD=build/checks_eco
run eco_check_xsim make check-xsim CHECK_BUILD=build/checks_eco \
  XSIM_RTL="$(ls $eco_source/rtl/*.sv $eco_source/rtl/models/*.sv | tr '\n' ' ')" \
  XSIM_TB=$eco_source/tests/xsim/xsim_tb.sv
run eco_check_slvt make check-slvt SLVT_TOP_VIEW=$eco/final.def
run eco_check_flat make check-flat FLAT_TOP_NETLIST=$eco/final.v FLAT_TOP_SPEF=$eco/final.spef \
  FLAT_BUILD=build/flat_eco

# Drop by instance on both tops, and the maps of the ECO'd top
run ir_instances make ir-instances
run eco_ir_instances make ir-instances IR_TOP_RUN=build/signoff/wdec_top_eco
run eco_ir_maps make ir-maps IR_TOP_RUN=build/signoff/wdec_top_eco

echo
for name in "${failed[@]}"; do
  echo "failed: $name"
done
echo "$(( count - ${#failed[@]} )) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
