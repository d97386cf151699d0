# ============================================================================
# wdec_partition_1200_func.sdc -- partition constraints, functional mode,
# speed grade 1200 MHz
# ============================================================================

set core_period  833.3
set scan_enable  0

source constraints/wdec_partition.sdc
