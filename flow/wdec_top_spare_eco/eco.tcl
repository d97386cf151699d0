# ============================================================================
# eco.tcl -- table bit count check in metal on the spare base
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/../wdec_top/setup.tcl

set eco_dir    [env_or SPARE_ECO_BUILD_DIR $project_dir/build/wdec_top_spare_eco]
set eco_layers [env_or SPARE_ECO_LAYERS M2-M5]

read_stage_after_tree final
set block [ord::get_db_block]
set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Existing nets that the change reads
# ----------------------------------------------------------------------------
proc existing_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    stage_failed "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[existing_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stage_failed "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

# The input buffer's head register holds the beat. Its flops have QN alone,
# so the change reads every bit inverted.
proc beat_bit_inverted {slot bit} {
  set index [expr {64 * $slot + $bit}]
  return [pin_net "u_input_buffer.beat_data\[$index\]\$_DFFE_PP_" QN]
}

# Each decide_table flop's next state is load & rst_n & table | hold & table.
# The change takes the live table kind of each slot from that AO32, on
# the pin that is not the reset. The error flop's AO32 holds load and
# rst_n itself.
set table_kind_nets {_20524_ _20528_ _20531_ _20533_}

# The net reaches A2 or A3 of that AO32 directly or through one buffer or
# the AND2 with the reset.
proc reaches_pin {net gate depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A2 A3}} {
      return 1
    }
    set master [[$inst getMaster] getName]
    if {$depth > 0 && [regexp {^(BUF|AND2)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_pin $output $gate [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc table_slot {slot} {
  set name [lindex $::table_kind_nets $slot]
  set net  [$::block findNet $name]
  set flop "u_splitter.decide_table\[$slot\]\$_DFFE_PP_"
  set gate [[[pin_net $flop D] getFirstOutput] getInst]
  if {$net eq "NULL" || ![reaches_pin $net $gate 1]} {
    stage_failed "eco: $name does not reach the AO32 of $flop"
  }
  return $net
}

# The error flop's next state is load & error & rst_n | hold & error, with
# the OR of the slot errors on A2 of one AO32.
set error_flop  {u_splitter.decide_error$_DFFE_PP_}
set error_next  [[pin_net $error_flop D] getFirstOutput]
set error_gate  [[$error_next getInst] getName]
if {[[[$error_next getInst] getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
  stage_failed "eco: $error_flop/D is not driven by an AO32x1"
}
set error_slots [pin_net $error_gate A2]

# ----------------------------------------------------------------------------
# Spare cells used
# ----------------------------------------------------------------------------
# Each entry names a spare cell, then its output net and its input pins with
# their nets. A net is an existing net or the name of a new one.
set spare_use {}

# Bit counts over 9 in one slot: b11 & (b10 | b9) | b43 & (b42 | b41), from
# inverted bits. The first slot of a group takes AND2, AO21 and OAI21, the
# second two AND2, two NOR2 and OR2.
proc slot_over {group slot first} {
  set n9  [beat_bit_inverted $slot 9]
  set n10 [beat_bit_inverted $slot 10]
  set n11 [beat_bit_inverted $slot 11]
  set n41 [beat_bit_inverted $slot 41]
  set n42 [beat_bit_inverted $slot 42]
  set n43 [beat_bit_inverted $slot 43]
  set prefix table_bits_slot$slot
  if {$first} {
    lappend ::spare_use \
      spare_${group}_and2x2_0  ${prefix}_low_both   [list A $n10 B $n9] \
      spare_${group}_ao21x1_0  ${prefix}_high_under [list A1 $n42 A2 $n41 B $n43] \
      spare_${group}_oai21x1_0 ${prefix}_over       [list A1 $n11 A2 ${prefix}_low_both B ${prefix}_high_under]
  } else {
    lappend ::spare_use \
      spare_${group}_and2x2_1  ${prefix}_low_both   [list A $n10 B $n9] \
      spare_${group}_nor2x1_0  ${prefix}_low_over   [list A $n11 B ${prefix}_low_both] \
      spare_${group}_and2x2_2  ${prefix}_high_both  [list A $n42 B $n41] \
      spare_${group}_nor2x1_1  ${prefix}_high_over  [list A $n43 B ${prefix}_high_both] \
      spare_${group}_or2x2_0   ${prefix}_over       [list A ${prefix}_low_over B ${prefix}_high_over]
  }
}

slot_over splitter_0 0 1
slot_over splitter_0 1 0
slot_over staging_0  2 1
slot_over staging_0  3 0

# Qualified by the live table kind and joined to the other slot errors
lappend spare_use \
  spare_splitter_1_ao22x1_0 table_bits_error_low   [list A1 [table_slot 0] A2 table_bits_slot0_over \
                                                          B1 [table_slot 1] B2 table_bits_slot1_over] \
  spare_splitter_1_ao22x1_1 table_bits_error_high  [list A1 [table_slot 2] A2 table_bits_slot2_over \
                                                          B1 [table_slot 3] B2 table_bits_slot3_over] \
  spare_splitter_1_nor2x1_0 table_bits_error_n     [list A table_bits_error_low B table_bits_error_high] \
  spare_splitter_1_invx1_0  table_bits_error       [list A table_bits_error_n] \
  spare_splitter_1_or2x2_0  table_bits_slot_errors [list A $error_slots B table_bits_error]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
set touched_nets {}
set new_nets {}
set lost_pin_nets {}
set tie_nets {}
set used_cells {}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc net_named {name} {
  if {[string match *_p_odb__dbNet $name]} {
    return $name
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

# Cuts the pin from its tie and joins it to the net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_tielo_* [$tie getName]]} {
    stage_failed "eco: [$inst getName]/$pin is not on a tie net"
  }
  $tie setDoNotTouch 0
  if {[lsearch -exact $::tie_nets $tie] < 0} {
    lappend ::tie_nets $tie
    lappend ::lost_pin_nets $tie
  }
  touch $tie
  $iterm disconnect
  set net [net_named $net]
  touch $net
  $iterm connect $net
}

foreach {cell output inputs} $spare_use {
  set inst [existing_inst $cell]
  if {![$inst isDoNotTouch]} {
    stage_failed "eco: $cell was not protected"
  }
  $inst setDoNotTouch 0
  lappend used_cells $inst
  set out_iterm [$inst findITerm Y]
  if {[$out_iterm getNet] ne "NULL"} {
    stage_failed "eco: $cell/Y is already connected"
  }
  set out_net [net_named $output]
  touch $out_net
  $out_iterm connect $out_net
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
}

# The error flop's AO32 takes the joined slot errors.
set gate_pin [[existing_inst $error_gate] findITerm A2]
touch $error_slots
lappend lost_pin_nets $error_slots
$gate_pin disconnect
$gate_pin connect [net_named table_bits_slot_errors]

# The used cells and the ties, which keep their other spare inputs, are
# protected again, so that no later repair resizes or buffers them.
foreach object [concat $used_cells $tie_nets] {
  $object setDoNotTouch 1
}
puts "eco: [llength $used_cells] spare cells used, [llength $tie_nets] tie nets cut"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Nets that lost a pin (the ties and the slot errors) lose their wires.
# Nets that only gained one keep theirs and get a branch, so that their wire
# on higher layers stays. The changed nets are routed on SPARE_ECO_LAYERS.
foreach net $lost_pin_nets {
  puts "eco: routed again [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net $touched_nets {
  if {[lsearch -exact $lost_pin_nets $net] < 0} {
    puts "eco: branch added to [$net getName]"
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

# The detailed router keeps to the change's layers. Every other net is
# marked FIXED for it, so that it takes their wires as obstacles and rips
# none of them up, and gets its own wire type back afterwards.
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $touched_nets $net] < 0 && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend held_nets $net [$net getWireType]
    $net setWireType FIXED
  }
}
puts "eco: [expr {[llength $held_nets] / 2}] nets held"

detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1

# The router keeps a clock's double spacing only while it routes the clock,
# and the clock wires are held. A second route therefore gives the nets
# routed anew the clock's rule and holds the nets that only gained a branch
# as well. The top routing layer keeps it off the held masks.
set clock_rule [$block findNonDefaultRule CTS_NDR_0]
if {$clock_rule eq "NULL"} {
  stage_failed "eco: no clock routing rule CTS_NDR_0"
}
set spaced_nets [concat $new_nets $lost_pin_nets]
foreach net $touched_nets {
  if {[lsearch -exact $spaced_nets $net] < 0} {
    lappend held_nets $net [$net getWireType]
    $net setWireType FIXED
  }
}
foreach net $spaced_nets {
  odb::dbWire_destroy [$net getWire]
  $net setNonDefaultRule $clock_rule
}
puts "eco: [llength $spaced_nets] nets routed again with the clock's spacing"
lassign [split $eco_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/eco_spacing_drc.rpt -verbose 1 -top_routing_layer $top_layer

foreach {net type} $held_nets {
  $net setWireType $type
}
foreach net $spaced_nets {
  $net setNonDefaultRule NULL
}

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
check_legal_placement
check_macros

set antenna_violations [check_antennas -report_file $eco_dir/final_antenna.rpt]
if {$antenna_violations > 0} {
  stage_failed "$antenna_violations antenna violations, see $eco_dir/final_antenna.rpt"
}

set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  stage_failed "$wiring_faults wiring faults"
}

drt::check_drc -output_file $eco_dir/final_drc.rpt
set drc_markers [llength [regexp -all -inline -line {^violation type:} \
  [read [set channel [open $eco_dir/final_drc.rpt]]]]]
close $channel
puts "router DRC markers: $drc_markers"
if {$drc_markers > 0} {
  stage_failed "$drc_markers router DRC markers, see $eco_dir/final_drc.rpt"
}

# Every spare gate, tie cell and tie net of the top stays protected.
set unprotected {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]] &&
      ![$inst isDoNotTouch]} {
    lappend unprotected [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tielo_* [$net getName]] && ![$net isDoNotTouch]} {
    lappend unprotected [$net getName]
  }
}
if {[llength $unprotected] > 0} {
  stage_failed "eco: [llength $unprotected] spare cells or tie nets without dont_touch: [lrange $unprotected 0 3]"
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
puts "eco: [llength $touched_nets] nets routed again"
write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
write_sdc $eco_dir/final.sdc

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $timing_corners {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
  report_to $eco_dir/final_setup_$corner.rpt report_checks -scenes $corner -path_delay max \
    -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew}
  report_to $eco_dir/final_hold_$corner.rpt report_checks -scenes $corner -path_delay min \
    -group_path_count 20 -format full_clock_expanded
  report_to $eco_dir/eco_paths_$corner.rpt report_checks -scenes $corner -path_delay min_max \
    -through [get_nets table_bits_slot_errors] -format full_clock_expanded -fields {fanout cap slew}
  report_clock_skew -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
