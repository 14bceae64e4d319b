#!/usr/bin/env bash
# ============================================================================
# run_flat_timing.sh
# Flat timing of cpe_top in every mode and corner
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
checks=$root/flow/checks
levels="cpe_lane cpe_combiner cpe_top"

out=$root/build/flat_timing
jobs=3
threads=1
limit=3600
use_spef=1

declare -A netlist spef
for level in $levels; do
  variant=$(cat "$root/flow/$level/final_variant" 2>/dev/null || echo base)
  results=$root/build/$level/results/asap7/$level/$variant
  netlist[$level]=$results/6_final.v
  spef[$level]=$results/6_final.spef
done

usage() {
  cat <<EOF
Usage: flow/checks/run_flat_timing.sh [options]

  --out DIR             session folders and summary (build/flat_timing)
  --jobs N              sessions at a time ($jobs)
  --threads N           threads of each session ($threads)
  --limit SECONDS       time limit of each session ($limit)
  --netlist LEVEL=FILE  netlist of a level in place of its 6_final.v
  --spef LEVEL=FILE     parasitics of a level in place of its 6_final.spef
  --no-spef             development only: time without parasitics

Exit status: 0 when every slack is met, 1 when one is negative, 2 when a
file is missing, a session fails or a result cannot be read.
EOF
}

# ============================================================================
# Options
# ============================================================================

set_level_file() {
  local kind=$1 value=$2
  local level=${value%%=*}
  local file=${value#*=}
  if [[ $value != *=* || " $levels " != *" $level "* ]]; then
    echo "run_flat_timing: --$kind needs LEVEL=FILE, with LEVEL one of $levels" >&2
    exit 2
  fi
  if [[ $kind == netlist ]]; then
    netlist[$level]=$file
  else
    spef[$level]=$file
  fi
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --out)     out=$2; shift ;;
    --jobs)    jobs=$2; shift ;;
    --threads) threads=$2; shift ;;
    --limit)   limit=$2; shift ;;
    --netlist) set_level_file netlist "$2"; shift ;;
    --spef)    set_level_file spef "$2"; shift ;;
    --no-spef) use_spef=0 ;;
    -h|--help) usage; exit 0 ;;
    *)
      echo "run_flat_timing: unknown option $1" >&2
      usage >&2
      exit 2
      ;;
  esac
  shift
done

# ============================================================================
# Inputs
# ============================================================================

for value in "$jobs" "$threads" "$limit"; do
  if [[ ! $value =~ ^[1-9][0-9]*$ ]]; then
    echo "run_flat_timing: --jobs, --threads and --limit need a positive whole number, not $value" >&2
    exit 2
  fi
done

missing=0
if [[ -z ${FLOW_HOME:-} ]]; then
  echo "run_flat_timing: FLOW_HOME is not set" >&2
  missing=1
fi
if ! command -v sta >/dev/null; then
  echo "run_flat_timing: sta is not on PATH" >&2
  missing=1
fi

netlist_list=""
spef_list=""
for level in $levels; do
  if [[ ! -f ${netlist[$level]} ]]; then
    echo "run_flat_timing: missing netlist of $level: ${netlist[$level]}" >&2
    missing=1
  else
    netlist_list+="$level $(realpath "${netlist[$level]}") "
  fi
  if [[ $use_spef == 1 ]]; then
    if [[ ! -f ${spef[$level]} ]]; then
      echo "run_flat_timing: missing SPEF of $level: ${spef[$level]}" >&2
      missing=1
    else
      spef_list+="$level $(realpath "${spef[$level]}") "
    fi
  fi
done
for mode in func shift; do
  if [[ ! -f $root/constraints/cpe_top_$mode.sdc ]]; then
    echo "run_flat_timing: missing constraints/cpe_top_$mode.sdc" >&2
    missing=1
  fi
done
if [[ $missing == 1 ]]; then
  exit 2
fi

if [[ $use_spef == 0 ]]; then
  echo "run_flat_timing: WARNING: --no-spef, every wire is ideal (development only)"
  spef_list=none
fi

# ============================================================================
# Sessions
# ============================================================================

mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out"/func_slow "$out"/func_fast "$out"/shift_slow "$out"/shift_fast "$out"/summary.txt

run_session() {
  local mode=$1 corner=$2
  local dir=$out/${mode}_$corner
  mkdir -p "$dir"
  local start=$(date +%s)
  (
    cd "$dir"
    FLAT_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir \
    FLAT_NETLISTS="$netlist_list" FLAT_SPEFS="$spef_list" FLAT_THREADS=$threads \
      timeout "$limit" sta -no_init -no_splash -threads "$threads" -exit "$checks/flat_timing.tcl" \
      > session.log 2>&1
  )
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  echo "$status $seconds" > "$dir/exit_status"
  echo "run_flat_timing: $mode $corner finished with status $status in $seconds s"
}

echo "run_flat_timing: four sessions, $jobs at a time, $threads thread(s) each, into $out"
for session in func:slow func:fast shift:slow shift:fast; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  run_session "${session%:*}" "${session#*:}" &
done
wait

failed=0
for session in func_slow func_fast shift_slow shift_fast; do
  read -r status seconds < "$out/$session/exit_status" || status=missing
  if [[ $status != 0 ]]; then
    echo "run_flat_timing: FAIL session $session (status $status), see $out/$session/session.log" >&2
    grep -m3 -E '^Error|^flat_timing' "$out/$session/session.log" >&2
    failed=1
  fi
done

# ============================================================================
# Summary
# ============================================================================

python3 "$checks/flat_paths.py" "$out"
summary=$?

if [[ $failed == 1 || $summary == 2 ]]; then
  exit 2
fi
exit $summary
