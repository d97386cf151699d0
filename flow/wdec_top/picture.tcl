# ============================================================================
# picture.tcl -- picture of the routed top for the README
# ============================================================================

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $project_dir/build/wdec_top
set picture      [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_dir/doc/images/top_layout.png"}]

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
# The supply mesh covers everything above M6, so this session drops the
# supply wiring from its copy of the layout and hides the fill cells, which
# leaves the partitions, the spine and its wiring in view.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
file mkdir [file dirname $picture]
save_image -width 600 -display_option {{Instances/Physical/Fill cell} false} $picture
