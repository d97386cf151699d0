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
# obstructions from the floorplan, so no M6 strap is laid inside them.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Lane clusters
# ----------------------------------------------------------------------------
# Every lane reads its tables each cycle under the power virus, so the
# clusters get straps between the core ones: M6 across the height of the
# tables (the bus bands drop those that fall inside them), and M5 down the
# lane logic between the two tables of each cluster.
set strap_pitch 5.4
set m5_offset   0.3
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

foreach table $tables {
  if {[$table getOrient] ne "MY"} {
    continue
  }
  set logic_low [expr {[um [[$table getBBox] xMax]] + $macro_halo}]
  set logic_high $outline_width
  foreach other $tables {
    set edge [um [[$other getBBox] xMin]]
    if {[$other getOrient] eq "R0" && $edge > $logic_low && $edge < $logic_high} {
      set logic_high [expr {$edge - $macro_halo}]
    }
  }
  set first [expr {int(ceil(($logic_low - $m5_offset - $half_pitch) / $strap_pitch))}]
  set last  [expr {int(floor(($logic_high - $m5_offset - $half_pitch - 0.312) / $strap_pitch))}]
  if {$last >= $first} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$m5_offset + $half_pitch + $first * $strap_pitch}] \
      -number_of_straps [expr {$last - $first + 1}]
  }
}

# ----------------------------------------------------------------------------
# Lane tables
# ----------------------------------------------------------------------------
define_pdn_grid -name lane_tables -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lane_tables -layers {M4 M5}

# ----------------------------------------------------------------------------
# Word buffer
# ----------------------------------------------------------------------------
define_pdn_grid -name word_buffer -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid word_buffer -layers {M4 M5}

pdngen

check_supply_pins
check_grid {VDD VSS}

write_stage pdn
