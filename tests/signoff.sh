#!/usr/bin/env bash
# ============================================================================
# signoff.sh -- full sign-off of both levels and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
failed=()

run() {
  local name=$1
  shift
  echo "=== $name: $*"
  if ! "$@" 2>&1 | tee build/signoff/$name.log; then
    failed+=("$name")
  fi
}

# The partition first: the top's levels check reads its run
run wdec_partition signoff run signoff/wdec_partition.toml
run wdec_top signoff run signoff/wdec_top.toml

# Checks that the sign-off command does not make
run check_scan make check-scan
run check_xsim make check-xsim
run check_slvt make check-slvt
run check_flat make check-flat
run ir_maps make ir-maps
run ir_instances make ir-instances

echo
for name in "${failed[@]}"; do
  echo "failed: $name"
done
echo "$(( 8 - ${#failed[@]} )) passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
