# ============================================================================
# views.tcl -- top abstract, timing model and parasitics of one corner
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded the fast model takes the slow corner's clock to output.
set timing_corners $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl

set corner    $timing_corners
set views_dir [env_or TOP_VIEWS_DIR $build_dir/views]
file mkdir $views_dir

read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------
# The final constraints name the slow library in set_driving_cell, and the
# model would count that driver into every input arc, so those lines are
# left out.
set channel [open $build_dir/final.sdc]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $views_dir/${design}_model.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc_strict $views_dir/${design}_model.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
report_checks -path_delay min_max -format slack_only

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# Both clocks at every corner, from the clock pin to the registers and
# memories. The partitions' own trees are counted through their models.
report_clock_latency -include_internal_latency

if {$corner ne "SS"} {
  exit
}

# ----------------------------------------------------------------------------
# Activation bus bands
# ----------------------------------------------------------------------------
# The bands cross both rows from the west edge to the east edge, over the
# partitions and the channel. The south row is mirrored, so its bands are
# measured down from the spine.
set block [ord::get_db_block]
set die   [$block getDieArea]
set band_boxes {}
foreach inst [instances_of $partition_cell] {
  set box [$inst getBBox]
  set low_y  [um [$box yMin]]
  set high_y [um [$box yMax]]
  foreach band $bus_bands {
    lassign $band low high
    if {[$inst getOrient] eq "MX"} {
      set edges [list [expr {$high_y - $high}] [expr {$high_y - $low}]]
    } else {
      set edges [list [expr {$low_y + $low}] [expr {$low_y + $high}]]
    }
    lassign $edges band_low band_high
    set band_box [list [um [$die xMin]] $band_low [um [$die xMax]] $band_high]
    if {$band_box ni $band_boxes} {
      lappend band_boxes $band_box
    }
  }
}

# The abstract promises the NPU these bands on M6, so any M6 metal of the
# top inside one stops the stage.
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set m6 [[ord::get_db_tech] findLayer M6]
set m6_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m6} {
          lappend m6_shapes [box_um $box]
        }
        continue
      }
      foreach via_box [$box getViaBoxes] {
        if {[$via_box getTechLayer] eq $m6} {
          lappend m6_shapes [box_um [$via_box getBox]]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $decoder begin $wire
  while {[$decoder next $shape]} {
    if {[$shape getTechLayer] eq $m6} {
      lappend m6_shapes [box_um [$shape getBox]]
    }
  }
}

set intruders 0
foreach band $band_boxes {
  lassign $band band_x0 band_y0 band_x1 band_y1
  foreach shape $m6_shapes {
    lassign $shape x0 y0 x1 y1
    if {$x0 < $band_x1 && $x1 > $band_x0 && $y0 < $band_y1 && $y1 > $band_y0} {
      incr intruders
    }
  }
}
puts [format "bus bands: %d, %d M6 shapes of the top checked, %d inside" \
  [llength $band_boxes] [llength $m6_shapes] $intruders]
if {$intruders > 0} {
  stage_failed "$intruders M6 shapes of the top lie in the activation bus bands"
}

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
# The abstract blocks every layer in use over the whole die and as far past
# it as the top's metal reaches, pins included. The copy that is handed off
# opens M6 over the bands, a window in front of every signal pin and the
# supply straps on M9, and shows again the top's metal inside those, read
# from the final GDS.
write_abstract_lef -bloat_occupied_layers $views_dir/${design}_blocked.lef
set band_arguments {}
foreach band $band_boxes {
  lappend band_arguments --open M6:[join $band ,]
}
exec [env_or PYTHON python3] $flow_dir/top_lef.py --lef $views_dir/${design}_blocked.lef \
  --gds $build_dir/final.gds --tech $platform_dir/KLayout/asap7.lyt \
  {*}$band_arguments --out $views_dir/$design.lef >@ stdout 2>@ stderr

write_verilog $views_dir/$design.v
file copy -force $build_dir/final.sdc $views_dir/${design}_func.sdc
