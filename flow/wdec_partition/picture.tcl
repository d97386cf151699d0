# ============================================================================
# picture.tcl -- picture of the routed partition for the README
# ============================================================================

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    [expr {[info exists ::env(PARTITION_BUILD_DIR)] ? $::env(PARTITION_BUILD_DIR) : "$project_dir/build/wdec_partition"}]
set flavours     [expr {[info exists ::env(PARTITION_VT)] ? [string map {VT ""} $::env(PARTITION_VT)] : {R L}}]
set picture      [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_dir/doc/images/partition_layout.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $build_dir/final.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The fill cells are left out, which keeps the file small.
file mkdir [file dirname $picture]
save_image -width 540 -display_option {{Instances/Physical/Fill cell} false} $picture
