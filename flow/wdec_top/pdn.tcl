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
# the narrow strips beside them, and with every strap in place the detailed
# router stalled at some 10,000 violations over the eastern bank. With none,
# the bank's M5 straps carried its current 21 um to the strips and dropped
# 2.1%. So only every third M6 pair stays over a bank, which cuts the M5 runs
# to a third and leaves nine tenths of the M6 tracks to the router.
set keep_every 3
set tech [ord::get_db_tech]
set m6   [$tech findLayer M6]
set m6_pitch_dbu [dbu 4.32]
set m6_offset_dbu [dbu 0.5]
set cut_straps 0
set kept_straps 0

proc via_touches_m6 {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [expr {"M6" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}

foreach inst [instances_of fakeram_256x64] {
  set box [$inst getBBox]
  set cut_x0 [expr {[$box xMin] - [dbu $macro_halo]}]
  set cut_x1 [expr {[$box xMax] + [dbu $macro_halo]}]
  set cut_y0 [$box yMin]
  set cut_y1 [$box yMax]
  set first_pitch [expr {($cut_y0 - $m6_offset_dbu) / $m6_pitch_dbu + 1}]

  # Kept pairs, by their band of y
  set kept {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} {
          continue
        }
        set centre_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {[$sbox xMin] >= $cut_x1 || [$sbox xMax] <= $cut_x0 ||
            $centre_y <= $cut_y0 || $centre_y >= $cut_y1} {
          continue
        }
        set pitch_index [expr {($centre_y - $m6_offset_dbu) / $m6_pitch_dbu - $first_pitch}]
        if {$pitch_index % $keep_every == 1} {
          lappend kept [list [$sbox yMin] [$sbox yMax]]
        }
      }
    }
  }

  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] >= $cut_x1 || [$sbox xMax] <= $cut_x0} {
          continue
        }
        set in_kept 0
        foreach band $kept {
          if {[$sbox yMin] >= [lindex $band 0] && [$sbox yMax] <= [lindex $band 1]} {
            set in_kept 1
          }
        }
        if {$in_kept} {
          incr kept_straps [expr {![$sbox isVia]}]
          continue
        }
        if {[$sbox isVia]} {
          if {[via_touches_m6 $sbox] &&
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
puts "M6 straps over the staging banks: $kept_straps kept, $cut_straps cut"

check_grid {VDD VSS}

write_stage pdn
