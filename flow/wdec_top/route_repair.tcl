# ============================================================================
# route_repair.tcl -- timing on extracted wires, repaired where it misses
# ============================================================================
# The repair before detailed routing times global routes. On the routed
# wires a top can miss setup at SS or hold at FF by a few picoseconds, most
# often on a port path that hold repair has padded. This stage times the
# routed database on extracted wires and, where an end misses, runs the
# layout tool's repair on the routed database: repair on extracted wires,
# the changed nets routed again, and rounds that made it worse taken back.
# A top that meets both goes on unchanged, from a copy of the routed stage.

set timing_corners {SS FF}
source [file dirname [info script]]/setup.tcl

set repair_hook [env_or ROUTE_REPAIR_HOOK ""]
if {$repair_hook eq "" || ![file exists $repair_hook]} {
  stage_failed "no repair hook for the routed database: ROUTE_REPAIR_HOOK is '$repair_hook'"
}

# Slack aimed for, in ps: setup keeps 5 ps in hand for the sign-off
# extraction, which came out between 3 ps worse and 14 ps better than this
# one on the tops. Hold is repaired where it misses, since the repair before
# routing already padded it by 10 ps.
set route_setup_margin 5.0
set route_hold_margin  0.0

# ----------------------------------------------------------------------------
# Timing of the routed stage
# ----------------------------------------------------------------------------
proc routed_slacks {label} {
  set misses 0
  foreach corner $::timing_corners {
    set setup [worst_slack -max -scene $corner]
    set hold  [worst_slack -min -scene $corner]
    puts [format "%s %s: setup %.2f ps, hold %.2f ps" $label $corner $setup $hold]
    if {$setup < $::route_setup_margin || $hold < 0} {
      incr misses
    }
  }
  return $misses
}

read_stage_after_tree route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
if {[routed_slacks routed] == 0} {
  puts "routed timing met: the routed stage goes on unchanged"
  foreach extension {odb def} {
    file copy -force $build_dir/route.$extension $build_dir/route_repair.$extension
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
source $repair_hook
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set left [routed_slacks repaired]
puts "routed timing after the repair: $left corners short of the aim"
write_stage route_repair
