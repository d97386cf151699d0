# ============================================================================
# check_floorplan.tcl -- floorplan and scan rules held on a DEF
# ============================================================================

set block_name [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : "wdec_partition"}]
source [file dirname [info script]]/../$block_name/setup.tcl

set def_file [env_or CHECK_DEF ""]
set stage    [env_or CHECK_STAGE placed]
if {$def_file eq "" || ![file exists $def_file]} {
  stage_failed "no DEF to check: '$def_file'"
}
read_def $def_file

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}

proc rule {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
rule outline [expr {abs($width - $outline_width) < 0.001 && abs($height - $outline_height) < 0.001}] \
  "die $width x $height um, set $outline_width x $outline_height"

# The outline is sized from the synthesized netlist, so the floorplan's
# utilization also counts each scan flop at the area of the flop it replaced.
set plain_of {}
dict for {plain twin} $scan::twins {
  dict set plain_of $twin $plain
}
set cell_area 0.0
set synthesized_area 0.0
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^([A-Z]+x[0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind suffix] &&
        [dict exists $plain_of $kind]} {
      set plain [[ord::get_db] findMaster "[dict get $plain_of $kind]_$suffix"]
      set area [expr {[um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
    set synthesized_area [expr {$synthesized_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {$stage eq "floorplan"} {
  set synthesized [expr {$synthesized_area / $core_area}]
  rule utilization [expr {abs($synthesized - $target_utilization) <= 0.01}] \
    [format "%.1f%% of the core as synthesized (%.1f%% with scan), target %.0f%% within 1 point" \
      [expr {100 * $synthesized}] [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "INFO  utilization %.1f%%" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros [block_macros]
set tables [instances_of fakeram7_256x32]
set buffer [instances_of fakeregfile_128x64]
rule macro_count [expr {[llength $tables] == 8 && [llength $buffer] == 1}] \
  "[llength $tables] lane tables, [llength $buffer] word buffer"

set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
rule macro_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "all in R0, MY, MX, R180"}]

set bad {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] < 0 && [overlaps [$a getBBox] [$b getBBox]]} {
      lappend bad "[$a getName] [$b getName]"
    }
  }
}
rule macro_overlap [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "none"}]

# Each even-state table faces west-to-east (MY), its odd-state partner east-to-west (R0).
set bad {}
foreach inst $tables {
  set expected [expr {[string match *even* [$inst getName]] ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend bad [$inst getName]
  }
  if {[um [[$inst getBBox] yMax]] < $height / 2.0} {
    lappend bad "[$inst getName] south of the middle"
  }
}
rule lane_clusters [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "tables face each other along the north edge"}]

if {[llength $buffer] == 1} {
  set box [[lindex $buffer 0] getBBox]
  set centre [um [$box xCenter]]
  rule word_buffer [expr {abs($centre - $width / 2.0) < 5.0 && [um [$box yMin]] < 5.0}] \
    "centre x $centre, bottom [um [$box yMin]] um"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_dbu [dbu $macro_halo]
set bad {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu - 1 && [$box xMin] - $halo_dbu + 1 < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_dbu - 1 && [$box yMin] - $halo_dbu + 1 < [$row_box yMax]} {
      lappend bad "[$row getName] in the halo of [$inst getName]"
    }
  }
}
rule macro_halo [expr {[llength $bad] == 0}] [expr {[llength $bad] ? "[llength $bad] rows, first [lindex $bad 0]" : "no row within $macro_halo um of a macro"}]

# A partial blockage must stand beside the pin edge of every macro.
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] >= 100.0 || [$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} {
      continue
    }
    set gap [expr {$pins_east ? [$area xMin] - $edge : $edge - [$area xMax]}]
    if {$gap >= 0 && $gap <= [dbu [expr {$macro_halo + 0.5}]]} {
      set found 1
    }
  }
  if {!$found} {
    lappend bad [$inst getName]
  }
}
rule pin_keep_out [expr {[llength $bad] == 0}] [expr {[llength $bad] ? "none beside [join $bad {, }]" : "a partial blockage beside every pin edge"}]

