# ============================================================================
# boundary_paths.tcl -- worst paths across the partition boundary
# ============================================================================

# The partition instances are cells of their timing model in the top's own
# timing and hierarchical instances in flat timing. Their pins are the
# boundary in both, so a path is named by its end outside the partitions and
# the partition pin that it crosses:
#   into      top register        partition input pin
#   out       partition output    top register's data pin
#   between   partition output    partition input pin
#   port_in   top input port      partition input pin
#   port_out  partition output    top output port
# Every path prints one line:
#   BOUNDARY VIEW CORNER CHECK CLASS own|listed SLACK FROM TO START END
# own for this view's worst paths, listed for a path named by the other
# view, and SLACK none where no such path is found. The port budgets count
# from the mean clock arrival at the registers that each view sees, which
# prints as
#   BUDGET VIEW CORNER CLOCK MEAN

set boundary_instances {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set boundary_classes   {into out between port_in port_out}

proc in_partition {name} {
  return [regexp {^u_partition_\d+(/|$)} $name]
}

proc pin_or_port {name} {
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  return $object
}

# Partition pins of one direction, the clock and the scan enable left out
proc boundary_pins {direction} {
  set pins {}
  foreach instance $::boundary_instances {
    foreach pin [get_pins $instance/* -filter "direction == $direction"] {
      if {[lindex [split [get_full_name $pin] /] end] ni {core_clk scan_en}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Pins of the top's own registers
proc top_registers {kind} {
  set pins {}
  foreach pin [all_registers -$kind] {
    if {![in_partition [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The partition pin on which a path leaves or enters a partition. In the
# models the path's own pin is that pin. In flat timing it is the
# hierarchical pin of the port net that the leaf pin inside is on.
proc crossing_pin {name} {
  set instance [get_full_name [get_cells -of_objects [get_pins $name]]]
  if {$instance in $::boundary_instances} {
    return $name
  }
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  if {[regexp {^(u_partition_\d+)/[^/]+$} $net -> instance]
      && [llength [get_pins -quiet $net]]} {
    return $net
  }
  return ?
}

# FROM and TO of a path of one class, START and END as timed
proc path_names {class path_end} {
  set pins [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set leave ""
  set enter ""
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set here [lindex $pins $index]
    set next [lindex $pins $index+1]
    set here_partition [lindex [split $here /] 0]
    set next_partition [lindex [split $next /] 0]
    if {[in_partition $here] && $next_partition ne $here_partition && $leave eq ""} {
      set leave [crossing_pin $here]
    }
    if {[in_partition $next] && $next_partition ne $here_partition} {
      set enter [crossing_pin $next]
    }
  }
  # The model's input pin is the endpoint itself. A crossing not found is
  # printed as ?, which the comparison refuses.
  if {$enter eq "" && [in_partition $end]} {
    set enter [crossing_pin $end]
  }
  foreach name {leave enter} {
    if {[set $name] eq ""} {
      set $name ?
    }
  }
  if {[llength [get_ports -quiet $start]] == 0} {
    set start_name [get_full_name [get_cells -of_objects [get_pins $start]]]
  } else {
    set start_name $start
  }
  switch $class {
    into - port_in   {set names [list $start_name $enter]}
    out - port_out   {set names [list $leave $end]}
    between          {set names [list $leave $enter]}
  }
  return [concat $names [list $start $end]]
}

# The path options of one class between the given ends. A partition input
# pin is an endpoint of the model, and a pin to pass in flat timing.
proc class_options {view class from to} {
  set enter [expr {$view eq "model" ? "-to" : "-through"}]
  switch $class {
    into - port_in   {return [list -from $from $enter $to]}
    out - port_out   {return [list -through $from -to $to]}
    between          {return [list -through $from $enter $to]}
  }
}

proc print_path {view corner check class source slack names} {
  if {$slack eq "none"} {
    set slack_text none
  } else {
    set slack_text [format %.1f $slack]
  }
  puts [join [list BOUNDARY $view $corner $check $class $source $slack_text {*}$names] " "]
}

# This view's worst paths of every class
proc report_boundary_paths {view corner count} {
  foreach clock {core_clk fabric_clk} {
    puts [format "BUDGET %s %s %s %.1f" $view $corner $clock [mean_clock_arrival $clock]]
  }
  set inputs  [boundary_pins input]
  set outputs [boundary_pins output]
  set ends_of(into)      [list [top_registers clock_pins] $inputs]
  set ends_of(out)       [list $outputs [top_registers data_pins]]
  set ends_of(between)   [list $outputs $inputs]
  set ends_of(port_in)   [list [all_inputs -no_clocks] $inputs]
  set ends_of(port_out)  [list $outputs [all_outputs]]
  foreach {check min_max} {setup max hold min} {
    foreach class $::boundary_classes {
      lassign $ends_of($class) from to
      set found {}
      foreach path_end [find_timing_paths -path_delay $min_max {*}[class_options $view $class $from $to] \
                          -group_path_count [expr {4 * $count}] -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_property $path_end slack] [path_names $class $path_end]]
      }
      set printed {}
      foreach entry [lsort -real -index 0 $found] {
        lassign $entry slack names
        set key [lrange $names 0 1]
        if {$key in $printed} {
          continue
        }
        lappend printed $key
        print_path $view $corner $check $class own $slack $names
        if {[llength $printed] == $count} {
          break
        }
      }
      if {[llength $printed] == 0} {
        puts "BOUNDARY $view $corner $check $class own none"
      }
    }
  }
}

# The other view's own paths, read from its log, timed in this view
proc time_listed_paths {view corner log} {
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set listed 0
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields tag other other_corner check class source slack from to
    if {$tag ne "BOUNDARY" || $other eq $view || $other_corner ne $corner || $source ne "own"
        || $slack eq "none"} {
      continue
    }
    incr listed
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set from_object [pin_or_port $from]
    if {[llength $from_object] == 0 && $class eq "into"} {
      set from_object [get_cells -quiet $from]
    }
    set to_object [pin_or_port $to]
    if {[llength $from_object] == 0 || [llength $to_object] == 0} {
      print_path $view $corner $check $class listed none [list $from $to - -]
      continue
    }
    set worst ""
    foreach path_end [find_timing_paths -path_delay $min_max \
                        {*}[class_options $view $class $from_object $to_object] \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [lrange [path_names $class $path_end] 2 3]]
      }
    }
    if {$worst eq ""} {
      print_path $view $corner $check $class listed none [list $from $to - -]
    } else {
      print_path $view $corner $check $class listed [lindex $worst 0] [concat $from $to [lindex $worst 1]]
    }
  }
  puts "BOUNDARY $view $corner listed $listed paths of $log"
}
