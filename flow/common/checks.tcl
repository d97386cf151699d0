# ============================================================================
# checks.tcl -- stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a query matches nothing, so the warnings of the
# read are caught and turned into a failure.
proc read_sdc_strict {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    stage_failed "$file: $message"
  }
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    stage_failed "$file: [join $warnings {; }]"
  }
}

# Scan inputs have no driver until the chains are stitched, so they are
# passed over while unstitched is set.
proc check_constraints {{unstitched 0}} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
      -loops -generated_clocks
  }
  set problems {}
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S} $line]} {
      set heading $line
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {$unstitched && [string match "*/SI" $item]} {
      continue
    }
    lappend problems "$heading $item"
  }
  if {[llength $problems]} {
    stage_failed "constraints: [llength $problems] items, first [lrange $problems 0 4]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      stage_failed "macro $name has orientation [$inst getOrient]"
    }
    if {![$inst isPlaced]} {
      stage_failed "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_failed "macro $name lies outside the core"
    }
  }
  foreach a $macros {
    set box_a [$a getBBox]
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        stage_failed "macros [$a getName] and [$b getName] overlap"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    stage_failed "[llength $missing] supply pins unconnected, first [lrange $missing 0 4]"
  }
}

proc check_grid {nets} {
  foreach net $nets {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} message]
    set log [utl::teeStringEnd]
    if {$failed || [regexp {\[(?:WARNING|ERROR) PSM-[0-9]+\]} $log]} {
      stage_failed "power grid of $net: $message [string range $log 0 400]"
    }
  }
}

proc check_legal_placement {} {
  if {[catch {check_placement -verbose} message]} {
    stage_failed "placement: $message"
  }
}
