#!/usr/bin/env bash
# ============================================================================
# check_xsim.sh -- four-state run of the top's RTL
# ============================================================================

set -u
here=$(dirname "$0")
out=build/checks/xsim
simulate=
testbench=$here/xsim_tb.sv
case_name=tests/cases/basic
seed=1
sources=()

# Options, then the RTL files
# The simulator command is given by make and takes the file list, the top,
# the seed and the log as $1 to $4.
while [ $# -gt 0 ]; do
  case $1 in
    --out)       out=$2; shift 2 ;;
    --simulate)  simulate=$2; shift 2 ;;
    --testbench) testbench=$2; shift 2 ;;
    --case)      case_name=$2; shift 2 ;;
    --seed)      seed=$2; shift 2 ;;
    --*)         echo "FAIL check-xsim wdec_top: unknown option $1"; exit 1 ;;
    *)           sources+=("$1"); shift ;;
  esac
done

# Inputs present
if [ -z "$simulate" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "FAIL check-xsim wdec_top: no simulator command or no RTL given"
  exit 1
fi
directories=$(for source in "${sources[@]}"; do dirname "$source"; done | awk '!seen[$0]++' | paste -sd ' ')
checked="${#sources[@]} RTL files in $directories, testbench $testbench"
for source in "${sources[@]}" "$testbench"; do
  if [ ! -f "$source" ]; then
    echo "FAIL check-xsim wdec_top: $source missing, $checked"
    exit 1
  fi
done

# Four-state run
start=$SECONDS
rm -rf "$out"
mkdir -p "$out"
printf '%s\n' "${sources[@]}" "$testbench" "+case=$case_name" > "$out/files.f"
if bash -c "$simulate" simulate "$out/files.f" "$(basename "$testbench" .sv)" "$seed" "$out/sim.log" &&
    grep -q '^XSIM PASS' "$out/sim.log"; then
  echo "PASS check-xsim wdec_top: $(grep -m1 'cycles checked' "$out/sim.log"), $checked, $((SECONDS - start)) s"
else
  reason=$(grep -m1 -o -e 'XSIM FAIL.*' -e '.*rror.*' "$out/sim.log" || echo 'no result')
  echo "FAIL check-xsim wdec_top: $reason, $checked, see $out/sim.log"
  exit 1
fi
