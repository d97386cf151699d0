# ============================================================================
# eco.tcl -- status reset change on the routed release top
# ============================================================================

set timing_corners {SS FF}
source [file dirname [info script]]/../wdec_top/setup.tcl

set eco_dir       [env_or ECO_BUILD_DIR $project_dir/build/wdec_top_eco]
set synth_netlist [env_or ECO_NETLIST $eco_dir/synth/synth.v]
set block_name    [file tail $eco_dir]

read_stage_after_tree final
set block [ord::get_db_block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
set added_cells {}
set touched_nets {}

proc existing_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    stage_failed "eco: no net $name"
  }
  return $net
}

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

# Output net of the one input buffer that a port drives. The layout names its
# port buffers in the order that it inserts them, so they are found from the
# port.
proc port_buffer_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stage_failed "eco: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    stage_failed "eco: $port has no single input buffer"
  }
  set output [[[lindex $loads 0] getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    stage_failed "eco: the input buffer of $port drives no net"
  }
  return [$output getNet]
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

# New nets carry the name of their driving cell with _net appended
proc net_of {name} {
  if {[string match eco_* $name]} {
    append name _net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
  return $net
}

# Creates a cell with each pin on a named net, new or existing
proc add_cell {name master pins} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    stage_failed "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} {
    stage_failed "eco: cannot create $name"
  }
  foreach {pin net} $pins {
    if {![string match *_p_odb__dbNet $net]} {
      set net [net_of $net]
    }
    touch $net
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_cells $inst
  return $inst
}

# Moves one pin of an existing cell to another net
proc move_pin {inst_name pin net} {
  set iterm [[existing_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  if {![string match *_p_odb__dbNet $net]} {
    set net [net_of $net]
  }
  touch $net
  $iterm connect $net
}

proc flop {name} {
  return "u_registers.${name}\$_DFF_P_"
}

# Existing nets that the new logic reads
set reset_n_inverted [pin_net [flop rst_n] QN]
set pending_inverted [pin_net {u_registers.write_pending$_SDFF_PP0_} QN]
set capture_enable   [pin_net u_registers.u_snapshot_gate.u_icg ENA]
set core_reset_pin   [port_buffer_net core_rst_n]
set scan_enable      [pin_net {u_registers.write_pending$_SDFF_PP0_} SE]
for {set bit 0} {$bit < 6} {incr bit} {
  set word_inverted($bit) [pin_net "u_registers.write_word\\\[$bit\\\]\$_DFFE_PP_" QN]
}
foreach bit {2 3 4 5 6 7} {
  set address($bit) [port_buffer_net "ahb_haddr\[$bit\]"]
}

# The four registers join the fabric chain just ahead of rst_n, after the
# register that the layout stitched before it (the chains are stitched by
# location), in the order first stage, second stage, reset data shown, flag.
set chain_to   [flop rst_n]
set chain_from [[[existing_inst $chain_to] findITerm SI] getNet]
if {$chain_from eq "NULL" || $chain_from eq ""} {
  stage_failed "eco: the scan input of rst_n is not connected"
}
set chain_driver ""
foreach iterm [$chain_from getITerms] {
  if {[$iterm isOutputSignal]} {
    set chain_driver [$iterm getInst]
  }
}
if {$chain_driver eq "" || ![string match {SDF[HL]x*} [[$chain_driver getMaster] getName]]} {
  stage_failed "eco: the scan input of rst_n is not driven by a scan register"
}
puts "eco: the new registers follow [$chain_driver getName] in the chain"

# New registers, named as synthesis names them
set meta_name     u_registers.u_core_reset_sync.meta\$_DFF_P_
set seen_name     u_registers.u_core_reset_sync.sync_out\$_DFF_P_
set show_name     u_registers.show_reset_data\$_DFFE_PP_
set flag_name     [flop core_reset_flag]
set synth_text    [read [set channel [open $synth_netlist]]]
close $channel
foreach name [list $meta_name $seen_name $show_name $flag_name] {
  if {[string first "\\$name " $synth_text] < 0} {
    stage_failed "eco: $name is not a register of $synth_netlist"
  }
}

# The new registers get a leaf buffer of their own on the fabric clock tree,
# beside the leaf of write_pending, so that no existing leaf takes more load.
set neighbour_leaf [pin_net {u_registers.write_pending$_SDFF_PP0_} CLK]
set leaf_buffer    [[$neighbour_leaf getFirstOutput] getInst]
set leaf_parent    [[$leaf_buffer findITerm A] getNet]
add_cell clkbuf_leaf_eco_fabric_clk [[$leaf_buffer getMaster] getName] \
  [list A $leaf_parent Y clknet_leaf_eco_fabric_clk]
set fabric_leaf [$block findNet clknet_leaf_eco_fabric_clk]
$fabric_leaf setSigType CLOCK

# Input buffer of write data bit 9, which only the new bit reads
set write_bit [[$block findBTerm "ahb_hwdata\[9\]"] getNet]
touch $write_bit
add_cell eco_input_hwdata9 BUFx2_ASAP7_75t_R [list A $write_bit Y eco_hwdata9]

# Core reset synchronizer. The first stage's inverted output feeds the second
# stage alone, and the second stage's inverted output is 1 while the core
# reset is seen.
add_cell $meta_name SDFHx1_ASAP7_75t_R [list CLK $fabric_leaf D $core_reset_pin SE $scan_enable \
  SI $chain_from QN eco_meta_inverted]
add_cell eco_meta_buffer INVx1_ASAP7_75t_R [list A eco_meta_inverted Y eco_meta]
add_cell $seen_name SDFHx1_ASAP7_75t_R [list CLK $fabric_leaf D eco_meta SE $scan_enable \
  SI eco_meta_inverted QN eco_core_reset_seen]

# Reset data shown: set while the reset is seen, cleared by a capture after it
add_cell eco_show_hold NOR2x1_ASAP7_75t_R [list A eco_show_inverted B $capture_enable Y eco_show_hold]
add_cell eco_show_set NOR2x1_ASAP7_75t_R [list A eco_core_reset_seen B eco_show_hold Y eco_show_set_n]
add_cell eco_show_next NOR2x1_ASAP7_75t_R [list A $reset_n_inverted B eco_show_set_n Y eco_show_next]
add_cell $show_name SDFHx1_ASAP7_75t_R [list CLK $fabric_leaf D eco_show_next SE $scan_enable \
  SI eco_core_reset_seen QN eco_show_inverted]

# Sticky core reset bit, cleared by a STATUS write with bit 9 at 1
add_cell eco_status_word AND4x1_ASAP7_75t_R [list A $word_inverted(0) B $word_inverted(2) \
  C $word_inverted(3) D $word_inverted(4) Y eco_status_word]
add_cell eco_write_word NOR2x1_ASAP7_75t_R [list A $word_inverted(1) B $pending_inverted Y eco_write_word]
add_cell eco_flag_clear AND4x1_ASAP7_75t_R [list A eco_status_word B $word_inverted(5) C eco_hwdata9 \
  D eco_write_word Y eco_flag_clear]
add_cell eco_flag_hold NOR2x1_ASAP7_75t_R [list A eco_flag_inverted B eco_flag_clear Y eco_flag_hold]
add_cell eco_flag_set NOR2x1_ASAP7_75t_R [list A eco_core_reset_seen B eco_flag_hold Y eco_flag_set_n]
add_cell eco_flag_next NOR2x1_ASAP7_75t_R [list A $reset_n_inverted B eco_flag_set_n Y eco_flag_next]
add_cell $flag_name SDFHx1_ASAP7_75t_R [list CLK $fabric_leaf D eco_flag_next SE $scan_enable \
  SI eco_show_inverted QN eco_flag_inverted]

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------
# STATUS is word 2 and the counters are words 4 to 6.
add_cell eco_high_zero NOR3x1_ASAP7_75t_R [list A $address(7) B $address(6) C $address(5) Y eco_high_zero]
add_cell eco_status_low NOR2x1_ASAP7_75t_R [list A $address(4) B $address(2) Y eco_status_low]
add_cell eco_status_select AND3x1_ASAP7_75t_R [list A eco_high_zero B $address(3) C eco_status_low \
  Y eco_status_select]
add_cell eco_counter_low NAND2x1_ASAP7_75t_R [list A $address(3) B $address(2) Y eco_counter_low]
add_cell eco_counter_select AND3x1_ASAP7_75t_R [list A eco_high_zero B $address(4) C eco_counter_low \
  Y eco_counter_select]
add_cell eco_show INVx1_ASAP7_75t_R [list A eco_show_inverted Y eco_show]
add_cell eco_snapshot_select OR2x2_ASAP7_75t_R [list A eco_status_select B eco_counter_select \
  Y eco_snapshot_select]
add_cell eco_counter_keep NAND2x1_ASAP7_75t_R [list A eco_show B eco_counter_select Y eco_counter_keep]

# A read in the data phase of a STATUS write returns the flag as the write
# leaves it, as CONTROL does.
add_cell eco_flag_read AND2x2_ASAP7_75t_R [list A eco_flag_next B eco_status_select Y eco_flag_read]

# Each group of eight read bits has its own keep signal, to hold the fanout
for {set group 0} {$group < 4} {incr group} {
  add_cell eco_snapshot_keep$group NAND2x1_ASAP7_75t_R [list A eco_show B eco_snapshot_select \
    Y eco_snapshot_keep$group]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set register "u_registers.ahb_hrdata\\\[$bit\\\]\$_DFF_P_"
  set old [pin_net $register D]
  if {$bit == 8} {
    add_cell eco_read$bit AND2x2_ASAP7_75t_R [list A $old B eco_counter_keep Y eco_read$bit]
  } elseif {$bit == 9} {
    add_cell eco_read$bit AO21x1_ASAP7_75t_R [list A1 $old A2 eco_counter_keep B eco_flag_read Y eco_read$bit]
  } else {
    add_cell eco_read$bit AND2x2_ASAP7_75t_R [list A $old B eco_snapshot_keep[expr {$bit / 8}] Y eco_read$bit]
  }
  move_pin $register D eco_read$bit
}

# The interrupt follows the FRAMING_ERROR that is read
set irq_register [flop ahb_irq]
set old [pin_net $irq_register D]
add_cell eco_irq AND2x2_ASAP7_75t_R [list A $old B eco_show_inverted Y eco_irq]
move_pin $irq_register D eco_irq

# The chain continues from the flag to rst_n
move_pin $chain_to SI eco_flag_inverted

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets. Fill is
# taken out of a window around those points, every other cell is locked,
# and the legalizer places the new cells in the freed sites.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set pending $added_cells
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  set unplaced {}
  foreach inst $pending {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      lappend unplaced $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set count [llength $points]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
  set pending $unplaced
}
if {[llength $pending] > 0} {
  stage_failed "eco: no placed neighbour for [llength $pending] new cells"
}

set window_margin [dbu 4.0]
set xs {}
set ys {}
foreach inst $added_cells {
  lappend xs [lindex [$inst getLocation] 0]
  lappend ys [lindex [$inst getLocation] 1]
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] \
                 [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] \
                 [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
puts "eco: window [lmap value $window {um $value}] um"

set removed_fill {}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[regexp {^(FILLER|DECAP)} $master] &&
      [$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2] &&
      [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
    lappend removed_fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    continue
  }
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement
check_placement -verbose
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}

# Fill that no new cell overlaps goes back under its own name and place
proc overlaps_new_cell {box} {
  foreach inst $::added_cells {
    set other [$inst getBBox]
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
        [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return 1
    }
  }
  return 0
}

set restored 0
set displaced {}
foreach fill $removed_fill {
  lassign $fill name master location orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {[overlaps_new_cell [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    lappend displaced $name
  } else {
    incr restored
  }
}
puts "eco: [llength $displaced] fill cells gave their sites to new cells, $restored restored"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires. The router keeps every
# other wire and routes these again from new guides.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt

detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and layout checks
# ----------------------------------------------------------------------------
set fill_masters {}
foreach vt $threshold_flavours {
  set tag [string index $vt 0]
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_supply_pins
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

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
puts "eco: [llength $added_cells] cells added, [llength $displaced] fill cells displaced, $new_fill new fill cells"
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
  report_clock_skew -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
