# ============================================================================
# picture.tcl -- the change's spare cells and nets
# ============================================================================

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $project_dir/build/wdec_top_spare_eco
set picture      [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_dir/doc/images/spare_eco/change.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $project_dir/build/wdec_partition_spare/views/wdec_partition.lef
read_def $build_dir/final.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The used spare cells in one colour and the change's new nets in another,
# over the placed cells of the input buffer and splitter. Fill, the supply
# grid and every other wire are hidden.
set block  [ord::get_db_block]
set region {38 78 124 134}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
set used [open $project_dir/flow/wdec_top_spare_eco/used_spares.txt]
foreach line [split [read $used] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    gui::highlight_inst $line 0
  }
}
close $used
foreach net [$block getNets] {
  if {[string match table_bits_* [$net getName]] || [$net getName] eq "_23066_"} {
    gui::highlight_net [$net getName] 1
  }
}
file mkdir [file dirname $picture]
save_image -area $region -width 700 $picture
exit
