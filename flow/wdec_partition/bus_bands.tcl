# ============================================================================
# bus_bands.tcl -- activation bus bands over the partition
# ============================================================================

# The NPU's activation bus owns one third of the M6 tracks. It crosses in two
# bands of one sixth of the partition height each, symmetric about the
# horizontal centre line, so that a mirrored partition keeps them at the same
# heights. Edges are in the partition's own coordinates (R0), in um.
set bus_bands {{14.76 29.52} {59.04 73.8}}
