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
# Contents
# ----------------------------------------------------------------------------
# The copy of the layout in memory keeps the memories, the standard cells,
# the signal pins, the M6 straps and the M6 obstructions of the activation
# bus. It drops the signal wires, the lower supply layers and the supply
# pins, whose M6 shapes would hide the cells below them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------
# One label under each lane's pair of tables, centred on the lane logic
# between them, and one at the west end of each bus band.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend tables [$inst getName]
  }
}
set lane_labels {}
foreach {even odd} [lsort -dictionary $tables] {
  regexp {g_lane\\?\[([0-9]+)} $even -> lane
  set even_box [[$block findInst $even] getBBox]
  set odd_box  [[$block findInst $odd] getBBox]
  lappend lane_labels "lane $lane" \
    [ord::dbu_to_microns [expr {([$even_box xMax] + [$odd_box xMin]) / 2}]] \
    [ord::dbu_to_microns [$even_box yMin]]
}

set band_labels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend band_labels [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The viewer runs for this script alone, because a layer colour and labels
# can only be set while it runs. M6 is drawn translucent and dim, so that the
# straps and the bus bands leave the cells below them visible. The fill cells
# are left out, which keeps the file small.
# Spare cells, where a base carries them
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}

file mkdir [file dirname $picture]
gui::show {
  foreach name $spares {
    gui::highlight_inst $name 0
  }
  gui::set_display_controls "Layers/M6" color "#5a6a8a9a"
  foreach {text x y} $lane_labels {
    add_label -position [list $x $y] -anchor "top center" -color yellow $text
  }
  foreach y $band_labels {
    add_label -position [list 1.0 $y] -anchor "left center" -color white "activation bus"
  }
  save_image -width 800 -display_option {{Instances/Physical/Fill cell} false} $picture
  gui::hide
} false
