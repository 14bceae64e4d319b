#!/usr/bin/env bash
# ============================================================================
# flat_block_lib.sh
# cpe_top's late and early Liberty from flat timing
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
handoff=$root/build/handoff
work=""
corner=""
out=""
early_out=""
library=""
early_library=""
sdc=$root/constraints/cpe_top_func.sdc
limit=3600

usage() {
  cat <<EOF
Usage: flow/handoff/flat_block_lib.sh --corner slow|typical|fast --out FILE.lib
         [--early-out FILE.lib] [--handoff DIR] [--work DIR] [--library NAME]
         [--early-library NAME] [--sdc FILE] [--limit SECONDS]

  --out FILE             library of the late clock-to-output paths, read with -max
  --early-out FILE       library of the early paths, read with -min
                         (FILE_early.lib beside --out)
  --handoff DIR          hand-off folder with every level's netlist and SPEF,
                         and cpe_top's LEF (build/handoff)
  --work DIR             session folder (build/block_lib/CORNER)
  --library NAME         name of the late library (cpe_top_CORNER)
  --early-library NAME   name of the early library (LIBRARY_early)
  --sdc FILE             func constraints of cpe_top (constraints/cpe_top_func.sdc)
  --limit SECONDS        time limit of the session ($limit)

The two libraries differ only in their clock-to-output tables.

Exit status: 0 when both libraries are written, load in sta without
warnings and have the same pins, 2 otherwise.
EOF
}

fail() {
  echo "flat_block_lib: $*" >&2
  exit 2
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --handoff)       handoff=$2; shift ;;
    --work)          work=$2; shift ;;
    --corner)        corner=$2; shift ;;
    --out)           out=$2; shift ;;
    --early-out)     early_out=$2; shift ;;
    --library)       library=$2; shift ;;
    --early-library) early_library=$2; shift ;;
    --sdc)           sdc=$2; shift ;;
    --limit)         limit=$2; shift ;;
    -h|--help)       usage; exit 0 ;;
    *)               usage >&2; fail "unknown option $1" ;;
  esac
  shift
done

# ============================================================================
# Inputs
# ============================================================================

case $corner in
  slow)    tag=SS ;;
  typical) tag=TT ;;
  fast)    tag=FF ;;
  *)       usage >&2; fail "--corner must be slow, typical or fast" ;;
esac
[[ -n $out ]] || fail "--out is missing"
[[ $limit =~ ^[1-9][0-9]*$ ]] || fail "--limit needs a positive whole number, not $limit"
library=${library:-cpe_top_$corner}
early_library=${early_library:-${library}_early}
early_out=${early_out:-${out%.lib}_early.lib}
[[ $early_library != "$library" ]] || fail "the early library needs a name of its own, not $library"
[[ $early_out != "$out" ]] || fail "--early-out is the same file as --out"
work=${work:-$root/build/block_lib/$corner}

missing=()
[[ -n ${FLOW_HOME:-} ]] || missing+=("FLOW_HOME is not set")
for tool in sta python3; do
  command -v $tool >/dev/null || missing+=("$tool is not on PATH")
done
for level in cpe_lane cpe_combiner cpe_top; do
  for file in $level/$level.v $level/${level}_$tag.spef; do
    [[ -s $handoff/$file ]] || missing+=("no $handoff/$file")
  done
done
[[ -s $handoff/cpe_top/cpe_top.lef ]] || missing+=("no $handoff/cpe_top/cpe_top.lef")
[[ -s $sdc ]] || missing+=("no constraints $sdc")
if [[ ${#missing[@]} -gt 0 ]]; then
  printf 'flat_block_lib: %s\n' "${missing[@]}" >&2
  exit 2
fi

rm -rf "$work"
mkdir -p "$work" "$(dirname "$out")" "$(dirname "$early_out")"
work=$(cd "$work" && pwd)
handoff=$(cd "$handoff" && pwd)
sdc=$(cd "$(dirname "$sdc")" && pwd)/$(basename "$sdc")
rm -f "$out" "$early_out"

# ============================================================================
# Flat session
# ============================================================================

start=$(date +%s)
(
  cd "$work"
  BLOCK_LIB_ROOT=$root BLOCK_LIB_HANDOFF=$handoff BLOCK_LIB_CORNER=$corner \
  BLOCK_LIB_LIBRARY=$library BLOCK_LIB_SDC=$sdc BLOCK_LIB_WORK=$work \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$root/flow/handoff/flat_block_lib.tcl" \
    > session.log 2>&1
)
status=$?
seconds=$(( $(date +%s) - start ))
echo "flat_block_lib: $corner session finished with status $status in $seconds s"
if [[ $status != 0 ]]; then
  [[ $status == 124 ]] && echo "flat_block_lib: timed out after $limit s" >&2
  grep -m3 -E '^Error|flat_block_lib:' "$work/session.log" >&2
  fail "no Liberty written, see $work/session.log"
fi

# ============================================================================
# Liberty
# ============================================================================

python3 "$root/flow/handoff/flat_block_lib.py" --raw "$work/raw.lib" --figures "$work/figures.txt" \
  --lef "$handoff/cpe_top/cpe_top.lef" --corner $corner --out "$out" \
  --early-out "$early_out" --early-library "$early_library" ||
  fail "the figures do not fit the timing model, no Liberty written"

# Each library alone in plain sta
# In stdin mode sta goes on after an error, so each step stops it itself
for side in late early; do
  if [[ $side == late ]]; then
    lib=$out name=$library
  else
    lib=$early_out name=$early_library
  fi
  sta -no_init -no_splash > "$work/load_$side.log" 2>&1 <<EOF
if {[catch {read_liberty {$lib}} message]} { puts "load failed: \$message"; exit 1 }
if {[llength [get_lib_cells -quiet $name/cpe_top]] != 1} { puts "no cell $name/cpe_top"; exit 1 }
set stream [open {$work/pins_$side.txt} w]
foreach pin [get_lib_pins $name/cpe_top/*] {
  puts \$stream "[get_name \$pin] [get_property \$pin direction] [\$pin is_bus]"
}
close \$stream
puts "pins [llength [get_lib_pins $name/cpe_top/*]]"
exit 0
EOF
  if [[ $? != 0 ]] || grep -q -E '^(Error|Warning)' "$work/load_$side.log"; then
    rm -f "$out" "$early_out"
    cat "$work/load_$side.log" >&2
    fail "$lib does not load cleanly in sta, both libraries removed"
  fi
done

if ! cmp -s <(sort "$work/pins_late.txt") <(sort "$work/pins_early.txt"); then
  rm -f "$out" "$early_out"
  diff <(sort "$work/pins_late.txt") <(sort "$work/pins_early.txt") | head -5 >&2
  fail "the late and early libraries have different pins, both removed"
fi
echo "flat_block_lib: $out and $early_out load in sta, $(grep '^pins' "$work/load_late.log") each"
