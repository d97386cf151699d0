# ============================================================================
# wdec_partition_shift.sdc -- partition constraints, scan shift at 100 MHz
# ============================================================================

set core_period  10000.0
set scan_enable  1

source constraints/wdec_partition.sdc
