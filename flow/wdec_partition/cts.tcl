# ============================================================================
# cts.tcl -- clock tree and timing repair at both corners
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Slew at the register pins is built to the sign-off limit at the slow corner
# (60 ps), so the typical corner has margin. The skew limit keeps the port
# registers well inside the 5% of the period that the boundary budgets allow.
set clock_slew 60
set clock_skew 30
clock_tree_synthesis -max_slew $clock_slew -max_skew $clock_skew -no_gate_clones

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock arrivals
# ----------------------------------------------------------------------------
# The macros stay on the clock nets and the tree balances them with the flops.
# Each macro clock pin must arrive within the skew limit of the registers'
# mean, so that the state loop and the word buffer keep the flops' timing.
set clock_report {}
foreach corner $timing_corners {
  set mean [mean_clock_arrival core_clk $corner]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set offset [expr {($early + $late) / 2.0 - $mean}]
    lappend clock_report [format "%-3s %-48s %7.1f ps from the mean of %.1f ps" \
      $corner [get_full_name $pin] $offset $mean]
    if {abs($offset) > $clock_skew} {
      stage_failed "[get_full_name $pin] is clocked $offset ps from the registers at $corner"
    }
  }
}
puts [join $clock_report "\n"]

report_to $build_dir/cts_skew.rpt report_clock_skew
report_to $build_dir/cts_latency.rpt report_clock_latency
foreach corner $timing_corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 15 ps in hand at both corners. Extraction takes about 5 ps of it
# at the fast corner, and flat timing of the top reads hold inside a block
# some 5 ps worse than the block alone.
set hold_margin 15
repair_design
let_slvt_in
repair_timing -setup
keep_slvt_out
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_legal_placement
check_macros
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_to $build_dir/cts_timing.rpt report_checks -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {fanout cap slew}
report_to $build_dir/cts_hold.rpt report_checks -path_delay min -group_path_count 20 \
  -format full_clock_expanded
foreach corner $timing_corners {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_clock_skew
report_design_area
report_cell_usage

write_stage cts
write_verilog $build_dir/cts.v
