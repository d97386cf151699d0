# ============================================================================
# finish.tcl -- fill, layout checks and the final top database
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_stage_after_tree route_repair

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_masters {}
foreach vt $threshold_flavours {
  set tag [string map {VT ""} $vt]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect
check_supply_pins
check_legal_placement
check_macros

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
# ASAP7's technology LEF holds no antenna rules, so the antenna check only
# proves that nothing is left to repair.
set antenna_violations [check_antennas -report_file $build_dir/final_antenna.rpt]
if {$antenna_violations > 0} {
  stage_failed "$antenna_violations antenna violations, see $build_dir/final_antenna.rpt"
}

set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  stage_failed "$wiring_faults wiring faults"
}

drt::check_drc -output_file $build_dir/final_drc.rpt
set drc_markers [llength [regexp -all -inline -line {^violation type:} \
  [read [set channel [open $build_dir/final_drc.rpt]]]]]
close $channel
puts "router DRC markers: $drc_markers"
if {$drc_markers > 0} {
  stage_failed "$drc_markers router DRC markers, see $build_dir/final_drc.rpt"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database and the DEF are
# written before it.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $timing_corners {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
  report_to $build_dir/final_setup_$corner.rpt report_checks -scenes $corner -path_delay max \
    -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew}
  report_to $build_dir/final_hold_$corner.rpt report_checks -scenes $corner -path_delay min \
    -group_path_count 20 -format full_clock_expanded
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
