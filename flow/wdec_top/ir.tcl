# ============================================================================
# ir.tcl -- static drop of the top grid from the bumps
# ============================================================================

set ::env(CORNER) TT
source [file dirname [info script]]/setup.tcl

read_db $build_dir/place.odb
read_sdc [env_or TOP_SDC $project_dir/constraints/wdec_top_func.sdc]
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
# Every macro draws its stated figure at full rate in place of its Liberty
# power. The partitions draw the planned estimate until their own run gives
# a figure.
set supply_volts     [env_or SUPPLY_VOLTS 0.7]
set partition_power  [expr {[env_or PARTITION_POWER_MW 30.0] * 1e-3}]
set macro_power(fakeram_256x64)    2.5e-3
set macro_power(fakeregfile_64x64) 2.0e-3

foreach inst [instances_of $partition_cell] {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
}
foreach master [array names macro_power] {
  foreach inst [instances_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power($master)
  }
}

set_power_activity -global -activity [env_or LOGIC_ACTIVITY 0.2]
report_power > $build_dir/ir_power.rpt

# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc \
    -voltage_file $build_dir/ir_$net.csv -error_file $build_dir/ir_$net.errors
}