# ----------------------------------------------------------------------------
# Activation bus bands
# ----------------------------------------------------------------------------
set m6 [$tech findLayer M6]
set bad {}
foreach band $bus_bands {
  lassign $band low high
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
        [$box yMin] <= [dbu $low] && [$box yMax] >= [dbu $high]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bad "no M6 blockage over $low-$high"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m6 && [$box yMin] < [dbu $high] && [$box yMax] > [dbu $low]} {
          lappend bad "[$net getName] strap at [um [$box yMin]] in band $low-$high"
        }
      }
    }
  }
}
set band_total [tcl::mathop::+ {*}[lmap band $bus_bands {expr {[lindex $band 1] - [lindex $band 0]}}]]
set band_share [expr {$band_total / $height}]
if {abs($band_share - 1.0 / 3.0) > 0.01} {
  lappend bad [format "bands cover %.1f%% of the height" [expr {100 * $band_share}]]
}
set mirror_ok 1
foreach band $bus_bands {
  lassign $band low high
  set twin [list [expr {$height - $high}] [expr {$height - $low}]]
  set found 0
  foreach other $bus_bands {
    if {abs([lindex $other 0] - [lindex $twin 0]) < 0.001 && abs([lindex $other 1] - [lindex $twin 1]) < 0.001} {
      set found 1
    }
  }
  set mirror_ok [expr {$mirror_ok && $found}]
}
if {!$mirror_ok} {
  lappend bad "bands not symmetric about the centre line"
}
rule bus_bands [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "$bus_bands, a third of the height, M6 blocked and free of straps"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins are placed after the power grid, so the floorplan has none yet.
proc check_pins {} {
  global block die buffer pin_layer macro_halo
  set bad {}
  set clock_x ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend bad "[$bterm getName] unplaced"
      continue
    }
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer} {
          lappend bad "[$bterm getName] at y [um [$box yMin]] on [[$box getTechLayer] getName]"
        }
        if {[$bterm getName] eq "core_clk"} {
          set clock_x [um [$box xCenter]]
        }
      }
    }
  }
  rule pin_side [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad], first [lrange $bad 0 2]" : "every port on the south edge on $pin_layer"}]

  if {[llength $buffer] != 1 || $clock_x eq ""} {
    rule clock_pin 0 "no core_clk pin or word buffer"
    return
  }
  set box [[lindex $buffer 0] getBBox]
  set low [expr {[um [$box xMin]] - $macro_halo}]
  set high [expr {[um [$box xMax]] + $macro_halo}]
  set distance [expr {$clock_x < $low ? $low - $clock_x : $clock_x - $high}]
  rule clock_pin [expr {$distance > 0 && $distance < 10.0}] \
    "core_clk at x $clock_x, [format %.2f $distance] um clear of the word buffer halo"
}

if {$stage ne "floorplan"} {
  check_pins
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] lowest highest
set bad {}
if {[layer_number $lowest] < [layer_number M2] || [layer_number $highest] > [layer_number M6]} {
  lappend bad "signal layers set to $signal_layers"
}
lassign [split $clock_layers -] clock_lowest clock_highest
if {[layer_number $clock_lowest] < [layer_number M2] || [layer_number $clock_highest] > [layer_number M6]} {
  lappend bad "clock layers set to $clock_layers"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [layer_number M6] || ($level > 0 && $level < [layer_number M2] && ![$shape isVia])} {
        lappend bad "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M6]} {
          lappend bad "[$net getName] strap on [$layer getName]"
        }
      }
    }
  }
}
rule routing_layers [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "signals $signal_layers, clock $clock_layers, nothing above M6"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Spare flops (doc/spares.rst) stand off the chains; the spare check holds
# their pins.
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The flops whose SI a net reaches, through buffers and inverters.
proc next_scan_inputs {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_scan_inputs [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $name [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

if {$stage eq "floorplan"} {
  set flops [scan_flops]
  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  rule scan_swap [expr {$plain == 0 && [llength $flops] > 0}] "[llength $flops] scan flops, $plain plain flops"
} else {
  set flops [scan_flops]
  set expected_chains [tcl::mathop::+ {*}[lmap {clock indexes} $scan_chains {llength $indexes}]]
  set visited [dict create]
  set bad {}
  set lengths {}
  foreach {clock indexes} $scan_chains {
    foreach index $indexes {
      set in_term [$block findBTerm "scan_in\[$index\]"]
      if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        lappend bad "scan_in\[$index\] unconnected"
        continue
      }
      set net [$in_term getNet]
      set length 0
      set last ""
      while {1} {
        set next [next_scan_inputs $net 4]
        if {[llength $next] == 0} {
          break
        }
        if {[llength $next] > 1} {
          lappend bad "chain $index forks after [llength $next] flops"
          break
        }
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getName]]} {
          lappend bad "chain $index meets [$inst getName] twice"
          break
        }
        dict set visited [$inst getName] $index
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend bad "chain $index ends at an open QN"
          break
        }
      }
      if {$last eq "" || ![reaches_port $net "scan_out\[$index\]" 4]} {
        lappend bad "chain $index does not reach scan_out\[$index\]"
      } elseif {[string match -nocase {*sync*meta*} [$last getName]]} {
        lappend bad "chain $index ends on synchronizer input [$last getName]"
      }
      lappend lengths $length
    }
  }
  if {[dict size $visited] != [llength $flops]} {
    lappend bad "[expr {[llength $flops] - [dict size $visited]}] scan flops on no chain"
  }
  rule scan_chains [expr {[llength $bad] == 0 && [llength $lengths] == $expected_chains}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] ", "] : "$expected_chains chains of $lengths flops"}]

  set enable [[$block findBTerm scan_en] getNet]
  set fanout [llength [$enable getITerms]]
  rule scan_enable_tree [expr {$fanout <= 64}] "scan_en drives $fanout pins at the port"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_floorplan: FAIL ($stage, $def_file): [join $failures {, }]"
  exit 1
}
puts "check_floorplan: PASS ($stage, $def_file)"
