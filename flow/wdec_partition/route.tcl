# ============================================================================
# route.tcl -- global and detailed routing
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_stage_after_tree cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set hold_margin 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The bus bands are M6 obstructions from the floorplan, so no signal crosses
# them on M6. Any overflow left here stops the stage before detailed routing.
proc route_globally {report} {
  utl::teeStringBegin
  set failed [catch {global_route -congestion_report_file $report -verbose} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    stage_failed "global route: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    stage_failed "global route: no usage table in the log"
  }
  if {$overflow > 0} {
    stage_failed "global route: $overflow gcells overflow, see $report"
  }
}

route_globally $build_dir/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
let_slvt_in
repair_timing -setup
keep_slvt_out
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_legal_placement

# Repairs moved and added cells, so their nets are routed again.
route_globally $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner $timing_corners {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_tns -max
write_stage global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

write_stage route
