# ============================================================================
# spares.tcl -- the partition's spare groups (doc/spares.rst)
# ============================================================================
# Cluster, register name patterns, groups, clock port of each group flop.
# A lane cluster is the lane with its two symbol queues, beside its table
# pair; the fetchers stand with the word buffer that they read.
set spare_clusters {
  lane0     {{^g_lane\[0\]\.} {^g_substream\[[01]\]\.u_symbol_queue\.}} 3 {core_clk}
  lane1     {{^g_lane\[1\]\.} {^g_substream\[[23]\]\.u_symbol_queue\.}} 3 {core_clk}
  lane2     {{^g_lane\[2\]\.} {^g_substream\[[45]\]\.u_symbol_queue\.}} 3 {core_clk}
  lane3     {{^g_lane\[3\]\.} {^g_substream\[[67]\]\.u_symbol_queue\.}} 3 {core_clk}
  wordfetch {{^u_word_buffer\.} {^g_substream\[[0-7]\]\.u_fetcher\.}}  4 {core_clk}
  control   {{^u_ports\.} {^u_slice_assembler\.} {^tensor_active}}    2 {core_clk}
}

# Groups stay out of the macros' halos, the pin strips and the bus bands.
proc spare_keep_out_bands {} {
  return $::bus_bands
}

# Bounds that the spare check holds: a group's cells within this box edge
# after legal placement, and every cluster register within this distance of
# the nearest group.
set spare_group_span_um 8.0
set spare_reach_um      30.0
