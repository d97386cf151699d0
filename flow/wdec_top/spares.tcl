# ============================================================================
# spares.tcl -- the top's spare groups (doc/spares.rst)
# ============================================================================
# Cluster, register name patterns, groups, clock port of each group flop in
# turn. The register file runs on the fabric clock and shares its channel
# with the core side of both handshakes, so its groups carry one flop of
# each domain: four fabric flops, as many as the status reset change took.
set spare_clusters {
  splitter  {{^u_splitter\.}}                    3 {core_clk}
  staging   {{^u_staging\.} {^u_sequencer\.}}    2 {core_clk}
  registers {{^u_registers\.}}                   4 {fabric_clk core_clk}
  realign   {{^u_realign\.}}                     1 {core_clk}
  output    {{^u_output_stage\.}}                2 {core_clk}
}

# The activation bus crosses the channel at the partitions' band heights:
# bands of the north row count from its south edge, and those of the
# mirrored south row from its north edge.
proc spare_keep_out_bands {} {
  set block [ord::get_db_block]
  set centre [expr {[um [[$block getDieArea] yCenter]]}]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_cell} {
      continue
    }
    set box [$inst getBBox]
    foreach band $::bus_bands {
      lassign $band low high
      if {[um [$box yMin]] > $centre} {
        set band [list [expr {[um [$box yMin]] + $low}] [expr {[um [$box yMin]] + $high}]]
      } else {
        set band [list [expr {[um [$box yMax]] - $high}] [expr {[um [$box yMax]] - $low}]]
      }
      if {[lsearch -exact $bands $band] < 0} {
        lappend bands $band
      }
    }
  }
  return $bands
}

# Bounds that the spare check holds: a group's cells within this box edge
# after legal placement, and every cluster register within this distance of
# the nearest group.
set spare_group_span_um 8.0
set spare_reach_um      60.0
