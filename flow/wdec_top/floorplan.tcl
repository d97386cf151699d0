# ============================================================================
# floorplan.tcl -- die, partitions, spine macros, taps and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog [env_or TOP_NETLIST $build_dir/synth/synth.v]
link_design $design
read_sdc_strict $sdc_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Die from the partition outline
# ----------------------------------------------------------------------------
set partitions [instances_of $partition_cell]
if {[llength $partitions] != 4} {
  stage_failed "expected 4 instances of $partition_cell, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# The channel may come out a few nanometres narrower than planned, never
# wider, and the die is rounded to whole sites. The spine takes the height
# that a 5:4 die leaves between the rows, rounded so that the north row
# stands on the macro grid like the south row.
set east_x     [expr {floor(($partition_width + $channel_width) / $pin_grid_x + 1e-6) * $pin_grid_x}]
set die_width  [expr {ceil(($east_x + $partition_width) / $site_width - 1e-6) * $site_width}]
set spine      [expr {$die_width / $die_aspect - 2 * $partition_height}]
set spine      [expr {round($spine / $macro_grid) * $macro_grid}]
set north_y    [expr {$partition_height + $spine}]
set die_height [expr {ceil(($north_y + $partition_height) / $row_height - 1e-6) * $row_height}]

set tallest 0.0
foreach macro $macro_masters {
  set tallest [expr {max($tallest, [um [[[ord::get_db] findMaster $macro] getHeight]])}]
}
if {$north_y - $partition_height < $tallest + 2 * $macro_halo} {
  stage_failed [format "spine of %.3f um is too low for macros of %.3f um" \
    [expr {$north_y - $partition_height}] $tallest]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set spine_low  $partition_height
set spine_high $north_y
set spine_mid  [expr {($spine_low + $spine_high) / 2.0}]
set channel_low  $partition_width
set channel_high $east_x
set channel_mid  [expr {($channel_low + $channel_high) / 2.0}]

puts [format "die %.3f x %.3f um, aspect %.4f, spine %.3f um, channel %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$spine_high - $spine_low}] [expr {$channel_high - $channel_low}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Instance 0 north-west, 1 north-east, 2 south-west, 3 south-east. The south
# row is mirrored so that every port edge faces the spine.
set partition_places [list \
  [list 0       $north_y R0] \
  [list $east_x $north_y R0] \
  [list 0       0        MX] \
  [list $east_x 0        MX]]

foreach inst $partitions place $partition_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
# West to east: the input registers, the two table staging banks, the
# splitter and sequencer, the register file at the channel, then the realign
# FIFOs in two facing pairs and the output stage. Pins are on the left edge,
# so MY turns them east.
#
# Every wire along the spine crosses a bank on M6 or in the narrow strips
# beside it. Between the splitter and the realign FIFOs some 670 nets cross,
# and a bank there stalled the detailed router, so the banks stand at the
# west end, where only the input stream crosses them.
set staging [instances_of fakeram_256x64]
set realign [instances_of fakeregfile_64x64]

set input_width    12.0
set output_width   34.0
set logic_gap      16.0
set pair_gap       6.0

set staging_width [um [[[lindex $staging 0] getMaster] getWidth]]
set realign_width [um [[[lindex $realign 0] getMaster] getWidth]]
set bank_step     [expr {$staging_width + $logic_gap}]
set fifo_step     [expr {$realign_width + $logic_gap}]
set pair_step     [expr {2 * $realign_width + $logic_gap + $pair_gap}]
set realign_x     [expr {$die_width - $output_width - 2 * $pair_step + $pair_gap}]

set staging_places [list \
  [list $input_width                       MY] \
  [list [expr {$input_width + $bank_step}] MY]]
set realign_places [list \
  [list $realign_x                                    MY] \
  [list [expr {$realign_x + $fifo_step}]              R0] \
  [list [expr {$realign_x + $pair_step}]              MY] \
  [list [expr {$realign_x + $pair_step + $fifo_step}] R0]]

proc place_spine_macros {insts places} {
  foreach inst $insts place $places {
    lassign $place x orient
    set height [um [[$inst getMaster] getHeight]]
    set y [expr {$::spine_mid - $height / 2.0}]
    set x [expr {round($x / $::macro_grid) * $::macro_grid}]
    set y [expr {round($y / $::macro_grid) * $::macro_grid}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}
place_spine_macros $staging $staging_places
place_spine_macros $realign $realign_places
check_macros

# ----------------------------------------------------------------------------
# Activation bus bands
# ----------------------------------------------------------------------------
# The bus crosses the channel at the band heights of both rows, so the top
# keeps M6 free there between the two columns.
set m6 [$tech findLayer M6]
foreach band $bus_bands {
  lassign $band low high
  foreach {y0 y1} [list \
      [expr {$north_y + $low}] [expr {$north_y + $high}] \
      [expr {$partition_height - $high}] [expr {$partition_height - $low}]] {
    odb::dbObstruction_create $block $m6 \
      [dbu $channel_low] [dbu $y0] [dbu $channel_high] [dbu $y1]
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap scan_en

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

report_design_area
write_stage floorplan
