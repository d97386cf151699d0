# ============================================================================
# wdec_partition.sdc -- partition clock and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]

source constraints/wdec_common.sdc

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is held by the tester for the whole mode: low in functional
# operation, high in scan shift.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary to the spine
# ----------------------------------------------------------------------------
# Every port is registered inside the partition, and every signal to or from
# it is registered in the spine beside it. The spine's side (register, wire
# across the channel, repeaters) takes 60% of the period, and the partition's
# side (port buffer, wire to the first register, setup) the other 40%.
set spine_share      0.6
set boundary_delay   [expr {$spine_share * $core_period}]
set boundary_inputs  [all_inputs -no_clocks]
set boundary_outputs [all_outputs]

source /opt/signoff/sdc.tcl
set registers [at_mean_arrival core_clk]
set_input_delay  {*}$registers -max $boundary_delay $boundary_inputs
set_input_delay  {*}$registers -min 0              $boundary_inputs
set_output_delay {*}$registers -max $boundary_delay $boundary_outputs
set_output_delay {*}$registers -min 0              $boundary_outputs
