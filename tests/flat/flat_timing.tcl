# ============================================================================
# flat_timing.tcl -- timing and core_clk skew across the hierarchy
# ============================================================================

# One corner and one mode a session, from the project's root:
#   FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST
#   FLAT_PARTITION_SPEFS (INSTANCE=FILE ...) FLAT_SKEW_LIMIT_PS FLAT_SDC_DIR,
#   or FLAT_SDC_FUNC and FLAT_SDC_SHIFT for a mode's own file
#   PLATFORM_DIR, and FLAT_MODEL_LOG for the boundary paths of the top timed
#   on the partition models
# Each item prints one PASS or FAIL line. A missing input or a net left
# without parasitics fails the session, because the timing would be
# optimistic.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail inputs "$name is not set"
  }
  return $default
}

set failures 0
proc pass {item text} {
  puts "PASS flat $::corner/$::mode $item: $text"
}
proc fail {item text} {
  puts "FAIL flat $::corner/$::mode $item: $text"
  incr ::failures
}

set corner [setting FLAT_CORNER SS]
set mode   [setting FLAT_MODE func]

set top_netlist       [setting FLAT_TOP_NETLIST]
set top_spef          [setting FLAT_TOP_SPEF]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set partition_spefs   [setting FLAT_PARTITION_SPEFS]
set skew_limit        [setting FLAT_SKEW_LIMIT_PS 100]
set platform_dir      [setting PLATFORM_DIR]
set sdc_file          [setting FLAT_SDC_[string toupper $mode] \
                        [setting FLAT_SDC_DIR constraints]/wdec_top_$mode.sdc]
set instances         {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set missing {}
foreach file [list $top_netlist $top_spef $partition_netlist $sdc_file] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
array set spef_of {}
foreach entry $partition_spefs {
  lassign [split $entry =] instance file
  set spef_of($instance) $file
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach instance $instances {
  if {![info exists spef_of($instance)]} {
    lappend missing "parasitics of $instance"
  }
}
if {[llength $missing]} {
  fail inputs "missing [join $missing {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Flat design and parasitics
# ----------------------------------------------------------------------------
read_verilog $partition_netlist
read_verilog $top_netlist
link_design wdec_top

read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $spef_of($instance)
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Every driver with a load must carry parasitics. Unread outputs of the
# memories and spare tie outputs drive no net and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail parasitics "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
} else {
  pass parasitics "every loaded driver annotated"
}

# ----------------------------------------------------------------------------
# Scan enable in shift mode
# ----------------------------------------------------------------------------
# The clock gate's only rising CLK to GCLK arc is its unconditional one, and
# sta drops that arc once a conditional falling arc is known to be enabled,
# as it is with SE held at 1. Every register behind a gate would then go
# untimed. scan_en is therefore held at the loads of its buffer tree, and the
# gates' SE pins are left free. The rising edge then takes the same arc as in
# the transparent gate, the falling edge the worst of all three, and the
# gates' enable checks are timed in addition.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set held_pins {}
  set free_gates 0
  set nets [list [get_nets scan_en]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical]} {
        lappend nets [get_nets [get_full_name $pin]]
      } elseif {[get_property $cell is_buffer]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $cell is_clock_gate]} {
        incr free_gates
      } else {
        lappend held_pins $pin
      }
    }
  }
  set_case_analysis 1 $held_pins
  puts "scan_en held at [llength $held_pins] pins, free at $free_gates clock gates"
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
foreach {item min_max} {setup max hold min} {
  set slack [worst_slack -$min_max]
  set line [format "worst slack %.1f ps" $slack]
  if {$slack < 0} {
    fail $item "$line, [format %.1f [total_negative_slack -$min_max]] ps total"
    report_checks -path_delay $min_max -group_path_count 5 -format full_clock_expanded
  } else {
    pass $item $line
  }
}

# Worst endpoints of every path group together
set worst_path_count [setting FLAT_WORST_PATHS 10]
foreach {item min_max} {setup max hold min} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $worst_path_count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 $worst_path_count-1] {
    lassign $path slack start end
    puts [format "PATH flat %s/%s %s %.1f ps: %s -> %s" $corner $mode $item $slack $start $end]
  }
}

