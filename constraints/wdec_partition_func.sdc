# ============================================================================
# wdec_partition_func.sdc -- partition constraints, functional mode
# ============================================================================

set core_period  943.4
set scan_enable  0

source constraints/wdec_partition.sdc
