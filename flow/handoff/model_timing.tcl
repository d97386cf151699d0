# ============================================================================
# model_timing.tcl -- top timed on the partition models, boundary paths
# ============================================================================

# One corner a session, from the project's root, in the functional mode.
# MODEL_LISTED_LOG names a log of flat timing whose own boundary paths are
# timed here as well.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL model inputs: $name is not set"
    exit 1
  }
  return $default
}

set corner         [setting MODEL_CORNER]
set top_netlist    [setting MODEL_TOP_NETLIST]
set top_spef       [setting MODEL_TOP_SPEF]
set partition_lib  [setting MODEL_PARTITION_VIEWS]/wdec_partition_$corner.lib
set sdc_file       [setting MODEL_SDC constraints/wdec_top_func.sdc]
set path_count     [setting BOUNDARY_PATH_COUNT 10]
set listed_log     [setting MODEL_LISTED_LOG none]
set platform_dir   [setting PLATFORM_DIR]

set missing {}
foreach file [list $top_netlist $top_spef $partition_lib $sdc_file] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {$listed_log ne "none" && ![file readable $listed_log]} {
  lappend missing $listed_log
}
if {[llength $missing]} {
  puts "FAIL model inputs: missing [join $missing {, }]"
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
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $partition_lib

# ----------------------------------------------------------------------------
# Top on the models
# ----------------------------------------------------------------------------
read_verilog $top_netlist
link_design wdec_top
read_spef $top_spef

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

puts [format "model $corner worst slack: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------
source [file dirname [info script]]/boundary_paths.tcl
report_boundary_paths model $corner $path_count
if {$listed_log ne "none"} {
  time_listed_paths model $corner $listed_log
}
