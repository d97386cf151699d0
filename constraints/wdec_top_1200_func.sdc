# ============================================================================
# wdec_top_1200_func.sdc -- top constraints, functional mode, speed grade
# 1200 MHz
# ============================================================================

set core_period       833.3
set fabric_period     1876.0
set scan_enable       0

# The port budgets in ns are those of release 1.x: the DMA sits across the
# core, the weight buffer is adjacent, and AHB-Lite has most of its period
# outside. Scan pins are held by the tester and get half of their chain's
# period.
set stream_in_delay   470
set stream_out_delay  375
set ahb_delay         845
set core_scan_delay   [expr {0.5 * $core_period}]
set fabric_scan_delay [expr {0.5 * $fabric_period}]

source constraints/wdec_top.sdc
