# ============================================================================
# floorplan.tcl -- outline, macros, keep-outs, taps and scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_verilog [env_or PARTITION_NETLIST $build_dir/synth/synth.v]
link_design $design
read_sdc_strict $sdc_file
check_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Die and core coincide, so that partitions abut the top's channels directly.
initialize_floorplan -site $site \
  -die_area  [list 0 0 $outline_width $outline_height] \
  -core_area [list 0 0 $outline_width $outline_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lane clusters
# ----------------------------------------------------------------------------
# Four clusters in a row along the north edge, lane 0 to the west. In each,
# the even-state table stands on the west side turned MY and the odd-state
# table on the east side at R0, so both pin edges face the lane logic between
# them. Macro origins sit on the 2.16 um grid where rows and M4 tracks meet.
set cluster_width [expr {$outline_width / 4.0}]
set table_width   8.36
set table_height  42.0
set table_y [expr {floor(($outline_height - $table_height) / $macro_grid_y) * $macro_grid_y}]

proc on_sites {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

# The odd table of one cluster stands back to back with the even table of the
# next. Their obstructions need the wide-metal spacing of M4 and M5 (72 nm)
# between them, so the odd table steps back to the site below that gap.
set table_gap 0.072

set pin_strips {}
foreach inst [instances_of fakeram7_256x32] {
  if {![regexp {g_lane\\?\[([0-9]+)\\?\].*u_table_(even|odd)} [$inst getName] -> lane parity]} {
    stage_failed "lane table [$inst getName] has no lane"
  }
  set cluster_x [expr {$lane * $cluster_width}]
  if {$parity eq "even"} {
    set x [on_sites $cluster_x]
    set orient MY
    set strip_x [expr {$x + $table_width + $macro_halo}]
  } else {
    set x [expr {floor(($cluster_x + $cluster_width - $table_width - $table_gap) / $site_width) * $site_width}]
    set orient R0
    set strip_x [expr {$x - $macro_halo - $pin_strip_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend pin_strips [list $strip_x $table_y [expr {$strip_x + $pin_strip_width}] \
    [expr {$table_y + $table_height}]]
}

# ----------------------------------------------------------------------------
# Word buffer
# ----------------------------------------------------------------------------
# Middle of the port edge, one grid step up so that the port pins below it
# keep their wires. Its pins face west, towards the fetchers.
set buffer [instances_of fakeregfile_128x64]
if {[llength $buffer] != 1} {
  stage_failed "expected one word buffer, found [llength $buffer]"
}
set buffer_width  8.36
set buffer_height 33.6
set buffer_x [on_sites [expr {($outline_width - $buffer_width) / 2.0}]]
set buffer_y $macro_grid_y
place_macro -macro_name [[lindex $buffer 0] getName] -location [list $buffer_x $buffer_y] -orientation R0
[lindex $buffer 0] setPlacementStatus FIRM
lappend pin_strips [list [expr {$buffer_x - $macro_halo - $pin_strip_width}] $buffer_y \
  [expr {$buffer_x - $macro_halo}] [expr {$buffer_y + $buffer_height}]]

check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The strips start past the end caps that the taps put beside each halo,
# which snap outwards to the sites.
set end_cap_width [expr {[um [[[ord::get_db] findMaster $tap_master] getWidth]] + $site_width}]
foreach strip $pin_strips {
  lassign $strip x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $end_cap_width}] $y0 [expr {$x1 - $end_cap_width}] $y1] \
    -max_density $pin_strip_density
}

# ----------------------------------------------------------------------------
# Activation bus bands
# ----------------------------------------------------------------------------
set m6 [$tech findLayer M6]
foreach band $bus_bands {
  lassign $band low high
  odb::dbObstruction_create $block $m6 0 [dbu $low] [dbu $outline_width] [dbu $high]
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
