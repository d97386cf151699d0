#!/usr/bin/env bash
# ============================================================================
# signoff.sh -- full sign-off of every level and the project's own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
rm -f build/signoff/*.result

# Each step writes its log and a result line. The release, the speed grade,
# the compact derivative and the spare base do not depend on each other's
# sign-off and run side by side.
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > build/signoff/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/signoff/$name.result
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee build/signoff/$name.result
  fi
}

# Options of every sign-off run, from make signoff SIGNOFF_FLAGS=...; after
# a change that moves the recorded figures, --record writes them to
# runs/signoff.csv in place of comparing them
flags=${SIGNOFF_FLAGS:-}

# Three top sign-offs side by side overloaded 15 cores, and the timing
# audit of two of them ran past its time-out. Each sign-off run therefore
# takes one of two slots, and waits while both are held.
slot() {
  local fd number status
  while true; do
    for number in 1 2; do
      exec {fd}> build/signoff/slot$number.lock
      if flock -n "$fd"; then
        "$@"
        status=$?
        exec {fd}>&-
        return $status
      fi
      exec {fd}>&-
    done
    sleep 20
  done
}

# The two abstracts and layouts of a release in the hand-off folder
handoff_levels() {
  local folder=$1 level
  for level in wdec_partition wdec_top; do
    echo -n "$folder/$level=$folder/$level/$level.lef,$folder/$level/$level.gds "
  done
}

release() {
  # The partition first: the levels check of each top reads its run
  run wdec_partition slot signoff run signoff/wdec_partition.toml $flags
  run wdec_top slot signoff run signoff/wdec_top.toml $flags
  run wdec_top_eco slot signoff run signoff/wdec_top_eco.toml $flags

  # Checks that the sign-off command does not make, on the release 1.0 top
  run check_scan make check-scan
  run check_xsim make check-xsim
  run check_slvt make check-slvt
  run check_flat make check-flat
  run check_spacing make check-spacing
  run check_abstract make check-abstract

  # The same on the ECO'd top, with the patched RTL for the four-state run
  local eco=build/wdec_top_eco
  local eco_source=build/eco/source
  run eco_check_scan make check-scan SCAN_TOP_NETLIST=$eco/final.v CHECK_BUILD=build/checks_eco
  run eco_check_xsim make check-xsim CHECK_BUILD=build/checks_eco \
    XSIM_RTL="$(ls $eco_source/rtl/*.sv $eco_source/rtl/models/*.sv | tr '\n' ' ')" \
    XSIM_TB=$eco_source/tests/xsim/xsim_tb.sv
  run eco_check_slvt make check-slvt SLVT_TOP_VIEW=$eco/final.def
  run eco_check_flat make check-flat FLAT_TOP_NETLIST=$eco/final.v FLAT_TOP_SPEF=$eco/final.spef \
    FLAT_BUILD=build/flat_eco
  run eco_check_spacing make check-spacing CHECK_BUILD=build/checks_eco SPACING_LEVELS=wdec_top_eco=$eco/final.gds
  run eco_check_abstract make check-abstract CHECK_BUILD=build/checks_eco \
    ABSTRACT_LEVELS="wdec_top_eco=$eco/views/wdec_top.lef,$eco/final.gds $(handoff_levels build/handoff)"

  # Drop by instance on both tops, and the maps of the ECO'd top
  run ir_instances make ir-instances
  run eco_ir_instances make ir-instances IR_TOP_RUN=build/signoff/wdec_top_eco
  run eco_ir_maps make ir-maps IR_TOP_RUN=build/signoff/wdec_top_eco
}

grade() {
  local partition=build/wdec_partition_1200
  local top=build/wdec_top_1200
  local source=build/eco/source

  run wdec_partition_1200 slot signoff run signoff/wdec_partition_1200.toml $flags
  run wdec_top_1200 slot signoff run signoff/wdec_top_1200.toml $flags

  # The grade's function is release 1.1's, so the four-state run takes the
  # patched RTL. Flat timing reads the grade's functional constraints.
  run grade_check_scan make check-scan SCAN_PARTITION_NETLIST=$partition/final.v \
    SCAN_TOP_NETLIST=$top/final.v CHECK_BUILD=build/checks_1200
  run grade_check_xsim make check-xsim CHECK_BUILD=build/checks_1200 \
    XSIM_RTL="$(ls $source/rtl/*.sv $source/rtl/models/*.sv | tr '\n' ' ')" \
    XSIM_TB=$source/tests/xsim/xsim_tb.sv
  run grade_check_slvt make check-slvt SLVT_PARTITION_VIEW=$partition/final.def SLVT_TOP_VIEW=$top/final.def
  run grade_check_flat make check-flat FLAT_TOP_NETLIST=$top/final.v FLAT_TOP_SPEF=$top/final.spef \
    FLAT_PARTITION_NETLIST=$partition/final.v FLAT_PARTITION_SPEF=$partition/views/wdec_partition_SS.spef \
    FLAT_SDC_FUNC=constraints/wdec_top_1200_func.sdc FLAT_BUILD=build/flat_1200
  run grade_check_spacing make check-spacing CHECK_BUILD=build/checks_1200 \
    SPACING_LEVELS="wdec_partition_1200=$partition/final.gds wdec_top_1200=$top/final.gds"
  run grade_check_abstract make check-abstract CHECK_BUILD=build/checks_1200 \
    ABSTRACT_LEVELS="wdec_partition_1200=$partition/views/wdec_partition.lef,$partition/final.gds \
      wdec_top_1200=$top/views/wdec_top.lef,$top/final.gds $(handoff_levels build/handoff/grade_1200)"

  # Drop by instance at 1.25 times the grade's virus power, and its maps
  local ir_runs="IR_TOP_RUN=build/signoff/wdec_top_1200 IR_PARTITION_RUN=build/signoff/wdec_partition_1200"
  run grade_ir_instances make ir-instances $ir_runs
  run grade_ir_maps make ir-maps $ir_runs IR_IMAGES=doc/images/grade_1200
}

compact() {
  local partition=build/wdec_partition_compact
  local top=build/wdec_top_compact
  local source=build/eco/source

  run wdec_partition_compact slot signoff run signoff/wdec_partition_compact.toml $flags
  run wdec_top_compact slot signoff run signoff/wdec_top_compact.toml $flags

  # The derivative's function is release 1.1's, at the release's clock
  run compact_check_scan make check-scan SCAN_PARTITION_NETLIST=$partition/final.v \
    SCAN_TOP_NETLIST=$top/final.v CHECK_BUILD=build/checks_compact
  run compact_check_xsim make check-xsim CHECK_BUILD=build/checks_compact \
    XSIM_RTL="$(ls $source/rtl/*.sv $source/rtl/models/*.sv | tr '\n' ' ')" \
    XSIM_TB=$source/tests/xsim/xsim_tb.sv
  run compact_check_slvt make check-slvt SLVT_PARTITION_VIEW=$partition/final.def SLVT_TOP_VIEW=$top/final.def
  run compact_check_flat make check-flat FLAT_TOP_NETLIST=$top/final.v FLAT_TOP_SPEF=$top/final.spef \
    FLAT_PARTITION_NETLIST=$partition/final.v FLAT_PARTITION_SPEF=$partition/views/wdec_partition_SS.spef \
    FLAT_BUILD=build/flat_compact
  run compact_check_spacing make check-spacing CHECK_BUILD=build/checks_compact \
    SPACING_LEVELS="wdec_partition_compact=$partition/final.gds wdec_top_compact=$top/final.gds"
  run compact_check_abstract make check-abstract CHECK_BUILD=build/checks_compact \
    ABSTRACT_LEVELS="wdec_partition_compact=$partition/views/wdec_partition.lef,$partition/final.gds \
      wdec_top_compact=$top/views/wdec_top.lef,$top/final.gds $(handoff_levels build/handoff/compact)"

  # Drop by instance at 1.25 times the virus power, and its maps
  local ir_runs="IR_TOP_RUN=build/signoff/wdec_top_compact IR_PARTITION_RUN=build/signoff/wdec_partition_compact"
  run compact_ir_instances make ir-instances $ir_runs
  run compact_ir_maps make ir-maps $ir_runs IR_IMAGES=doc/images/compact
}

spare() {
  local partition=build/wdec_partition_spare
  local top=build/wdec_top_spare
  local source=build/eco/source

  run wdec_partition_spare slot signoff run signoff/wdec_partition_spare.toml $flags
  run wdec_top_spare slot signoff run signoff/wdec_top_spare.toml $flags

  # The spare base's function is release 1.1's. Its spare flops stand off
  # the chains, and its spare groups are held to the plan on both levels.
  run spare_check_scan make check-scan SCAN_PARTITION_NETLIST=$partition/final.v \
    SCAN_TOP_NETLIST=$top/final.v SCAN_SPARES=spare_ CHECK_BUILD=build/checks_spare
  run spare_check_xsim make check-xsim CHECK_BUILD=build/checks_spare \
    XSIM_RTL="$(ls $source/rtl/*.sv $source/rtl/models/*.sv | tr '\n' ' ')" \
    XSIM_TB=$source/tests/xsim/xsim_tb.sv
  run spare_check_slvt make check-slvt SLVT_PARTITION_VIEW=$partition/final.def SLVT_TOP_VIEW=$top/final.def
  run spare_check_flat make check-flat FLAT_TOP_NETLIST=$top/final.v FLAT_TOP_SPEF=$top/final.spef \
    FLAT_PARTITION_NETLIST=$partition/final.v FLAT_PARTITION_SPEF=$partition/views/wdec_partition_SS.spef \
    FLAT_BUILD=build/flat_spare
  run spare_check_spacing make check-spacing CHECK_BUILD=build/checks_spare \
    SPACING_LEVELS="wdec_partition_spare=$partition/final.gds wdec_top_spare=$top/final.gds"
  run spare_check_abstract make check-abstract CHECK_BUILD=build/checks_spare \
    ABSTRACT_LEVELS="wdec_partition_spare=$partition/views/wdec_partition.lef,$partition/final.gds \
      wdec_top_spare=$top/views/wdec_top.lef,$top/final.gds $(handoff_levels build/handoff/spare)"
  run spare_check_groups make spare-check

  # Drop by instance at 1.25 times the virus power, and its maps
  local ir_runs="IR_TOP_RUN=build/signoff/wdec_top_spare IR_PARTITION_RUN=build/signoff/wdec_partition_spare"
  run spare_ir_instances make ir-instances $ir_runs
  run spare_ir_maps make ir-maps $ir_runs IR_IMAGES=doc/images/spare
}

# The repaired top of release 1.6 on the spare base partition. Its levels
# check reads the spare base partition's run, so it waits for that run's
# result.
repair() {
  local partition=build/wdec_partition_spare
  local top=build/wdec_top_repair
  local source=build/repair/source

  while [ ! -f build/signoff/wdec_partition_spare.result ]; do
    sleep 30
  done
  run wdec_top_repair slot signoff run signoff/wdec_top_repair.toml $flags

  # The top places its own spare groups, whose flops stand off the chains.
  # The four-state run takes the thrice-patched RTL.
  run repair_check_scan make check-scan SCAN_PARTITION_NETLIST=$partition/final.v \
    SCAN_TOP_NETLIST=$top/final.v SCAN_SPARES=spare_ CHECK_BUILD=build/checks_repair
  run repair_check_xsim make check-xsim CHECK_BUILD=build/checks_repair \
    XSIM_RTL="$(ls $source/rtl/*.sv $source/rtl/models/*.sv | tr '\n' ' ')" \
    XSIM_TB=$source/tests/xsim/xsim_tb.sv
  run repair_check_slvt make check-slvt SLVT_PARTITION_VIEW=$partition/final.def SLVT_TOP_VIEW=$top/final.def
  run repair_check_flat make check-flat FLAT_TOP_NETLIST=$top/final.v FLAT_TOP_SPEF=$top/final.spef \
    FLAT_PARTITION_NETLIST=$partition/final.v FLAT_PARTITION_SPEF=$partition/views/wdec_partition_SS.spef \
    FLAT_BUILD=build/flat_repair
  run repair_check_spacing make check-spacing CHECK_BUILD=build/checks_repair SPACING_LEVELS=wdec_top_repair=$top/final.gds
  run repair_check_abstract make check-abstract CHECK_BUILD=build/checks_repair \
    ABSTRACT_LEVELS="wdec_top_repair=$top/views/wdec_top.lef,$top/final.gds $(handoff_levels build/handoff/repair)"
  run repair_check_groups make repair-spare-check

  local ir_runs="IR_TOP_RUN=build/signoff/wdec_top_repair IR_PARTITION_RUN=build/signoff/wdec_partition_spare"
  run repair_ir_instances make ir-instances $ir_runs
  run repair_ir_maps make ir-maps $ir_runs IR_IMAGES=doc/images/repair
}

release > build/signoff/release.out 2>&1 &
grade > build/signoff/grade.out 2>&1 &
compact > build/signoff/compact.out 2>&1 &
spare > build/signoff/spare.out 2>&1 &
repair > build/signoff/repair.out 2>&1 &
wait
cat build/signoff/release.out build/signoff/grade.out build/signoff/compact.out build/signoff/spare.out \
  build/signoff/repair.out

# Every step of both sequences must leave a passing result
steps=(wdec_partition wdec_top wdec_top_eco check_scan check_xsim check_slvt check_flat check_spacing
       check_abstract eco_check_scan eco_check_xsim eco_check_slvt eco_check_flat eco_check_spacing
       eco_check_abstract ir_instances eco_ir_instances eco_ir_maps wdec_partition_1200 wdec_top_1200
       grade_check_scan grade_check_xsim grade_check_slvt grade_check_flat grade_check_spacing
       grade_check_abstract grade_ir_instances grade_ir_maps wdec_partition_compact wdec_top_compact
       compact_check_scan compact_check_xsim compact_check_slvt compact_check_flat compact_check_spacing
       compact_check_abstract compact_ir_instances compact_ir_maps wdec_partition_spare wdec_top_spare
       spare_check_scan spare_check_xsim spare_check_slvt spare_check_flat spare_check_spacing
       spare_check_abstract spare_check_groups spare_ir_instances spare_ir_maps wdec_top_repair
       repair_check_scan repair_check_xsim repair_check_slvt repair_check_flat repair_check_spacing
       repair_check_abstract repair_check_groups repair_ir_instances repair_ir_maps)
failed=()
for name in "${steps[@]}"; do
  if ! grep -qs '^PASS' build/signoff/$name.result; then
    failed+=("$name")
  fi
done

echo
for name in "${failed[@]}"; do
  echo "failed: $name"
  tail -15 build/signoff/$name.log 2>/dev/null || echo "  no log: the step did not run"
done
echo "$(( ${#steps[@]} - ${#failed[@]} )) of ${#steps[@]} steps passed"
[ ${#failed[@]} -eq 0 ]
