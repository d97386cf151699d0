# ============================================================================
# views.tcl -- abstract, timing model and parasitics of one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, the timing model of the fast corner takes the slow corner's clock
# to output, which hides hold misses at the top.
set timing_corners $::env(VIEW_CORNER)
source [file dirname [info script]]/setup.tcl

set corner    $timing_corners
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------
# The timing model would count the ports' driving cell into every arc, and
# the top adds its own drivers, so the model is written from the final
# constraints without set_driving_cell.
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
report_clock_latency
report_checks -path_delay min_max -format slack_only

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------
# These do not depend on the corner and are written with the slow one.
# The router's abstract is opened over the pins by abstract.py in the same
# stage, which writes the partition's one LEF beside it.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}_covered.lef
  write_verilog $views_dir/$design.v
  file copy -force $build_dir/final.sdc $views_dir/$design.sdc
}
