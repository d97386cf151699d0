# ============================================================================
# cts.tcl -- clock trees and timing repair at both corners
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

read_stage place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder puts memories and partitions on one macro tree, which
# clocks the memories well ahead of the flops beside them. Their clock pins
# leave the net for the build and join a leaf of the register tree after it.
set memory_clock_pins {}
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeregfile_64x64]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
      stage_failed "[$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
    }
    lappend memory_clock_pins $iterm
    $iterm disconnect
  }
}
puts "memory clock pins off the tree: [llength $memory_clock_pins]"

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# A partition pin shared a leaf with other loads at a slew of 311 ps, which
# slowed the partition's clock to output until its scan outputs missed by
# 112 ps. Each pin gets a
# strong buffer of its own beside it in the spine, which the tree balances
# with the partition's insertion delay behind it.
set partition_clock_buffer BUFx12f_ASAP7_75t_R
set buffer_offset 1.5
foreach inst [instances_of $partition_cell] {
  set iterm [$inst findITerm core_clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [um $pin_x]
  set pin_y [um $pin_y]
  set side [expr {$pin_y > [um [[$inst getBBox] yCenter]] ? 1 : -1}]
  insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [$inst getName]/core_clk] \
    -location [list $pin_x [expr {$pin_y + $side * $buffer_offset}]] \
    -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk enters at the foot of the channel, so its trunk runs up the
# channel to the spine. The partition pins are balanced against the
# insertion delay of the partition's timing model, which the tree builder
# reads from its clock tree path arcs. The slew is built to the sign-off limit
# at the slow corner.
set clock_slew 60
set clock_skew 30
clock_tree_synthesis -max_slew $clock_slew -max_skew $clock_skew -no_gate_clones

# ----------------------------------------------------------------------------
# Memory clock pins on the register tree
# ----------------------------------------------------------------------------
# Each memory gets a buffer of its own beside its clock pins, driven from the
# net one level above the nearest leaf of the tree that drives core_clk
# registers with only buffers between them and the root, never behind a
# clock gate. Hung on the leaf itself, the two staging banks took its slew at
# the typical corner to 125 ps and made its registers 54 ps late.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc buffered_from_root {net root} {
  while {[$net getName] ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set leaf_nets {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  # A partition's clock pin is balanced against its model's insertion delay,
  # so the net that feeds it stands near the root and is no leaf
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName] eq $partition_cell} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getName] eq "core_clk" || [dict exists $leaf_nets [$net getName]]} {
    continue
  }
  if {![buffered_from_root $net core_clk]} {
    continue
  }
  dict set leaf_nets [$net getName] [centre_of [[$net getFirstOutput] getInst]]
}
if {[dict size $leaf_nets] == 0} {
  stage_failed "no leaf of the core_clk register tree found"
}

set memory_clock_buffer BUFx8_ASAP7_75t_R
set memory_count 0
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeregfile_64x64]] {
  set pins {}
  foreach iterm $memory_clock_pins {
    if {[[$iterm getInst] getName] eq [$inst getName]} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance Inf
  dict for {name place} $leaf_nets {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set names {}
  foreach iterm $pins {
    $iterm connect $parent
    lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $names] \
    -location [list [um $x] [um $y]] \
    -buffer_name memory_clock_$memory_count -net_name memory_clock_$memory_count
  puts [format "%-48s from %-32s beside %s" [$inst getName] [$parent getName] $best]
  incr memory_count
}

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
# Partition and memory clock arrivals
# ----------------------------------------------------------------------------
# A partition's registers see its pin's arrival plus its own insertion delay,
# which must land near the mean of the top's registers.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

foreach corner $timing_corners {
  set mean [mean_clock_arrival core_clk $corner]
  puts [format "%s: top core_clk registers at %.1f ps on average" $corner $mean]
  foreach inst [instances_of $partition_cell] {
    set pin [get_pins [$inst getName]/core_clk]
    puts [format "%s: %-14s clock pin at %6.1f ps" $corner [$inst getName] [pin_arrival $pin $corner]]
  }
  foreach iterm $memory_clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [pin_arrival [get_pins $name] $corner]
    puts [format "%s: %-48s %6.1f ps, %+6.1f ps from the mean" $corner $name $arrival \
      [expr {$arrival - $mean}]]
  }
}

report_to $build_dir/cts_skew.rpt report_clock_skew
report_to $build_dir/cts_latency.rpt report_clock_latency
foreach corner $timing_corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand at both corners, for the flat timing across the
# partitions.
set hold_margin 10
# scan_en is held by case analysis in both modes, so the repair would leave
# its buffer tree over the slew limit. It is released for the repair and
# held again by the constraints after it.
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
