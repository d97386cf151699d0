# ============================================================================
# setup.tcl -- libraries, outline and settings of wdec_partition
# ============================================================================

set flow_dir     [file normalize [file dirname [info script]]]
set project_dir  [file normalize $flow_dir/../..]

source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scan.tcl

set design       wdec_partition
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir    [env_or PARTITION_BUILD_DIR $project_dir/build/$design]
set sdc_file     [env_or PARTITION_FUNC_SDC constraints/${design}_func.sdc]

set_thread_count [env_or THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set macro_masters {fakeram7_256x32 fakeregfile_128x64}
# Synthesis maps to RVT and LVT. A speed grade may add SLVT, which only the
# layout's repair takes, on paths that miss.
set threshold_flavours [env_or PARTITION_VT {RVT LVT}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

set lib_dir $platform_dir/lib/NLDM

proc corner_libraries {corner} {
  set files {}
  foreach vt $::threshold_flavours {
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

# Stages up to placement time the slow corner alone. Later stages name their
# corners in timing_corners before sourcing this file. The macros have a
# typical view only, which serves every corner.
if {![info exists timing_corners]} {
  set timing_corners SS
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_libraries $timing_corners] {
    read_liberty $file
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Synthesis with SYMBOL_QUEUE_DEPTH = 48 gave 3150 um2 of standard cells
# beside 3090 um2 of macros. At 52% utilization the core needs 12000 um2,
# which at the planned aspect of 134 to 87 is 135.6 x 88.6 um. The width is a multiple of 0.432 um
# (sites and M5 tracks) and the height of 2.16 um (rows and M4 tracks).
# A derivative gives its own outline and utilization target.
lassign [env_or PARTITION_OUTLINE {135.648 88.56}] outline_width outline_height
set target_utilization [env_or PARTITION_UTILIZATION 0.52]

source $flow_dir/bus_bands.tcl

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set site           asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25.0
set macro_halo     1.08
set pin_layer      M5
set signal_layers  M2-M6
set clock_layers   M4-M6
set macro_grid_y   2.16
set site_width     0.054

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Each fakeram input needs room for about five hold buffers beside its pins,
# so a strip along the pin edge is kept at half density.
set pin_strip_width   3.0
set pin_strip_density 50

set scan_chains {core_clk {0 1 2 3}}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc_strict $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  keep_slvt_out
}

# Behind the clock tree the port budgets count from the registers' mean clock
# arrival, which the constraints can find only once the tree is timed.
proc read_stage_after_tree {name} {
  read_stage $name
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc_strict $::sdc_file
}
