#!/usr/bin/env bash
# ============================================================================
# check_scan.sh -- scan shift through every chain of a level
# ============================================================================

set -u
here=$(dirname "$0")
python=python3
out=build/checks/scan
simulate=
models=()
levels=()
spares=()

# Options
# The simulator command is given by make and takes the file list, the top,
# the chains file and the log as $1 to $4. Every --level is a list of its
# name, chain count, testbench file and netlists.
while [ $# -gt 0 ]; do
  case $1 in
    --python)   python=$2 ;;
    --out)      out=$2 ;;
    --simulate) simulate=$2 ;;
    --models)   read -ra models <<< "$2" ;;
    --level)    levels+=("$2") ;;
    --spares)   spares=(--spares "$2") ;;
    *)          echo "FAIL check-scan: unknown option $1"; exit 1 ;;
  esac
  shift 2
done

if [ -z "$simulate" ] || [ ${#levels[@]} -eq 0 ]; then
  echo "FAIL check-scan: no simulator command or no level given"
  exit 1
fi

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
check_level() {
  local level=$1
  local chains=$2
  local testbench=$3
  shift 3
  local netlists=("$@")
  local dir=$out/$level
  local start=$SECONDS
  local netlist
  local reason
  rm -rf "$dir"
  mkdir -p "$dir"

  # Netlists present
  if [ ${#netlists[@]} -eq 0 ]; then
    echo "FAIL check-scan $level: netlist missing ()"
    return 1
  fi
  for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
      echo "FAIL check-scan $level: netlist missing (${netlists[*]})"
      return 1
    fi
  done

  # Chain lengths from the netlist
  if ! "$python" "$here/scan_chains.py" --top "$level" --chains "$chains" --cells "${models[@]}" \
      --lengths "$dir/chains.hex" --netlist-copy "$dir/netlist.v" "${spares[@]}" "${netlists[@]}" > "$dir/trace.log" 2>&1; then
    reason=$(grep -m1 -v ': [0-9]* flops,' "$dir/trace.log" || echo 'no result')
    echo "FAIL check-scan $level: $reason, netlist ${netlists[*]}, see $dir/trace.log"
    return 1
  fi

  # Shift through every chain
  printf '%s\n' "${models[@]}" "$dir/netlist.v" "$here/scan_shift_checker.sv" "$testbench" > "$dir/files.f"
  if bash -c "$simulate" simulate "$dir/files.f" "$(basename "$testbench" .sv)" "$dir/chains.hex" "$dir/sim.log" &&
      grep -q '^SCAN PASS' "$dir/sim.log"; then
    echo "PASS check-scan $level: $(sed -n 's/^TRACE PASS [^:]*: //p' "$dir/trace.log") shifted in ${netlists[*]}," \
      "$((SECONDS - start)) s"
  else
    reason=$(grep -m1 -o -e 'SCAN FAIL.*' -e '.*rror.*' "$dir/sim.log" || echo 'no result')
    echo "FAIL check-scan $level: $reason, netlist ${netlists[*]}, see $dir/sim.log"
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Every level, even after a failure
# ----------------------------------------------------------------------------
status=0
for spec in "${levels[@]}"; do
  read -ra words <<< "$spec"
  check_level "${words[@]}" || status=1
done
exit $status
