# ============================================================================
# spares.tcl -- spare cell groups in the base layers
# ============================================================================

namespace eval spares {
  # Instance names of every spare cell, tie cell and tie net start with this.
  variable prefix spare_

  # Cells of one group, kind and count, in the order they are placed.
  variable mix {
    SDFHx1  2
    AND2x2  4
    NAND2x1 2
    NOR2x1  2
    OR2x2   1
    AND3x1  1
    XOR2x1  2
    AO21x1  1
    OAI21x1 1
    AO22x1  2
    INVx1   2
    BUFx2   1
  }
  variable suffix       ASAP7_75t_R
  variable tie_kind     TIELOx1
  # Spare inputs on one tie cell
  variable pins_per_tie 8
  # Rows a group spans
  variable rows 3

  proc plain_name {name} {
    return [string map {\\ ""} $name]
  }

  proc is_spare {inst} {
    variable prefix
    return [string match "${prefix}*" [plain_name [$inst getName]]]
  }

  # Kind of a master name, without the threshold suffix
  proc kind_of {master_name} {
    regsub {_ASAP7_75t_[A-Z]+$} $master_name "" kind
    return $kind
  }

  proc input_terms {master} {
    set found {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend found [$mterm getName]
      }
    }
    return $found
  }

  # Registers of a cluster: scan flops whose names match one of the patterns
  # (regular expressions on the name without escapes).
  proc cluster_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
      }
      set name [plain_name [$inst getName]]
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          lassign [$inst getLocation] x y
          lappend found [list [um $x] [um $y] $name]
          break
        }
      }
    }
    return [lsort -index 2 $found]
  }

  # k-means centres of points {x y name}, started from k slices along the
  # longer side, so that the result repeats exactly.
  proc centres {points k} {
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set n [llength $sorted]
    set centres {}
    for {set i 0} {$i < $k} {incr i} {
      set slice [lrange $sorted [expr {$i * $n / $k}] [expr {($i + 1) * $n / $k - 1}]]
      lappend centres [mean $slice]
    }
    for {set round 0} {$round < 30} {incr round} {
      set members [lrepeat $k {}]
      foreach p $points {
        set j [nearest $centres [lindex $p 0] [lindex $p 1]]
        lset members $j [concat [lindex $members $j] [list $p]]
      }
      set next {}
      for {set j 0} {$j < $k} {incr j} {
        if {[llength [lindex $members $j]]} {
          lappend next [mean [lindex $members $j]]
        } else {
          lappend next [lindex $centres $j]
        }
      }
      if {$next eq $centres} {
        break
      }
      set centres $next
    }
    return $centres
  }

  proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach p $points {
      set sx [expr {$sx + [lindex $p 0]}]
      set sy [expr {$sy + [lindex $p 1]}]
    }
    set n [llength $points]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }

  proc nearest {centres x y} {
    set best 0
    set best_d 1e30
    set j 0
    foreach c $centres {
      set d [expr {hypot($x - [lindex $c 0], $y - [lindex $c 1])}]
      if {$d < $best_d} {
        set best $j
        set best_d $d
      }
      incr j
    }
    return $best
  }

  # Width in um of one group's cells and tie cells, laid end to end
  proc group_length {} {
    variable mix
    variable suffix
    variable tie_kind
    variable pins_per_tie
    set db [ord::get_db]
    set length 0.0
    set pins 0
    foreach {kind count} $mix {
      set master [$db findMaster ${kind}_$suffix]
      if {$master eq "NULL"} {
        error "spares: no master ${kind}_$suffix"
      }
      set length [expr {$length + $count * [um [$master getWidth]]}]
      incr pins [expr {$count * [llength [input_terms $master]]}]
    }
    set ties [expr {($pins + $pins_per_tie - 1) / $pins_per_tie}]
    set tie [$db findMaster ${tie_kind}_$suffix]
    return [list [expr {$length + $ties * [um [$tie getWidth]]}] $ties]
  }

  # Areas that a group must not touch: {x0 y0 x1 y1} in um
  proc keep_outs {halo bands} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
          [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    # Taps and end caps, which the flow fixed before placement
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![is_spare $inst] &&
          [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    set die [$block getDieArea]
    foreach band $bands {
      lassign $band low high
      lappend boxes [list [um [$die xMin]] $low [um [$die xMax]] $high]
    }
    return $boxes
  }

  proc box_clear {box keep_outs core} {
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      return 0
    }
    foreach k $keep_outs {
      lassign $k kx0 ky0 kx1 ky1
      if {$x0 < $kx1 - 0.0005 && $kx0 < $x1 - 0.0005 && $y0 < $ky1 - 0.0005 && $ky0 < $y1 - 0.0005} {
        return 0
      }
    }
    # Every row that the box spans must be there under its whole width.
    for {set y $y0} {$y < $y1 - 0.001} {set y [expr {$y + $::spares::row_height}]} {
      if {[row_at $x0 $x1 $y] eq ""} {
        return 0
      }
    }
    return 1
  }

  # The row that holds [x0, x1] at height y, or ""
  proc row_at {x0 x1 y} {
    variable row_boxes
    foreach {row box} $row_boxes {
      lassign $box rx0 ry0 rx1 ry1
      if {abs($ry0 - $y) < 0.001 && $rx0 <= $x0 + 0.0005 && $x1 <= $rx1 + 0.0005} {
        return $row
      }
    }
    return ""
  }

  proc index_rows {} {
    variable row_boxes
    variable row_height
    set row_boxes {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend row_boxes $row [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set row_height [um [$box dy]]
    }
  }

  # Keep-outs within reach of a point, for a quicker search
  proc near {keep_outs x y reach} {
    set found {}
    foreach k $keep_outs {
      lassign $k kx0 ky0 kx1 ky1
      if {$kx0 < $x + $reach && $x - $reach < $kx1 && $ky0 < $y + $reach && $y - $reach < $ky1} {
        lappend found $k
      }
    }
    return $found
  }

  # The free box of the group's size nearest to a centre, searched on rings
  # of sites and rows around it.
  proc free_spot {x y width height keep_outs core site row} {
    set best ""
    set best_d 1e30
    set keep_outs [near $keep_outs $x $y 60.0]
    lassign $core cx0 cy0
    set x0 [expr {$cx0 + round(($x - $width / 2.0 - $cx0) / $site) * $site}]
    set y0 [expr {$cy0 + round(($y - $height / 2.0 - $cy0) / $row) * $row}]
    set step_x [expr {$site * 10}]
    for {set ring 0} {$ring <= 150} {incr ring} {
      for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
        foreach j [list [expr {-$ring}] $ring] {
          foreach {dx dy} [list $i $j $j $i] {
            set bx [expr {$x0 + $dx * $step_x}]
            set by [expr {$y0 + $dy * $row}]
            set box [list $bx $by [expr {$bx + $width}] [expr {$by + $height}]]
            if {[box_clear $box $keep_outs $core]} {
              set d [expr {hypot($bx + $width / 2.0 - $x, $by + $height / 2.0 - $y)}]
              if {$d < $best_d} {
                set best $box
                set best_d $d
              }
            }
          }
        }
      }
      if {$best ne "" && $ring * $row > $best_d} {
        break
      }
    }
    if {$best eq ""} {
      error "spares: no free spot near $x $y"
    }
    return $best
  }

  # A cell on its site and in its row's orientation, FIRM, so that the
  # legal placement of the other cells goes round it and the group stays
  # where the plan puts it.
  proc place_legal {inst x y} {
    set row [row_at $x $x $y]
    if {$row eq ""} {
      error "spares: no row at $x $y for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
  }

  # Tie-low cell and its net for a group's pins. A netlist can't give a
  # cell and a net one name.
  proc new_tie {block name net_name x y} {
    variable tie_kind
    variable suffix
    set master [[ord::get_db] findMaster ${tie_kind}_$suffix]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm L] connect $net
    place_legal $inst $x $y
    return [list $inst $net [um [$master getWidth]]]
  }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# clusters: name patterns groups clocks, where clocks gives the clock port of
