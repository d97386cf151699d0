# ============================================================================
# wdec_top_shift.sdc -- top constraints, scan shift at 100 MHz
# ============================================================================

set core_period       10000.0
set fabric_period     10000.0
set scan_enable       1

# The tester drives and samples every port 2.5 ns from the clock.
set stream_in_delay   2500
set stream_out_delay  2500
set ahb_delay         2500
set core_scan_delay   2500
set fabric_scan_delay 2500

source constraints/wdec_top.sdc
