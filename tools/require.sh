#!/usr/bin/env bash
# ============================================================================
# require.sh -- fail early when an installed tool is missing
# ============================================================================

status=0
for command in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout; do
  if ! command -v $command > /dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