# each of a group's flops in turn. halo and bands give the keep-outs. Writes
# the groups, their places and their distances to the log.
proc spares_insert {clusters halo bands} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set row   [um [[[lindex [$block getRows] 0] getBBox] dy]]
  set site  [um [[[lindex [$block getRows] 0] getSite] getWidth]]
  lassign [spares::group_length] length ties
  set per_row [expr {ceil($length / $spares::rows / $site) * $site + 4 * $site}]
  set width   $per_row
  set height  [expr {$spares::rows * $row}]
  set keep_outs [spares::keep_outs $halo $bands]
  spares::index_rows

  set cells 0
  foreach {cluster patterns groups clocks} $clusters {
    set registers [spares::cluster_registers $patterns]
    if {[llength $registers] < $groups} {
      stage_failed "spares: cluster $cluster has [llength $registers] registers for $groups groups"
    }
    set index 0
    foreach centre [spares::centres $registers $groups] {
      set group "${spares::prefix}${cluster}_$index"
      lassign $centre cx cy
      set spot [spares::free_spot $cx $cy $width $height $keep_outs $core_box $site $row]
      lappend keep_outs $spot
      lassign $spot x0 y0
      # Cells left to right, row by row
      set x $x0
      set y $y0
      set pins {}
      set protect {}
      set flop 0
      foreach {kind count} $spares::mix {
        set master [$db findMaster ${kind}_$spares::suffix]
        for {set n 0} {$n < $count} {incr n} {
          set name "${group}_[string tolower $kind]_$n"
          set inst [odb::dbInst_create $block $master $name]
          set w [um [$master getWidth]]
          if {$x + $w > $x0 + $per_row} {
            set x $x0
            set y [expr {$y + $row}]
          }
          spares::place_legal $inst $x $y
          set x [expr {$x + $w}]
          foreach term [spares::input_terms $master] {
            lappend pins [$inst findITerm $term]
          }
          if {[regexp {^SDF} $kind]} {
            # The clock pin is an input too, but it goes to the tree, not a tie.
            set clock [lindex $clocks [expr {$flop % [llength $clocks]}]]
            incr flop
            set clock_net [[$block findBTerm $clock] getNet]
            if {$clock_net eq "NULL"} {
              stage_failed "spares: clock port $clock has no net"
            }
            set clk_term [$inst findITerm CLK]
            set pins [lsearch -all -inline -not -exact $pins $clk_term]
            $clk_term connect $clock_net
          } else {
            # Flops stay free of dont_touch, because the tree builder stops
            # on a dont_touch flop.
            lappend protect $inst
          }
          incr cells
        }
      }
      # Tie cells after the group's cells, each taking pins_per_tie inputs
      set tie_index 0
      for {set i 0} {$i < [llength $pins]} {incr i $spares::pins_per_tie} {
        set tie_width [um [[$db findMaster ${spares::tie_kind}_$spares::suffix] getWidth]]
        if {$x + $tie_width > $x0 + $per_row} {
          set x $x0
          set y [expr {$y + $row}]
        }
        lassign [spares::new_tie $block "${group}_tie_$tie_index" "${group}_tielo_$tie_index" $x $y] tie net
        set x [expr {$x + $tie_width}]
        foreach iterm [lrange $pins $i [expr {$i + $spares::pins_per_tie - 1}]] {
          $iterm connect $net
        }
        lappend protect $tie $net
        incr tie_index
        incr cells
      }
      # Protected once connected: a dont_touch net takes no new pin.
      foreach object $protect {
        $object setDoNotTouch 1
      }
      puts [format "spares: %-22s at %7.2f %7.2f (centre %7.2f %7.2f), %d ties" \
        $group $x0 $y0 $cx $cy $tie_index]
      incr index
    }
  }
  puts "spares: $cells cells in groups of $width x $height um"
  return $cells
}
