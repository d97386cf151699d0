# ============================================================================
# picture.tcl -- the ECO's cells beside the register file
# ============================================================================

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $project_dir/build/wdec_top_eco
set picture      [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_dir/doc/images/eco_cells.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $project_dir/build/wdec_partition/views/wdec_partition.lef
read_def $build_dir/final.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The cells that the ECO added are highlighted among the placed cells around
# the register file. Fill, wires and the supply grid are hidden.
set block  [ord::get_db_block]
set region {134 0 150 42}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match *core_reset* $name] ||
      [string match *show_reset_data* $name] || [string match clkbuf_leaf_eco* $name]} {
    gui::highlight_inst $name 0
  }
}
file mkdir [file dirname $picture]
save_image -area $region -width 500 $picture
exit
