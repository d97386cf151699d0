# ============================================================================
# route.tcl -- global and detailed routing of the top
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_stage_after_tree cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set hold_margin 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The partition abstract covers M1 to M6, so signals cross a partition on M7
# alone, and the bus bands over the channel are M6 obstructions from the
# floorplan. The horizontal layers at the staging banks come out one track
# short on a few thousand gcell edges, which the detailed router resolves,
# so that overflow is let through up to a bound and the router's own check
# decides.
set overflow_bound 4000

proc route_globally {report} {
  utl::teeStringBegin
  set failed [catch {global_route -congestion_report_file $report -allow_congestion -verbose} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    stage_failed "global route: $message"
  }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    stage_failed "global route: no usage table in the log"
  }
  puts "global route overflow: $overflow gcell edges"
  if {$overflow > $::overflow_bound} {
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
# scan_en is held by case analysis in both modes, so the repair would leave
# its buffer tree over the slew limit. It is released for the repair and
# held again by the constraints after it.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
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

set channel [open $build_dir/route_drc.rpt]
set route_violations [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
close $channel
puts "router violations: $route_violations"
if {$route_violations > 0} {
  stage_failed "$route_violations router violations, see $build_dir/route_drc.rpt"
}

write_stage route
