# ============================================================================
# check_spares.tcl -- the spare groups of a level against the plan
# ============================================================================

set block_name [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : "wdec_partition"}]
set here [file normalize [file dirname [info script]]]
source $here/../../flow/$block_name/setup.tcl
source $here/../../flow/common/spares.tcl
source $here/../../flow/$block_name/spares.tcl

set def_file [env_or SPARE_CHECK_DEF ""]
if {$def_file eq "" || ![file exists $def_file]} {
  puts "check_spares: FAIL (no DEF to check: '$def_file')"
  exit 1
}
read_def $def_file

# Spare cells that a change has taken into use
set used_file [env_or SPARE_USED ""]
set used [dict create]
if {$used_file ne ""} {
  if {![file exists $used_file]} {
    puts "check_spares: FAIL (no list of used spare cells: '$used_file')"
    exit 1
  }
  foreach line [split [read [set channel [open $used_file]]] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} {
      dict set used $line 0
    }
  }
  close $channel
  if {[dict size $used] == 0} {
    puts "check_spares: FAIL (no cell in $used_file)"
    exit 1
  }
}

set block [ord::get_db_block]
set failures {}

proc rule {name ok detail} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    lappend ::failures $name
  }
}

proc first {items} {
  return [join [lrange $items 0 3] ", "]
}

# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------
# Expected cells of one group by type, the tie cells included
set expected [dict create]
set pins 0
foreach {kind count} $spares::mix {
  dict incr expected $kind $count
  set master [[ord::get_db] findMaster ${kind}_$spares::suffix]
  set inputs [llength [spares::input_terms $master]]
  incr pins [expr {$count * $inputs}]
}
dict set expected $spares::tie_kind [expr {($pins + $spares::pins_per_tie - 1) / $spares::pins_per_tie}]
set group_size [tcl::mathop::+ {*}[dict values $expected]]

set planned {}
set group_cluster [dict create]
foreach {cluster patterns groups clocks} $spare_clusters {
  for {set i 0} {$i < $groups} {incr i} {
    lappend planned "${spares::prefix}${cluster}_$i"
    dict set group_cluster "${spares::prefix}${cluster}_$i" $cluster
  }
}

set found [dict create]
set members [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {![spares::is_spare $inst]} {
    continue
  }
  set name [spares::plain_name [$inst getName]]
  if {![regexp "^(${spares::prefix}\[a-z0-9\]+_\[0-9\]+)_" $name -> group] || $group ni $planned} {
    lappend strays $name
    continue
  }
  # The plan's threshold flavour is part of the type.
  set master_name [[$inst getMaster] getName]
  if {![string match "*_$spares::suffix" $master_name]} {
    lappend strays "$name as $master_name"
    continue
  }
  dict incr found "$group [spares::kind_of $master_name]"
  dict lappend members $group $inst
}
set bad {}
foreach group $planned {
  if {![dict exists $members $group]} {
    lappend bad "$group missing"
    continue
  }
  set kinds [dict keys $expected]
  dict for {key count} $found {
    if {[lindex $key 0] eq $group && [lindex $key 1] ni $kinds} {
      lappend kinds [lindex $key 1]
    }
  }
  foreach kind $kinds {
    set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
    set got  [expr {[dict exists $found "$group $kind"] ? [dict get $found "$group $kind"] : 0}]
    if {$want != $got} {
      lappend bad "$group has $got $kind, plan $want"
    }
  }
}
foreach name $strays {
  lappend bad "$name not in the plan"
}
set total [expr {[llength $planned] * $group_size}]
rule inventory [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] faults: [first $bad]" : "[llength $planned] groups of $group_size cells, $total cells"}]

# ----------------------------------------------------------------------------
# Ties, clocks and outputs
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port that a net reaches backwards through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "(no driver)"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return "(driven by [[$inst getMaster] getName] [$inst getName])"
    }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} {
      return "(open input on [$inst getName])"
    }
    set net $next
  }
  return "(deeper than 40 stages)"
}

set tie_faults {}
set use_faults {}
set joined 0
set clock_faults {}
set output_faults {}
set flops 0
set tied 0
foreach group $planned {
  if {![dict exists $members $group]} {
    continue
  }
  set cluster [dict get $group_cluster $group]
  set clocks [lindex $spare_clusters [expr {[lsearch -exact $spare_clusters $cluster] + 3}]]
  set flop 0
  foreach inst [lsort -command compare_names [dict get $members $group]] {
    set master [[$inst getMaster] getName]
    set kind [spares::kind_of $master]
    set name [spares::plain_name [$inst getName]]
    if {$kind eq $spares::tie_kind} {
      set net [[$inst findITerm L] getNet]
      if {$net eq "NULL"} {
        lappend tie_faults "$name drives nothing"
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![spares::is_spare [$iterm getInst]]} {
          lappend tie_faults "$name also ties [[$iterm getInst] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend tie_faults "$name reaches a port"
      }
      continue
    }
    set in_use [dict exists $used $name]
    if {$in_use} {
      dict set used $name 1
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$in_use && !([regexp {^SDF} $kind] && $pin eq "CLK")} {
        if {$net eq "NULL"} {
          lappend use_faults "$name/$pin open"
          continue
        }
        set driver [driver_of $net]
        if {[$iterm isOutputSignal]} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {$loads == 0} {
            lappend use_faults "$name/$pin drives nothing"
          }
        } elseif {$driver eq "" || [spares::kind_of [[[$driver getInst] getMaster] getName]] eq $spares::tie_kind} {
          lappend use_faults "$name/$pin on [$net getName], not joined"
        } else {
          incr joined
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {$loads > 0} {
            lappend output_faults "$name/$pin drives $loads loads on [$net getName]"
          }
        }
        continue
      }
      if {[regexp {^SDF} $kind] && $pin eq "CLK"} {
        set want [lindex $clocks [expr {$flop % [llength $clocks]}]]
        incr flop
        incr flops
        set source [expr {$net eq "NULL" ? "(open)" : [clock_source $net]}]
        if {$source ne $want} {
          lappend clock_faults "$name/CLK reaches $source, plan $want"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend tie_faults "$name/$pin open"
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || [spares::kind_of [[[$driver getInst] getMaster] getName]] ne $spares::tie_kind ||
          ![spares::is_spare [$driver getInst]]} {
        lappend tie_faults "$name/$pin on [$net getName], not on a spare tie cell"
      } else {
        incr tied
      }
    }
  }
}
rule ties [expr {[llength $tie_faults] == 0}] \
  [expr {[llength $tie_faults] ? "[llength $tie_faults] faults: [first $tie_faults]" : "$tied spare inputs on spare tie-low cells, nothing else on them"}]
