# ============================================================================
# check_floorplan.tcl -- floorplan rules of wdec_top on a saved stage
# ============================================================================

source [file dirname [info script]]/setup.tcl

set check_db [env_or CHECK_DB $build_dir/place.odb]
if {![file exists $check_db]} {
  stage_failed "no database to check: $check_db"
}
if {[file extension $check_db] eq ".def"} {
  read_def $check_db
} else {
  read_db $check_db
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set max_channel       12.0
set aspect_target     1.25
set aspect_tolerance  0.01
set top_signal_layer  M7
set macro_orients     {R0 MY MX R180}

set failures 0

proc verdict {ok rule detail} {
  if {$ok} {
    puts "PASS  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr ::failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Die and partitions
# ----------------------------------------------------------------------------
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
  aspect [format "%.3f x %.3f um, %.4f (5:4 is 1.25)" $die_width $die_height $aspect]

set partitions [instances_of $partition_cell]
verdict [expr {[llength $partitions] == 4}] partitions \
  "[llength $partitions] instances of $partition_cell"
if {[llength $partitions] != 4} {
  stage_failed "expected 4 partitions"
}

set die_mid_y [expr {($die_y0 + $die_y1) / 2.0}]
set die_mid_x [expr {($die_x0 + $die_x1) / 2.0}]
foreach inst $partitions {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set name   [$inst getName]
  set orient [$inst getOrient]
  set row    [expr {($y0 + $y1) / 2.0 > $die_mid_y ? "north" : "south"}]
  set column [expr {($x0 + $x1) / 2.0 > $die_mid_x ? "east" : "west"}]
  if {[info exists place($row,$column)]} {
    verdict 0 partition_grid "$name shares the $row-$column place"
  }
  set place($row,$column) [list $x0 $y0 $x1 $y1]
  set wanted [expr {$row eq "north" ? "R0" : "MX"}]
  verdict [expr {$orient eq $wanted}] partition_orientation \
    "$name in the $row row is $orient, wants $wanted"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] partition_fixed \
    "$name is [$inst getPlacementStatus]"

  # Port edge: the pins of the partition lie on its edge that faces the spine.
  set edge_y [expr {$row eq "north" ? $y0 : $y1}]
  set off_edge 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        set transform [$inst getTransform]
        set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $shape
        lassign [box_um $shape] px0 py0 px1 py1
        if {abs($py0 - $edge_y) > 1.0 && abs($py1 - $edge_y) > 1.0} {
          incr off_edge
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          incr off_track
        } elseif {[$layer getDirection] eq "VERTICAL"} {
          if {[lsearch -exact [$grid getGridX] [expr {([$shape xMin] + [$shape xMax]) / 2}]] < 0} {
            incr off_track
          }
        } elseif {[lsearch -exact [$grid getGridY] [expr {([$shape yMin] + [$shape yMax]) / 2}]] < 0} {
          incr off_track
        }
      }
    }
  }
  verdict [expr {$off_edge == 0}] partition_port_edge \
    "$name: $off_edge pin shapes away from its edge facing the spine"
  verdict [expr {$off_track == 0}] partition_on_track \
    "$name: $off_track pin shapes off the top's tracks"
}

if {[array size place] != 4} {
  verdict 0 partition_grid "the partitions do not fill the 2x2 grid"
  stage_failed "the partitions do not fill the 2x2 grid"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Plain channels are the gaps between the two columns and between the
# partitions and the die edge; the spine is planned separately.
foreach row {north south} {
  lassign $place($row,west) wx0 wy0 wx1 wy1
  lassign $place($row,east) ex0 ey0 ex1 ey1
  set gaps [list \
    "$row column channel" [expr {$ex0 - $wx1}] \
    "$row west margin"    [expr {$wx0 - $die_x0}] \
    "$row east margin"    [expr {$die_x1 - $ex1}]]
  foreach {what gap} $gaps {
    verdict [expr {$gap >= 0 && $gap <= $max_channel + 1e-6}] channel_width \
      [format "%s %.3f um" $what $gap]
  }
}
foreach column {west east} {
  lassign $place(north,$column) nx0 ny0 nx1 ny1
  lassign $place(south,$column) sx0 sy0 sx1 sy1
  foreach {what gap} [list \
      "$column south margin" [expr {$sy0 - $die_y0}] \
      "$column north margin" [expr {$die_y1 - $ny1}]] {
    verdict [expr {$gap >= 0 && $gap <= $max_channel + 1e-6}] channel_width \
      [format "%s %.3f um" $what $gap]
  }
  verdict [expr {abs($nx0 - $sx0) < 1e-6}] column_alignment \
    [format "$column column at %.3f and %.3f um" $nx0 $sx0]
}

lassign $place(south,west) _ _ channel_low spine_low
lassign $place(north,east) channel_high spine_high _ _
verdict [expr {$spine_high > $spine_low}] spine \
  [format "spine from %.3f to %.3f um" $spine_low $spine_high]

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
# The pins are on the macro's west edge, east once mirrored. That edge must
# face room for logic, not the die edge or the back of another macro.
set min_pin_room 10.0
set spine_macros {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ne $partition_cell} {
    lappend spine_macros $inst
  }
}
foreach inst $spine_macros {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  verdict [expr {$orient in $macro_orients}] macro_orientation \
    "[$inst getName] ([$master getName]) is $orient"
  verdict [expr {$y0 >= $spine_low && $y1 <= $spine_high}] macro_in_spine \
    [format "%s from %.3f to %.3f um" [$inst getName] $y0 $y1]

  set facing_east [expr {$orient in {MY R180}}]
  set room [expr {$facing_east ? $die_x1 - $x1 : $x0 - $die_x0}]
  foreach other $spine_macros {
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$facing_east && $ox0 >= $x1} {
      set room [expr {min($room, $ox0 - $x1)}]
    } elseif {!$facing_east && $ox1 <= $x0} {
      set room [expr {min($room, $x0 - $ox1)}]
    }
  }
  verdict [expr {$room >= $min_pin_room}] macro_pin_room \
    [format "%s faces %s with %.3f um of room" [$inst getName] \
      [expr {$facing_east ? "east" : "west"}] $room]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# s_axis at the spine on the west, m_axis at the spine on the east, AHB-Lite,
