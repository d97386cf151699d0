# ============================================================================
# mode_sdc.tcl -- constraints of one mode for a final layout
# ============================================================================

# The level's stage reader takes the constraints a second time with the tree
# built, so the port budgets count from the registers' mean clock arrival,
# as in the final timing of the functional mode.
set timing_corners SS
source [file dirname [info script]]/../$::env(MODE_LEVEL)/setup.tcl

read_stage_after_tree final
write_sdc $::env(MODE_SDC)
