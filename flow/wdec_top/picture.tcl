# ============================================================================
# picture.tcl -- picture of the routed top for the README
# ============================================================================

set project_dir  [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(PLATFORM_DIR)
set build_dir    [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "$project_dir/build/wdec_top"}]
set abstract     [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : "$project_dir/build/wdec_partition/views/wdec_partition.lef"}]
set picture      [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$project_dir/doc/images/top_layout.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $abstract
read_def $build_dir/final.def

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# This session's copy of the layout keeps the partitions, the spine macros,
# the pins and the M9 straps of the supply mesh, and drops the standard
# cells, the signal wires and the lower supply layers, so that the floorplan
# and the grid can be told apart in a small picture.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir [file dirname $picture]
save_image -width 800 $picture