rule clocks [expr {[llength $clock_faults] == 0 && $flops > 0}] \
  [expr {[llength $clock_faults] ? "[llength $clock_faults] faults: [first $clock_faults]" : "$flops spare flops, each on its planned clock"}]
rule outputs [expr {[llength $output_faults] == 0}] \
  [expr {[llength $output_faults] ? "[llength $output_faults] faults: [first $output_faults]" : "every spare output unloaded"}]

# Cells in use: each input off its tie and driven, each output loaded
if {$used_file ne ""} {
  dict for {name seen} $used {
    if {!$seen} {
      lappend use_faults "$name is not a spare cell of a planned group"
    }
  }
  rule used [expr {[llength $use_faults] == 0}] \
    [expr {[llength $use_faults] ? "[llength $use_faults] faults: [first $use_faults]" : "[dict size $used] listed cells in use, $joined inputs joined, outputs loaded"}]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# A group's cells stay together, and no cell stands in a keep-out.
set keep_outs [spares::keep_outs $macro_halo [spare_keep_out_bands]]
set place_faults {}
set centres {}
foreach group $planned {
  if {![dict exists $members $group]} {
    continue
  }
  set xs {}
  set ys {}
  foreach inst [dict get $members $group] {
    set box [$inst getBBox]
    set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend xs [lindex $cell 0] [lindex $cell 2]
    lappend ys [lindex $cell 1] [lindex $cell 3]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend place_faults "[$inst getName] [$inst getPlacementStatus]"
    }
    foreach k $keep_outs {
      lassign $k kx0 ky0 kx1 ky1
      lassign $cell x0 y0 x1 y1
      if {$x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001} {
        lappend place_faults "[spares::plain_name [$inst getName]] in keep-out $k"
        break
      }
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$x1 - $x0 > $spare_group_span_um || $y1 - $y0 > $spare_group_span_um} {
    lappend place_faults [format "%s spans %.1f x %.1f um" $group [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $group]
}
rule places [expr {[llength $place_faults] == 0}] \
  [expr {[llength $place_faults] ? "[llength $place_faults] faults: [first $place_faults]" : "[llength $centres] groups, each within $spare_group_span_um um, clear of halos, strips and bands"}]

foreach c $centres {
  puts [format "INFO  %-22s centre %7.2f %7.2f" [lindex $c 2] [lindex $c 0] [lindex $c 1]]
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
set reach_faults {}
set worst 0.0
foreach {cluster patterns groups clocks} $spare_clusters {
  set registers [spares::cluster_registers $patterns]
  if {[llength $registers] == 0} {
    lappend reach_faults "$cluster has no registers"
    continue
  }
  set far 0.0
  set far_name ""
  foreach r $registers {
    lassign $r x y name
    set near 1e30
    foreach c $centres {
      set near [expr {min($near, hypot($x - [lindex $c 0], $y - [lindex $c 1]))}]
    }
    if {$near > $far} {
      set far $near
      set far_name $name
    }
  }
  puts [format "INFO  reach %-10s %5d registers, farthest %.1f um (%s)" $cluster [llength $registers] $far $far_name]
  set worst [expr {max($worst, $far)}]
  if {$far > $spare_reach_um} {
    lappend reach_faults [format "%s %.1f um" $cluster $far]
  }
}
# Registers in no cluster count too: a change may touch any of them.
set registers [spares::cluster_registers {.}]
set far 0.0
set far_name ""
foreach r $registers {
  lassign $r x y name
  set near 1e30
  foreach c $centres {
    set near [expr {min($near, hypot($x - [lindex $c 0], $y - [lindex $c 1]))}]
  }
  if {$near > $far} {
    set far $near
    set far_name $name
  }
}
puts [format "INFO  reach %-10s %5d registers, farthest %.1f um (%s)" every [llength $registers] $far $far_name]
set worst [expr {max($worst, $far)}]
if {$far > $spare_reach_um} {
  lappend reach_faults [format "every register %.1f um" $far]
}
rule reach [expr {[llength $reach_faults] == 0 && [llength $centres] > 0}] \
  [expr {[llength $reach_faults] ? "beyond $spare_reach_um um: [first $reach_faults]" : [format "every register within %.1f um of a group (bound %s um)" $worst $spare_reach_um]}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "check_spares: FAIL ($block_name, $def_file): [join $failures {, }]"
  exit 1
}
puts "check_spares: PASS ($block_name, $def_file)"
