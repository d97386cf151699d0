# ============================================================================
# scan.tcl -- scan flop swap and stitching by location
# ============================================================================

namespace eval scan {
  # Plain flop to scan twin. SDFH and SDFL have only QN, like the flops they
  # replace, so the data pins carry over and the chains invert at each stage.
  variable twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
  }

  proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
      $iterm connect $net
    }
    return $net
  }

  proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]
  }

  # First stages of two-flop synchronizers, which must never end a chain.
  proc is_synchronizer_input {inst} {
    return [string match -nocase {*sync*meta*} [$inst getName]]
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Every plain flop becomes its scan twin in place, with SE on scan_en. SI is
# left open until the chains are stitched.
proc scan_swap {{enable_port scan_en}} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [scan::port_net $enable_port]
  set count  0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9])_(ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
      continue
    }
    if {![dict exists $scan::twins $kind]} {
      continue
    }
    set twin [$db findMaster "[dict get $scan::twins $kind]_$suffix"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $master"
    }
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan_inst setOrigin {*}$origin
      $scan_inst setOrient $orient
      $scan_inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped to their scan twins"
  return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# chains is a list of clock and scan port indexes, such as {core_clk {0 1 2 3}}.
# The flops of each clock are cut into as many vertical strips of equal count
# as the clock has chains, from west to east. A chain climbs the west half of
# its strip from the port edge and returns down the east half, so it starts and
# ends near the south edge, where the scan ports are.
proc scan_stitch {chains {in_prefix scan_in} {out_prefix scan_out}} {
  set block [ord::get_db_block]
  set report {}
  foreach {clock indexes} $chains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [scan::is_scan_flop $inst]} {
        set centre [[$inst getBBox] xCenter]
        lappend flops [list $inst $centre [[$inst getBBox] yCenter]]
      }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set count [llength $indexes]
    if {$total < $count} {
      error "scan: $total flops on $clock for $count chains"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last  [expr {($chain + 1) * $total / $count - 1}]
      set strip [lrange $flops $first $last]
      set middle [expr {[llength $strip] / 2}]
      set up   [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
      set down [lsort -integer -index 2 -decreasing [lrange $strip $middle end]]
      set order [lmap item [concat $up $down] {lindex $item 0}]

      # A synchronizer's first stage would send a metastable value out of the
      # chain, so such a flop trades places with the nearest one before it.
      set end [expr {[llength $order] - 1}]
      for {set at $end} {$at > 0 && [scan::is_synchronizer_input [lindex $order $at]]} {incr at -1} {}
      if {$at != $end} {
        set order [lreplace $order $at end {*}[lrange $order [expr {$at + 1}] end] [lindex $order $at]]
      }
      if {[scan::is_synchronizer_input [lindex $order end]]} {
        error "scan: every flop of a chain on $clock is a synchronizer input"
      }

      set index [lindex $indexes $chain]
      set previous [scan::port_net "$in_prefix\[$index\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [scan::output_net $inst QN]
      }
      scan_drive_port "$out_prefix\[$index\]" $previous
      lappend report $clock $index [llength $order]
    }
  }
  foreach {clock index length} $report {
    puts "scan: chain $index on $clock has $length flops"
  }
  return $report
}

# The scan output is tied low in the RTL. The port moves to the last flop of
# its chain, and the buffer and tie cell that drove it go once unread.
proc scan_drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan::remove_unread $old
  }
  $bterm connect $net
}

proc scan::remove_unread {net} {
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    set read 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {![$iterm isOutputSignal]} {
        lappend inputs $other
      } elseif {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set read 1
      }
    }
    if {$read} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      scan::remove_unread $other
    }
  }
}
