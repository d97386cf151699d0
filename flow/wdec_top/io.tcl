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
}

write_stage io
