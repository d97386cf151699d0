# ============================================================================
# synth.tcl -- gatesyn synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl TOP SDC OUT_DIR SOURCES..

lassign $argv top sdc out_dir
set sources [lrange $argv 3 end]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set_thread_count [env_or THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, RVT first for the time unit, then LVT. SLVT is added only when
# SYNTH_VT names it, because its share of cells is capped.
set threshold_flavours [env_or SYNTH_VT {RVT LVT}]
set macros {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

foreach vt $threshold_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $threshold_flavours {
  set tag [string map {VT ""} $vt]
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Scan flops are swapped in after the floorplan, so every flop must have a
# scan twin: DFFHQx4, DFFLQx4 and the set/reset flop have none. The smallest
# drive strengths stay out to ease routing, as on the platform.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names, values and polarity, so that the netlist can be
# proved register by register against the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module [env_or SYNTH_KEEP {}] {
  set_keep_hierarchy -ports $module
}

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort [env_or SYNTH_EFFORT high] -stages $out_dir/stages

report_results              > $out_dir/results.rpt
report_cell_usage           > $out_dir/cell_usage.rpt
report_design_area          > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v
