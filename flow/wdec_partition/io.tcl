# ============================================================================
# io.tcl -- port pins on the edge facing the spine
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage pdn

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# A speed grade keeps the released partition's pins, so that the top's
# routes to them stay where they are.
set pin_source [env_or PARTITION_PIN_DEF ""]
if {$pin_source ne ""} {
  copy_pins $pin_source
} else {
  # Clock pin
  # core_clk enters beside the word buffer on the east, clear of its halo, so
  # that the tree starts next to the buffer's clock pins without crossing it.
  set buffer     [lindex [instances_of fakeregfile_128x64] 0]
  set buffer_low [um [[$buffer getBBox] xMin]]
  set buffer_high [um [[$buffer getBBox] xMax]]
  set clock_pin_gap 2.0
  set clock_x [expr {round(($buffer_high + $macro_halo + $clock_pin_gap) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name core_clk -layer $pin_layer -location [list $clock_x 0] \
    -pin_size {0.024 0.192} -force_to_die_boundary

  # Port pins
  # Every other port sits on the south edge, the port edge, and none under the
  # word buffer or next to the clock pin.
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "core_clk"} {
      continue
    }
    lappend ports [$bterm getName]
  }
  set_io_pin_constraint -pin_names $ports -region bottom:*

  # Rough placement first, so that the pins follow the cells that read them.
  global_placement -skip_io -density [env_or PLACE_DENSITY 0.62]
  place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.192 \
    -exclude bottom:[expr {$buffer_low - $macro_halo}]-[expr {$clock_x + $clock_pin_gap}]
}

write_stage io
