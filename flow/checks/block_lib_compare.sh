#!/usr/bin/env bash
# ============================================================================
# block_lib_compare.sh
# cpe_top's Liberty pairs against flat timing at SS and FF
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
checks=$root/flow/checks
handoff=$root/build/handoff
libs=""
out=$root/build/block_lib_compare
sdc=$root/constraints/cpe_top_func.sdc
jobs=2
limit=3600
corners="slow fast"

usage() {
  cat <<EOF
Usage: flow/checks/block_lib_compare.sh [options]

  --handoff DIR    hand-off folder whose netlists and SPEF the flat sessions
                   time (build/handoff)
  --libs DIR       folder of the pairs cpe_top_slow.lib, cpe_top_slow_early.lib
                   and cpe_top_fast.lib, cpe_top_fast_early.lib (HANDOFF/cpe_top)
  --sdc FILE       func constraints of cpe_top (constraints/cpe_top_func.sdc)
  --out DIR        session folders, rows and table (build/block_lib_compare)
  --jobs N         sessions at a time, one thread each ($jobs)
  --limit SECONDS  time limit of each session ($limit)

Exit status: 0 when no figure of the Liberty is more optimistic than flat
timing, 1 when one is, 2 when a file is missing (the early library too), a
session fails or times out, the pair does not load cleanly or differs in
pins, or a port, figure or line is missing or unreadable.
EOF
}

fail() {
  echo "block_lib_compare: $*" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --handoff) handoff=$2; shift ;;
    --libs)    libs=$2; shift ;;
    --out)     out=$2; shift ;;
    --sdc)     sdc=$2; shift ;;
    --jobs)    jobs=$2; shift ;;
    --limit)   limit=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *)         usage >&2; fail "unknown option $1" ;;
  esac
  shift
done
libs=${libs:-$handoff/cpe_top}

# ============================================================================
# Inputs
# ============================================================================

for value in "$jobs" "$limit"; do
  [[ $value =~ ^[1-9][0-9]*$ ]] || fail "--jobs and --limit need a positive whole number, not $value"
done

missing=()
[[ -n ${FLOW_HOME:-} ]] || missing+=("FLOW_HOME is not set")
for tool in sta python3; do
  command -v $tool >/dev/null || missing+=("$tool is not on PATH")
done
for corner in $corners; do
  case $corner in
    slow) tag=SS ;;
    fast) tag=FF ;;
  esac
  for level in cpe_lane cpe_combiner cpe_top; do
    for file in $level/$level.v $level/${level}_$tag.spef; do
      [[ -s $handoff/$file ]] || missing+=("no $handoff/$file")
    done
  done
  for file in cpe_top_$corner.lib cpe_top_${corner}_early.lib; do
    [[ -s $libs/$file ]] || missing+=("no $libs/$file")
  done
done
[[ -s $sdc ]] || missing+=("no constraints $sdc")
if [[ ${#missing[@]} -gt 0 ]]; then
  printf 'block_lib_compare: %s\n' "${missing[@]}" >&2
  exit 2
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
handoff=$(cd "$handoff" && pwd)
libs=$(cd "$libs" && pwd)
sdc=$(cd "$(dirname "$sdc")" && pwd)/$(basename "$sdc")
for corner in $corners; do
  rm -rf "$out/flat_$corner" "$out/liberty_$corner" "$out/rows_$corner.txt"
done
rm -f "$out/table.rst"

# ============================================================================
# Flat sessions
# ============================================================================

run_session() {
  local corner=$1
  local dir=$out/flat_$corner
  mkdir -p "$dir"
  local start=$(date +%s)
  (
    cd "$dir"
    COMPARE_ROOT=$root COMPARE_HANDOFF=$handoff COMPARE_SDC=$sdc COMPARE_CORNER=$corner COMPARE_OUT=$dir \
      timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$checks/block_lib_compare.tcl" \
      > session.log 2>&1
  )
  local status=$?
  echo "$status $(( $(date +%s) - start ))" > "$dir/exit_status"
  echo "block_lib_compare: flat $corner finished with status $status in $(( $(date +%s) - start )) s"
}

echo "block_lib_compare: flat sessions of $handoff, $jobs at a time, one thread each, into $out"
for corner in $corners; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  run_session $corner &
done
wait

failed=0
for corner in $corners; do
  dir=$out/flat_$corner
  status=missing
  if [[ -f $dir/exit_status ]]; then
    read -r status seconds < "$dir/exit_status"
  fi
  case $status in
    0)       continue ;;
    124)     echo "block_lib_compare: FAIL flat $corner timed out after $limit s" >&2 ;;
    missing) echo "block_lib_compare: FAIL flat $corner did not run" >&2 ;;
    *)       echo "block_lib_compare: FAIL flat $corner exited with status $status" >&2 ;;
  esac
  grep -m3 -E '^Error|block_lib_compare:' "$dir/session.log" >&2
  failed=1
done
[[ $failed == 0 ]] || fail "a flat session failed, see $out/flat_*/session.log"

# ============================================================================
# Liberty pair in plain sta
# ============================================================================

# Read as the chip reads it, the late library with -max and the early one
# with -min. In stdin mode sta goes on after an error, so each step stops it
# itself.
for corner in $corners; do
  dir=$out/liberty_$corner
  mkdir -p "$dir"
  late=$libs/cpe_top_$corner.lib
  early=$libs/cpe_top_${corner}_early.lib
  sta -no_init -no_splash > "$dir/load.log" 2>&1 <<EOF
foreach {side file} {max {$late} min {$early}} {
  if {[catch {read_liberty -\$side \$file} message]} { puts "load failed: \$message"; exit 1 }
}
foreach {side name} {late cpe_top_$corner early cpe_top_${corner}_early} {
  set cells [get_lib_cells -quiet \$name/cpe_top]
  if {[llength \$cells] != 1} { puts "no cell \$name/cpe_top"; exit 1 }
  set stream [open "$dir/pins_\$side.txt" w]
  puts \$stream "library \$name"
  foreach pin [get_lib_pins -quiet \$name/cpe_top/*] {
    if {![\$pin is_bus]} { puts \$stream "pin [get_name \$pin] [get_property \$pin direction]" }
  }
  puts \$stream "status done"
  close \$stream
}
exit 0
EOF
  if [[ $? != 0 ]] || grep -q -E '^(Error|Warning)' "$dir/load.log"; then
    cat "$dir/load.log" >&2
    fail "$late and $early do not load cleanly in sta as -max and -min"
  fi
  grep -qx "library cpe_top_$corner" "$dir/pins_late.txt" || fail "$late is not library cpe_top_$corner"
  grep -qx "library cpe_top_${corner}_early" "$dir/pins_early.txt" ||
    fail "$early is not library cpe_top_${corner}_early"
  if ! diff -q <(grep -v '^library' "$dir/pins_late.txt") <(grep -v '^library' "$dir/pins_early.txt") > /dev/null; then
    fail "$late and $early have different pins"
  fi
done

# ============================================================================
# Comparison
# ============================================================================

for corner in $corners; do
  python3 "$checks/block_lib_compare.py" rows --corner $corner --lib "$libs/cpe_top_$corner.lib" \
    --early-lib "$libs/cpe_top_${corner}_early.lib" --flat "$out/flat_$corner/figures.txt" \
    --pins "$out/liberty_$corner/pins_late.txt" --out "$out/rows_$corner.txt" || fail "no rows of $corner"
done

python3 "$checks/block_lib_compare.py" decide --table "$out/table.rst" \
  $(for corner in $corners; do echo "$out/rows_$corner.txt"; done)
