# ============================================================================
# setup.tcl -- libraries, inputs and settings of wdec_top
# ============================================================================

set flow_dir     [file normalize [file dirname [info script]]]
set project_dir  [file normalize $flow_dir/../..]

source $project_dir/flow/common/stage.tcl
source $project_dir/flow/common/checks.tcl
source $project_dir/flow/common/scan.tcl

set design       wdec_top
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir    [env_or TOP_BUILD_DIR $project_dir/build/$design]
set sdc_file     [env_or TOP_SDC constraints/${design}_func.sdc]

set_thread_count [env_or THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set partition_cell  wdec_partition
set partition_lef   [env_or PARTITION_LEF $project_dir/build/$partition_cell/views/$partition_cell.lef]
set partition_views [env_or PARTITION_VIEWS $project_dir/build/$partition_cell/views]
set macro_masters   {fakeram_256x64 fakeregfile_64x64}
# Synthesis maps to RVT and LVT. A speed grade may add SLVT, which only the
# layout's repair takes, on paths that miss.
set threshold_flavours [env_or TOP_VT {RVT LVT}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $partition_lef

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
  lappend files $::partition_views/${::partition_cell}_${corner}.lib
  return $files
}

# Stages up to placement time the slow corner alone, and the drop analysis
# the typical one. Later stages name their corners in timing_corners before
# sourcing this file. Each corner reads the partition's timing model of that
# corner, and the macros' typical view serves every corner.
if {![info exists timing_corners]} {
  set timing_corners [env_or CORNER SS]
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
# The die follows the partition abstract: two columns with the channel
# between them, and a 5:4 die whose height leaves the spine between the rows.
set channel_width  12.0
set die_aspect     1.25
set macro_halo     1.08

# The activation bus bands, in the partition's own coordinates
source $project_dir/flow/wdec_partition/bus_bands.tcl

# Partition pins are on M5, so the east column starts on an M5 track. Rows,
# sites, M4 tracks and the M5 straps meet every 2.16 um, where the macros'
# pins stay on track and no strap ends half over a pin.
set pin_grid_x     0.048
set row_height     0.270
set site_width     0.054
set macro_grid     2.160

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set site           asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25.0
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# Two core chains and one fabric chain of the top's own flops; the partition
# chains pass through in the netlist.
set scan_chains {core_clk {16 17} fabric_clk {18}}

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
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc_strict $::sdc_file
  set_propagated_clock [all_clocks]
}
