# ============================================================================
# pdn.tcl -- power grid of wdec_partition
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_stage floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# M6 straps are the partition's supply pins. The bus bands carry M6
# obstructions from the floorplan, so no M6 strap is laid inside them. Below
# a band the nearest M6 strap is up to 7.4 um away, so the M5 straps stand at
# half the M6 pitch and at the second width of the layer's width table to
# carry the current of the fetchers and queues out to it.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Lane clusters
# ----------------------------------------------------------------------------
# Every lane reads its tables each cycle under the power virus, so the
# clusters get M6 straps between the core ones across the height of the
# tables (the bus bands drop those that fall inside them).
set strap_pitch 5.4
set m6_offset   0.513
set half_pitch  [expr {$strap_pitch / 2.0}]

set tables [instances_of fakeram7_256x32]
set cluster_low  [um [[[lindex $tables 0] getBBox] yMin]]
set cluster_high [um [[[lindex $tables 0] getBBox] yMax]]
set first [expr {int(ceil(($cluster_low - $m6_offset - $half_pitch) / $strap_pitch))}]
set last  [expr {int(floor(($cluster_high - $m6_offset - $half_pitch - 0.672) / $strap_pitch))}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {$m6_offset + $half_pitch + $first * $strap_pitch}] \
  -number_of_straps [expr {$last - $first + 1}]

# ----------------------------------------------------------------------------
# Beside the word buffer
# ----------------------------------------------------------------------------
# The clock pin sits beside the word buffer, so the root of the clock tree
# gathers at the ends of the rows on either side of it. The M5 pairs at 2.7 um
# leave one rail of those rows ending 2.5 um past its last strap, so a pair
# with the ground strap first stands midway between the core pairs next to
# each side of the halo.
set m5_pitch  2.7
set m5_offset 0.3
set buffer [lindex [instances_of fakeregfile_128x64] 0]
set west_edge [expr {[um [[$buffer getBBox] xMin]] - $macro_halo}]
set east_edge [expr {[um [[$buffer getBBox] xMax]] + $macro_halo}]
set midway [expr {$m5_offset + $m5_pitch / 2.0}]
set west [expr {$midway + $m5_pitch * floor(($west_edge - $midway - 0.5) / $m5_pitch)}]
set east [expr {$midway + $m5_pitch * ceil(($east_edge - $midway + 0.1) / $m5_pitch)}]
foreach x [list $west $east] {
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $m5_pitch \
    -offset $x -number_of_straps 1 -starts_with GROUND
}

# ----------------------------------------------------------------------------
# Lane tables and word buffer
# ----------------------------------------------------------------------------
# The memories' M4 pins are 96 nm tall, and a via that fills the pin's height
# leaves an M4 shape of twice the even width rule wherever the pins are not
# drawn, as in the top's GDS, where the memories stay black boxes. The
# single-cut via keeps the rule on its own.
define_pdn_grid -name lane_tables -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lane_tables -layers {M4 M5} -fixed_vias VIA45

define_pdn_grid -name word_buffer -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid word_buffer -layers {M4 M5} -fixed_vias VIA45

pdngen

# A via at the end of a memory's supply pin stands within the end-to-end
# spacing of a wire that reaches the signal pin on the same track, once the
# pin is not drawn. Vias within 0.15 um of a memory's side are removed; the
# other straps over the memory feed its pins.
set edge_keepout [dbu 0.15]
set removed_vias 0
foreach memory [concat [instances_of fakeram7_256x32] [instances_of fakeregfile_128x64]] {
  set box [$memory getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] ||
            [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        set centre_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {$centre_x - [$box xMin] < $edge_keepout || [$box xMax] - $centre_x < $edge_keepout} {
          odb::dbSBox_destroy $sbox
          incr removed_vias
        }
      }
    }
  }
}
puts "supply vias removed at the memories' sides: $removed_vias"

# The via arrays on the memories' pins may be built with an M4 pad as tall
# as the pin (96 nm). Where the pin is not drawn, as in the top's GDS, that
# pad alone is twice the even width rule of M4. Such vias are replaced by a
# copy whose pad is only as tall as its cuts.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_width [$m4 getWidth]
set slim_vias [dict create]
set slimmed 0
foreach memory [concat [instances_of fakeram7_256x32] [instances_of fakeregfile_128x64]] {
  set box [$memory getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] ||
            [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set pad ""
        set cut_low  ""
        set cut_high ""
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq $m4} {
            set pad $via_box
          } elseif {[$layer getType] eq "CUT" && [[$via getBottomLayer] getName] eq "M4"} {
            set cut_low  [expr {$cut_low eq "" ? [$via_box yMin] : min($cut_low, [$via_box yMin])}]
            set cut_high [expr {$cut_high eq "" ? [$via_box yMax] : max($cut_high, [$via_box yMax])}]
          }
        }
        if {$pad eq "" || $cut_low eq "" || [$pad getDY] <= $m4_width} {
          continue
        }
        set name [$via getName]
        if {![dict exists $slim_vias $name]} {
          set slim [odb::dbVia_create [ord::get_db_block] ${name}_slim]
          foreach via_box [$via getBoxes] {
            if {$via_box eq $pad} {
              odb::dbBox_create $slim $m4 [$pad xMin] $cut_low [$pad xMax] $cut_high
            } else {
              odb::dbBox_create $slim [$via_box getTechLayer] [$via_box xMin] [$via_box yMin] \
                [$via_box xMax] [$via_box yMax]
            }
          }
          dict set slim_vias $name $slim
        }
        lassign [$sbox getViaXY] x y
        odb::dbSBox_create $swire [dict get $slim_vias $name] $x $y [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr slimmed
      }
    }
  }
}
puts "supply vias on the memories' pins given a slim M4 pad: $slimmed"

check_supply_pins
check_grid {VDD VSS}

write_stage pdn
