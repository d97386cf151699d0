# ============================================================================
# pdn.tcl -- power grid of wdec_top
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and channel grid, M8 and M9 mesh
# ----------------------------------------------------------------------------
# M9 carries the bumps. Its straps repeat every 6.25 um, an eighth of the
# bump pitch, with VDD a quarter pitch west and VSS a quarter pitch east of
# every bump column, so each 16 um landing pad covers straps of its own net
# alike. The pitches of M7 to M9 were sized from the first drop analysis
# against the top's share of 2.0%.
set die [[ord::get_db_block] getDieArea]
set die_centre_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]

set m7_width  0.544
set m7_pitch  5.4
set m8_width  1.6
set m8_pitch  6.25
set m9_width  1.6
set m9_pitch  6.25
set m9_offset [expr {fmod($die_centre_x - $m9_pitch / 4.0, $m9_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width $m7_width \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -pitch $m9_pitch -offset $m9_offset

# The kit's default via arrays break the cut spacing between M6 and M7 and
# between M8 and M9, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partition's supply pins are its M6 straps, joined by the M7 straps
# that cross it.
define_pdn_grid -name partition -macro -cells $partition_cell -voltage_domains CORE \
  -grid_over_boundary -halo 0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
define_pdn_grid -name spine_macros -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid spine_macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M6 over the staging banks
# ----------------------------------------------------------------------------
# Every horizontal wire along the spine crosses the staging banks on M6 or in
# the narrow strips beside them, and with the straps in place the detailed
# router stalled at some 10,000 violations over the eastern bank. The M6
# straps over each bank are cut back to its halo, with their vias, so the
# bank's M5 straps are fed from the M6 straps in the strips.
set tech [ord::get_db_tech]
set m6   [$tech findLayer M6]
set cut_straps 0
foreach inst [instances_of fakeram_256x64] {
  set box [$inst getBBox]
  set cut_x0 [expr {[$box xMin] - [dbu $macro_halo]}]
  set cut_x1 [expr {[$box xMax] + [dbu $macro_halo]}]
  set cut_y0 [$box yMin]
  set cut_y1 [$box yMax]
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] >= $cut_x1 || [$sbox xMax] <= $cut_x0} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] &&
              [$sbox xMin] >= $cut_x0 && [$sbox xMax] <= $cut_x1 &&
              [$sbox yMin] >= $cut_y0 && [$sbox yMax] <= $cut_y1} {
            odb::dbSBox_destroy $sbox
          }
          continue
        }
        set centre_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox getTechLayer] ne $m6 || $centre_y <= $cut_y0 || $centre_y >= $cut_y1} {
          continue
        }
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]] \
          x0 y0 x1 y1 shape
        odb::dbSBox_destroy $sbox
        if {$x0 < $cut_x0} {
          odb::dbSBox_create $swire $m6 $x0 $y0 $cut_x0 $y1 $shape
        }
        if {$x1 > $cut_x1} {
          odb::dbSBox_create $swire $m6 $cut_x1 $y0 $x1 $y1 $shape
        }
        incr cut_straps
      }
    }
  }
}
puts "M6 straps cut over the staging banks: $cut_straps"

check_grid {VDD VSS}

write_stage pdn