# ----------------------------------------------------------------------------
# Registers clocked and timed
# ----------------------------------------------------------------------------
# Every flip-flop and memory samples on the rising edge, so a register is
# clocked when a rising edge arrives at each of its pins that carry a clock.
# It is timed when it is clocked and none of its pins is an unconstrained
# endpoint. sta gives a pin that no rising edge reaches an infinite arrival.
with_output_to_variable unconstrained_report {check_setup -verbose -unconstrained_endpoints}
array set unconstrained {}
set unconstrained_ports {}
set unconstrained_count 0
set listed_count 0
foreach line [split $unconstrained_report "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $name -> unconstrained_count]} {
    continue
  }
  incr listed_count
  if {[llength [get_pins -quiet $name]]} {
    set unconstrained([get_full_name [get_cells -of_objects [get_pins $name]]]) $name
  } elseif {[llength [get_ports -quiet $name]]} {
    lappend unconstrained_ports $name
  } else {
    fail registers "unparsed line of check_setup: $line"
  }
}
if {$listed_count != $unconstrained_count} {
  fail registers "check_setup counts $unconstrained_count unconstrained endpoints and lists $listed_count"
}

set registers    [all_registers]
set untimed      {}
set memories     0
set registers_in_partitions 0
foreach cell $registers {
  set name [get_full_name $cell]
  if {[string match fake* [get_property $cell ref_name]]} {
    incr memories
  }
  if {[string match u_partition_* $name]} {
    incr registers_in_partitions
  }
  set clock_pins 0
  set rising 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      incr clock_pins
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {[string is double -strict $late] && [string is double -strict $early]
          && abs($late) < 1e6 && abs($early) < 1e6} {
        incr rising
      }
    }
  }
  if {$clock_pins == 0 || $rising < $clock_pins} {
    lappend untimed "$name (unclocked)"
  } elseif {[info exists unconstrained($name)]} {
    lappend untimed "$name (unconstrained $unconstrained($name))"
  }
}

set total [llength $registers]
set timed [expr {$total - [llength $untimed]}]
set line [format "%d of %d registers timed (%d in partitions, %d memories among them), %d unconstrained ports" \
  $timed $total $registers_in_partitions $memories [llength $unconstrained_ports]]
if {$total == 0 || [llength $untimed] || [llength $unconstrained_ports]} {
  set untimed_file [file join [setting FLAT_BUILD build/flat] untimed_${corner}_$mode.txt]
  file mkdir [file dirname $untimed_file]
  set channel [open $untimed_file w]
  puts $channel [join [concat $untimed $unconstrained_ports] "\n"]
  close $channel
  fail registers "$line, first [lindex [concat $untimed $unconstrained_ports] 0], list in $untimed_file"
} else {
  pass registers $line
}

# ----------------------------------------------------------------------------
# core_clk skew over every register of the top and the partitions
# ----------------------------------------------------------------------------
# Each register counts at the middle of its early and late arrival, so the
# derates do not widen the spread. Memories and clock gates are no registers.
# The arrivals are written to a file, since sta's report of an arrival does
# not reach a Tcl variable.
set arrival_file [file join [setting FLAT_BUILD build/flat] arrivals_${corner}_$mode.txt]
file mkdir [file dirname $arrival_file]
sta::redirect_file_begin $arrival_file
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $master] || [string match ICG* $master]} {
    continue
  }
  sta::report_line "PIN [get_full_name $pin]"
  report_arrival $pin
}
sta::redirect_file_end

set arrivals {}
set channel [open $arrival_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^PIN (.*)$} $line -> name]} {
    continue
  }
  if {[regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
    lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
  }
}
close $channel
set partition_registers [llength [lsearch -all -glob -index 1 $arrivals u_partition_*]]
if {$partition_registers == 0 || $partition_registers == [llength $arrivals]} {
  fail skew "registers of only one level found ([llength $arrivals], $partition_registers in partitions)"
} else {
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set line [format "%.1f ps over %d registers (%d in partitions), %.1f ps at %s to %.1f ps at %s, limit %s ps" \
    $skew [llength $arrivals] $partition_registers $earliest $earliest_pin $latest $latest_pin $skew_limit]
  if {$skew > $skew_limit} {
    fail skew $line
  } else {
    pass skew $line
  }
}
report_clock_skew

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------
# Functional mode only, which is the mode of the partition models.
if {$mode eq "func"} {
  source flow/handoff/boundary_paths.tcl
  report_boundary_paths flat $corner [setting BOUNDARY_PATH_COUNT 10]
  set model_log [setting FLAT_MODEL_LOG none]
  if {$model_log ne "none"} {
    if {[file readable $model_log]} {
      time_listed_paths flat $corner $model_log
    } else {
      fail boundary "no model log $model_log"
    }
  }
}

exit [expr {$failures > 0}]
