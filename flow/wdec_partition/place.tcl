# ============================================================================
# place.tcl -- global placement, scan chains, repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage io
check_constraints 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density [env_or PLACE_DENSITY 0.62]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch $scan_chains
check_constraints

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A base with spares (SPARES=1) sets its groups by the registers' places in
# this global placement; the legal placement below puts them on rows.
if {[env_or SPARES 0]} {
  source $project_dir/flow/common/spares.tcl
  source $flow_dir/spares.tcl
  spares_insert $spare_clusters $macro_halo [spare_keep_out_bands]
  check_constraints
}
write_stage global_place
write_verilog $build_dir/global_place.v

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every port gets a buffer of its own, so that the wire across the channel
# meets one cell and the top sees the same load on every pin.
buffer_ports
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_legal_placement
check_macros

global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_to $build_dir/place_timing.rpt report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {fanout cap slew}
report_to $build_dir/place_endpoints.rpt report_checks -path_delay max -group_path_count 50 -format end
report_to $build_dir/place_hold.rpt report_checks -path_delay min -group_path_count 5
report_to $build_dir/place_summary.rpt report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_cell_usage

write_stage place
write_verilog $build_dir/place.v
