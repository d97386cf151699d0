# ============================================================================
# io.tcl -- port pins on the die edges
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage pdn

# ----------------------------------------------------------------------------
# Spine and channel from the partitions
# ----------------------------------------------------------------------------
set spine_low    0.0
set spine_high   Inf
set channel_low  0.0
set channel_high Inf
set die_mid_x [expr {[um [[[ord::get_db_block] getDieArea] xCenter]]}]
set die_mid_y [expr {[um [[[ord::get_db_block] getDieArea] yCenter]]}]
foreach inst [instances_of $partition_cell] {
  set box [$inst getBBox]
  if {[um [$box yCenter]] < $die_mid_y} {
    set spine_low [expr {max($spine_low, [um [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [um [$box yMin]])}]
  }
  if {[um [$box xCenter]] < $die_mid_x} {
    set channel_low [expr {max($channel_low, [um [$box xMax]])}]
  } else {
    set channel_high [expr {min($channel_high, [um [$box xMin]])}]
  }
}
set channel_mid [expr {($channel_low + $channel_high) / 2.0}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Edge of a point on the die outline, and its place along that edge
proc edge_of {x y width height} {
  set tolerance 0.2
  if {$x < $tolerance} {
    return [list left $y]
  } elseif {$x > $width - $tolerance} {
    return [list right $y]
  } elseif {$y < $tolerance} {
    return [list bottom $x]
  } elseif {$y > $height - $tolerance} {
    return [list top $x]
  }
  return [list inside 0]
}

# Keep the pin edges and the pin order of the layout in def_file: on each
# edge, the pins take the places that place_pins found there, sorted along
# the edge, in the order that the pins have in def_file. Fails where a pin
# is missing from def_file or lies on another edge than there.
proc order_pins_as {def_file} {
  set channel [open $def_file]
  set def_text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units] ||
      ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> dx0 dy0 dx1 dy1] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pin_text]} {
    stage_failed "no units, die or pins in $def_file"
  }
  set old_width  [expr {($dx1 - $dx0) / double($def_units)}]
  set old_height [expr {($dy1 - $dy0) / double($def_units)}]

  # Edges and order in the released layout
  array set old_edge {}
  foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> x y]} {
      stage_failed "pin $name in $def_file is not placed"
    }
    set old_edge($name) [edge_of [expr {($x - $dx0) / double($def_units)}] \
      [expr {($y - $dy0) / double($def_units)}] $old_width $old_height]
  }

  # Places found here
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width  [um [$die dx]]
  set height [um [$die dy]]
  array set pins_on {}
  array set places_on {}
  set ordered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![info exists old_edge($name)]} {
      stage_failed "pin $name is not in $def_file"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [edge_of $centre_x $centre_y $width $height] edge along
    lassign $old_edge($name) old_side old_along
    if {$edge ne $old_side} {
      stage_failed "pin $name lies on the $edge edge, on the $old_side edge in $def_file"
    }
    lappend pins_on($edge) [list $name $old_along]
    lappend places_on($edge) [list $along $centre_x $centre_y [[$box getTechLayer] getName] \
      [um [$box getDX]] [um [$box getDY]]]
    incr ordered
  }

  foreach edge [array names pins_on] {
    set names  [lsort -real -index 1 $pins_on($edge)]
    set places [lsort -real -index 0 $places_on($edge)]
    foreach pin $names place $places {
      lassign $place along x y layer size_x size_y
      place_pin -pin_name [lindex $pin 0] -layer $layer -location [list $x $y] \
        -pin_size [list $size_x $size_y]
    }
    puts "pins: [llength $names] on the $edge edge in the order of $def_file"
  }
  if {$ordered != [array size old_edge]} {
    stage_failed "$ordered pins here, [array size old_edge] in $def_file"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A speed grade keeps the pins and pin order of the released top, so that
# it drops into the same place in the SoC.
set pin_source [env_or TOP_PIN_DEF ""]
if {$pin_source ne ""} {
  copy_pins $pin_source
} else {
  # The streams enter and leave the spine at its ends. AHB-Lite comes up the
  # channel from the south, with the clocks and resets in its middle, and scan
  # comes down it from the north. The grid is already in place, so no pin
  # lands on a strap.
  set edge_margin 0.5
  set entry_half  2.0
  set spine_pins  [list [expr {$spine_low + $macro_halo}] [expr {$spine_high - $macro_halo}]]
  set channel_pins [list [expr {$channel_low + $edge_margin}] [expr {$channel_high - $edge_margin}]]
  set entry_pins  [list [expr {$channel_mid - $entry_half}] [expr {$channel_mid + $entry_half}]]

  set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] -region left:[join $spine_pins -]
  set_io_pin_constraint -pin_names [ports_matching {m_axis_*}] -region right:[join $spine_pins -]
  set_io_pin_constraint -pin_names [ports_matching {core_clk fabric_clk core_rst_n fabric_rst_n}] \
    -region bottom:[join $entry_pins -]
  set_io_pin_constraint -pin_names [ports_matching {ahb_*}] -region bottom:[join $channel_pins -]
  set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region top:[join $channel_pins -]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0

  # A derivative in another outline keeps the edges and the order of the
  # released top's pins, so that the SoC's routes to it keep their order:
  # the places found above are dealt out along each edge in that order.
  set order_source [env_or TOP_PIN_ORDER_DEF ""]
  if {$order_source ne ""} {
    order_pins_as $order_source
  }
}

write_stage io
