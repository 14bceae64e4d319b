#!/usr/bin/env bash
# ============================================================================
# run_boundary_timing.sh
# Partition boundary slack, view-based against flat
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
checks=$root/flow/checks
levels="cpe_lane cpe_combiner cpe_top"

out=$root/build/boundary_timing
jobs=2
limit=3600
views=$root/build/views/final

declare -A results
for level in $levels; do
  variant=$(cat "$root/flow/$level/final_variant" 2>/dev/null || echo base)
  results[$level]=$root/build/$level/results/asap7/$level/$variant
done

usage() {
  cat <<EOF
Usage: flow/checks/run_boundary_timing.sh [options]

  --out DIR        session folders and summary (build/boundary_timing)
  --jobs N         sessions at a time, one thread each ($jobs)
  --limit SECONDS  time limit of each session ($limit)

Exit status: 0 when every session completed, 2 when a file is missing, a
session fails or times out, or a result cannot be read. The differences
are reported, not judged.
EOF
}

# ============================================================================
# Options
# ============================================================================

while [[ $# -gt 0 ]]; do
  case $1 in
    --out)   out=$2; shift ;;
    --jobs)  jobs=$2; shift ;;
    --limit) limit=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *)
      echo "run_boundary_timing: unknown option $1" >&2
      usage >&2
      exit 2
      ;;
  esac
  shift
done

for value in "$jobs" "$limit"; do
  if [[ ! $value =~ ^[1-9][0-9]*$ ]]; then
    echo "run_boundary_timing: --jobs and --limit need a positive whole number, not $value" >&2
    exit 2
  fi
done

# ============================================================================
# Inputs
# ============================================================================

missing=0
need() {
  if [[ ! -f $2 ]]; then
    echo "run_boundary_timing: missing $1: $2" >&2
    missing=1
  fi
}

if [[ -z ${FLOW_HOME:-} ]]; then
  echo "run_boundary_timing: FLOW_HOME is not set" >&2
  missing=1
fi
for tool in sta openroad python3; do
  if ! command -v $tool >/dev/null; then
    echo "run_boundary_timing: $tool is not on PATH" >&2
    missing=1
  fi
done

netlist_list=""
spef_list=""
for level in $levels; do
  need "netlist of $level" "${results[$level]}/6_final.v"
  need "SPEF of $level" "${results[$level]}/6_final.spef"
  netlist_list+="$level ${results[$level]}/6_final.v "
  spef_list+="$level ${results[$level]}/6_final.spef "
done
top_odb=${results[cpe_top]}/6_final.odb
top_spef=${results[cpe_top]}/6_final.spef
need "database of cpe_top" "$top_odb"
for level in cpe_lane cpe_combiner; do
  for corner in slow fast; do
    need "$corner view of $level" "$views/${level}_$corner.lib"
  done
done
for mode in func shift; do
  need "constraints of mode $mode" "$root/constraints/cpe_top_$mode.sdc"
done
if [[ $missing == 1 ]]; then
  exit 2
fi

for level in $levels; do
  echo "run_boundary_timing: $level from ${results[$level]#$root/}"
done

# A view written before its level's final database times a different
# netlist than the flat sessions, which shows up as a difference
for level in cpe_lane cpe_combiner; do
  for corner in slow fast; do
    if [[ $views/${level}_$corner.lib -ot ${results[$level]}/6_final.odb ]]; then
      echo "run_boundary_timing: NOTE the $corner view of $level is older than its final database"
    fi
  done
done

# ============================================================================
# Sessions
# ============================================================================

sessions=""
for style in flat view; do
  for mode in func shift; do
    for corner in slow fast; do
      sessions+="${style}_${mode}_$corner "
    done
  done
done

mkdir -p "$out"
out=$(realpath "$out")
for session in $sessions summary.txt; do
  rm -rf "${out:?}/$session"
done

run_session() {
  local style=$1 mode=$2 corner=$3
  local dir=$out/${style}_${mode}_$corner
  local tool=sta
  if [[ $style == view ]]; then
    tool=openroad
  fi
  mkdir -p "$dir"
  local start=$(date +%s)
  (
    cd "$dir"
    BOUNDARY_ROOT=$root BOUNDARY_STYLE=$style BOUNDARY_MODE=$mode BOUNDARY_CORNER=$corner \
    BOUNDARY_OUT=$dir BOUNDARY_THREADS=1 BOUNDARY_VIEWS=$views \
    BOUNDARY_ODB=$top_odb BOUNDARY_SPEF=$top_spef \
    BOUNDARY_NETLISTS="$netlist_list" BOUNDARY_SPEFS="$spef_list" \
      timeout "$limit" $tool -no_init -no_splash -threads 1 -exit "$checks/boundary_timing.tcl" \
      > session.log 2>&1
  )
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  echo "$status $seconds" > "$dir/exit_status"
  echo "run_boundary_timing: $style $mode $corner finished with status $status in $seconds s"
}

# The flat sessions take longest, so they go first
echo "run_boundary_timing: eight sessions, $jobs at a time, one thread each, into $out"
for session in $sessions; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  IFS=_ read -r style mode corner <<< "$session"
  run_session "$style" "$mode" "$corner" &
done
wait

failed=0
for session in $sessions; do
  dir=$out/$session
  status=missing
  seconds=0
  if [[ -f $dir/exit_status ]]; then
    read -r status seconds < "$dir/exit_status"
  fi
  case $status in
    0)       continue ;;
    124)     echo "run_boundary_timing: FAIL $session timed out after $limit s" >&2 ;;
    missing) echo "run_boundary_timing: FAIL $session did not run" >&2 ;;
    *)       echo "run_boundary_timing: FAIL $session exited with status $status after $seconds s" >&2 ;;
  esac
  if [[ -f $dir/session.log ]]; then
    grep -m3 -E '^Error|^\[ERROR|boundary_timing:' "$dir/session.log" >&2
    echo "  see $dir/session.log" >&2
  fi
  failed=1
done

# ============================================================================
# Comparison
# ============================================================================

python3 "$checks/boundary_compare.py" "$out"
compared=$?

if [[ $failed == 1 || $compared != 0 ]]; then
  echo "run_boundary_timing: FAILED, the comparison is incomplete" >&2
  exit 2
fi
exit 0
