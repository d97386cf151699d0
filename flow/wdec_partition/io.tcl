# ============================================================================
# io.tcl -- port pins on the edge facing the spine
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage pdn

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins of the released partition
# ----------------------------------------------------------------------------
# A speed grade keeps the released partition's pins, so that the top's
# routes to them stay where they are. Every signal pin must be found there.
set pin_source [env_or PARTITION_PIN_DEF ""]
if {$pin_source ne ""} {
  set channel [open $pin_source]
  set def_text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pin_text]} {
    stage_failed "no units or pins in $pin_source"
  }

  set copied 0
  foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2] ||
        ![regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $entry -> x y]} {
      stage_failed "pin $name in $pin_source is not one rectangle facing north"
    }
    set center_x [expr {($x + ($x1 + $x2) / 2.0) / $def_units}]
    set center_y [expr {($y + ($y1 + $y2) / 2.0) / $def_units}]
    set size [list [expr {($x2 - $x1) / double($def_units)}] [expr {($y2 - $y1) / double($def_units)}]]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size $size
    incr copied
  }

  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$copied != $signal_pins} {
    stage_failed "$copied pins copied from $pin_source, the netlist has $signal_pins"
  }
  puts "pins: $copied copied from $pin_source"
}

# ----------------------------------------------------------------------------
# Pins placed here
# ----------------------------------------------------------------------------
if {$pin_source eq ""} {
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
