# ============================================================================
# wdec_top.sdc -- top clocks, crossings and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

source constraints/wdec_common.sdc

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# scan_en is held by the tester for the whole mode: low in functional
# operation, high in scan shift.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between core_clk and fabric_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is data held stable by a request and acknowledge handshake,
# so its path is bounded to the shorter period, without the clock latencies.
set crossing_bound [expr {min($core_period, $fabric_period)}]
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The receiving register of a crossing samples at an unrelated time, so a
# hold check against the sending clock has no meaning.
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_registers   [at_mean_arrival core_clk]
set fabric_registers [at_mean_arrival fabric_clk]

proc port_budget {registers delay inputs outputs} {
  foreach {ports input_or_output} [list $inputs set_input_delay $outputs set_output_delay] {
    if {[llength $ports] == 0} {
      continue
    }
    $input_or_output {*}$registers -max $delay $ports
    $input_or_output {*}$registers -min 0      $ports
  }
}

# Compressed input, west edge
port_budget $core_registers $stream_in_delay \
  [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser*}] [get_ports s_axis_tready]

# Weight output, east edge
port_budget $core_registers $stream_out_delay \
  [get_ports m_axis_tready] [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]

# AHB-Lite, south edge
port_budget $fabric_registers $ahb_delay \
  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}] \
  [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# Scan, north edge. Chains 0 to 17 shift on core_clk, chain 18 on fabric_clk.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
port_budget $core_registers $core_scan_delay \
  [get_ports [concat scan_en [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]] \
  [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
port_budget $fabric_registers $fabric_scan_delay \
  [get_ports {scan_in[18]}] [get_ports {scan_out[18]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter a two-flop synchronizer
# of their own domain. Their paths start at the pins and are bounded to the
# shorter period, without the clock latencies, in place of a port budget.
set_input_delay {*}$core_registers   0 [get_ports core_rst_n]
set_input_delay {*}$fabric_registers 0 [get_ports fabric_rst_n]
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports

# The synchronizer's first stage may go metastable on a reset edge by design,
# so the reset pins have no hold check.
set_false_path -hold -from $reset_ports
