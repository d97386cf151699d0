# ============================================================================
# bus_bands.tcl -- activation bus bands over the partition
# ============================================================================

# The NPU's activation bus owns one third of the M6 tracks. It crosses in two
# bands of one sixth of the partition height each, symmetric about the
# horizontal centre line, so that a mirrored partition keeps them at the same
# heights. Edges are in the partition's own coordinates (R0), in um, rounded
# to the nanometre: {14.76 29.52} {59.04 73.8} for the 88.56 um of release
# 1.x. A derivative names its outline in PARTITION_OUTLINE.
set bus_band_height [lindex [env_or PARTITION_OUTLINE {135.648 88.56}] 1]
set bus_bands {}
foreach {low high} {1 2 4 5} {
  lappend bus_bands [list \
    [expr {round($bus_band_height * $low / 6.0 * 1000) / 1000.0}] \
    [expr {round($bus_band_height * $high / 6.0 * 1000) / 1000.0}]]
}