# clocks and resets on the south and scan on the north, both in the channel.
set side_rules {
  s_axis_*     west  spine
  m_axis_*     east  spine
  ahb_*        south channel
  core_clk     south channel
  fabric_clk   south channel
  core_rst_n   south channel
  fabric_rst_n south channel
  scan_*       north channel
}

proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= $::die_x0 + 1e-3} { return west }
  if {$x1 >= $::die_x1 - 1e-3} { return east }
  if {$y0 <= $::die_y0 + 1e-3} { return south }
  if {$y1 >= $::die_y1 - 1e-3} { return north }
  return inside
}

foreach {pattern side span} $side_rules {
  set matched 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    incr matched
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend misplaced "$name (unplaced)"
      continue
    }
    set box [box_um [[lindex $bpins 0] getBBox]]
    lassign $box x0 y0 x1 y1
    if {$span eq "spine"} {
      set inside [expr {$y0 >= $spine_low && $y1 <= $spine_high}]
    } else {
      set inside [expr {$x0 >= $channel_low && $x1 <= $channel_high}]
    }
    if {[pin_side $box] ne $side || !$inside} {
      lappend misplaced $name
    }
  }
  verdict [expr {$matched > 0 && [llength $misplaced] == 0}] pin_side \
    "$pattern: $matched ports, [llength $misplaced] off the $side edge at the $span[expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}]"
}

# ----------------------------------------------------------------------------
# Activation bus bands
# ----------------------------------------------------------------------------
# Each band, in both rows, must carry an M6 routing blockage across the
# channel, and no M6 wire of the top may enter it there.
set m6 [$tech findLayer M6]
set band_boxes {}
foreach band $bus_bands {
  lassign $band low high
  lassign $place(north,west) _ north_y0 _ _
  lassign $place(south,west) _ _ _ south_y1
  lappend band_boxes [list $channel_low [expr {$north_y0 + $low}] $channel_high [expr {$north_y0 + $high}]]
  lappend band_boxes [list $channel_low [expr {$south_y1 - $high}] $channel_high [expr {$south_y1 - $low}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc covers {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx0 + 1e-6 && $ay0 <= $by0 + 1e-6 && $ax1 >= $bx1 - 1e-6 && $ay1 >= $by1 - 1e-6}]
}

set m6_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend m6_shapes [box_um $box]
      } elseif {[$box isVia]} {
        foreach via_shape [$box getViaBoxes] {
          if {[$via_shape getTechLayer] eq $m6} {
            lappend m6_shapes [box_um [$via_shape getBox]]
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $decoder begin $wire
    while {[$decoder next $shape]} {
      if {[$shape getTechLayer] eq $m6} {
        lappend m6_shapes [box_um [$shape getBox]]
      }
    }
  }
}

foreach band $band_boxes {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [covers [box_um $box] $band]} {
      set blocked 1
    }
  }
  set intruders 0
  foreach shape $m6_shapes {
    if {[overlaps $shape $band]} {
      incr intruders
    }
  }
  verdict [expr {$blocked && $intruders == 0}] bus_band \
    [format "channel %.3f to %.3f um: %s, %d M6 shapes inside" \
      [lindex $band 1] [lindex $band 3] [expr {$blocked ? "blocked" : "not blocked"}] $intruders]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# A DEF carries no layer setting, so the flow's own setting stands in.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level <= 0} {
  set max_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
}
verdict [expr {$max_level <= $top_level}] routing_layers \
  "highest signal layer [[$tech findRoutingLayer $max_level] getName]"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $decoder begin [$net getWire]
  while {[$decoder next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] wire_layers "$high_wires signal wire shapes above $top_signal_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] pin_layers "$high_pins signal pin shapes above $top_signal_layer"

puts "floorplan check: $failures failed"
if {$failures > 0} {
  stage_failed "$failures floorplan rules failed"
}
