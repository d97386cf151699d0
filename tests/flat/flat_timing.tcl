# ============================================================================
# flat_timing.tcl -- timing and core_clk skew across the hierarchy
# ============================================================================

# One corner and one mode a session, from the project's root:
#   FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST
#   FLAT_PARTITION_SPEFS (INSTANCE=FILE ...) FLAT_SKEW_LIMIT_PS PLATFORM_DIR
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
set sdc_file          constraints/wdec_top_$mode.sdc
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

exit [expr {$failures > 0}]
