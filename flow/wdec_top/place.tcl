# ============================================================================
# place.tcl -- global placement, scan chains, repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage io

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains are stitched by the places of a first, quick placement, so that
# the timed placement after it sees the scan wires. The top's scan outputs
# are tied low until then, so the constraints are checked only after
# stitching.
global_placement -skip_io -density $place_density
scan_stitch $scan_chains
check_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The placer leaves the netlist alone. Its own repairs added some 6,200
# buffers, where the repairs after it need about 4,600 for the same slack.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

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
# Repair
# ----------------------------------------------------------------------------
# Sign-off wants a buffer at every port that switches, so that the port sees
# one known load and drive.
buffer_ports

estimate_parasitics -placement
repair_design
let_slvt_in
repair_timing -setup
keep_slvt_out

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
report_to $build_dir/place_hold.rpt report_checks -path_delay min -group_path_count 5
report_to $build_dir/place_electrical.rpt report_check_types -max_slew -max_capacitance \
  -max_fanout -violators
report_to $build_dir/place_summary.rpt report_design_area
report_wns
report_tns
report_worst_slack -min
report_design_area

write_stage place
write_verilog $build_dir/place.v
