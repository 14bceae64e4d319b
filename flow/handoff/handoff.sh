#!/usr/bin/env bash
# ============================================================================
# handoff.sh
# Integration views of every level, with a manifest
# ============================================================================
#
# Usage: flow/handoff/handoff.sh [--out DIR] [--work DIR] [--views DIR] [LEVEL=ODB ...]
# A level without LEVEL=ODB takes its final database, that of the variant
# its final_variant file names, else base.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
levels=(cpe_lane cpe_combiner cpe_top)
partitions=(cpe_lane cpe_combiner)
out=build/handoff
work=build/handoff_work
views=build/views/final
declare -A odb

fail() {
  echo "handoff.sh: $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --out)   out=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    *=*)     odb[${1%%=*}]=${1#*=}; shift ;;
    *)       fail "unknown argument $1" ;;
  esac
done
for level in "${levels[@]}"; do
  if [ -z "${odb[$level]:-}" ]; then
    variant=$(cat "flow/$level/final_variant" 2>/dev/null || echo base)
    odb[$level]=build/$level/results/asap7/$level/$variant/6_final.odb
  fi
done

# ============================================================================
# Inputs
# ============================================================================

# Every input is looked for before anything is written, and the old
# hand-off is removed first, so that a failed run leaves none behind
rm -rf "$out"
missing=()
for level in "${levels[@]}"; do
  final=${odb[$level]%.odb}
  [ -s "$final.odb" ] || missing+=("no final database of $level: $final.odb")
  [ -s "$final.gds" ] || missing+=("no final GDS of $level: $final.gds")
  [ -s "$final.v" ]   || missing+=("no final netlist of $level: $final.v")
  for mode in func shift; do
    [ -s "constraints/${level}_$mode.sdc" ] || missing+=("no $mode constraints of $level")
  done
done
for level in "${partitions[@]}"; do
  for view in $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib $level.key; do
    [ -s "$views/$view" ] || missing+=("no view $views/$view")
  done
done
if [ ${#missing[@]} -gt 0 ]; then
  printf 'handoff.sh: %s\n' "${missing[@]}" >&2
  fail "no hand-off written"
fi

# The partitions' views must come from the final databases handed off. The
# key is the one that flow/write_views.sh stamps its views with.
for level in "${partitions[@]}"; do
  spef=${odb[$level]%.odb}.spef
  key=$(cat "${odb[$level]}" "constraints/${level}_func.sdc" flow/write_views.sh $(ls "$spef" 2>/dev/null) |
    sha256sum | cut -c1-16)
  if [ "$(cat "$views/$level.key")" != "$key" ]; then
    fail "the views of $level in $views are not those of ${odb[$level]}; run flow/write_views.sh $level ${odb[$level]}"
  fi
done

platform=$FLOW_HOME/platforms/asap7
rules=$platform/rcx_patterns.rules
[ -s "$rules" ] || fail "no extraction rules $rules"
partial=$out.partial
rm -rf "$partial" "$work"
mkdir -p "$partial" "$work"
trap 'rm -rf "$partial"' EXIT
sources=$work/sources.tsv
: > "$sources"
threads=2

# made FILE HOW: records how a file of the hand-off was made
made() {
  printf '%s\t%s\n' "$1" "$2" >> "$sources"
}

# tool LOG [NAME=VALUE ...] SCRIPT: one OpenROAD session with the settings
# given, its log kept in the work folder
tool() {
  local log=$work/$1
  shift
  env "${@:1:$#-1}" openroad -exit -no_init -no_splash -threads $threads "${@: -1}" > "$log" 2>&1 ||
    fail "openroad failed, see $log"
}

# ============================================================================
# Layouts, netlists and parasitics of every level
# ============================================================================

for level in "${levels[@]}"; do
  final=${odb[$level]%.odb}
  folder=$partial/$level
  mkdir -p "$folder"

  cp "$final.gds" "$folder/$level.gds"
  made "$level/$level.gds" "copied from $final.gds"
  cp "$final.v" "$folder/$level.v"
  made "$level/$level.v" "copied from $final.v"
  for corner in SS TT FF; do
    spef=$folder/${level}_$corner.spef
    tool "${level}_${corner}_spef.log" HANDOFF_ODB="$final.odb" HANDOFF_CORNER=$corner \
      HANDOFF_RULES="$rules" HANDOFF_SPEF="$spef" flow/handoff/extract_spef.tcl
    grep -q '^\*D_NET' "$spef" || fail "the $corner extraction of $level holds no net"
    made "$level/${level}_$corner.spef" "extracted at $corner from $final.odb by flow/handoff/extract_spef.tcl"
  done
done

# ============================================================================
# Constraints of every level, mode and corner
# ============================================================================

# The project's constraints count port budgets from sign-off's mean clock
# arrival, which a chip's timer cannot load. The hand-off gets them with
# those budgets resolved into figures, a file for each mode and corner.
flow/handoff/write_sdcs.sh --out "$partial" --work "$work/sdc" --views "$views" \
  $(for level in "${levels[@]}"; do echo "$level=${odb[$level]}"; done) > "$work/write_sdcs.log" 2>&1 ||
  fail "write_sdcs.sh failed, see $work/write_sdcs.log"
cat "$work/sdc/sources.tsv" >> "$sources"

# ============================================================================
# Partition views
# ============================================================================

for level in "${partitions[@]}"; do
  for view in $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib; do
    cp "$views/$view" "$partial/$level/$view"
    made "$level/$view" "copied from $views/$view, written by flow/write_views.sh from ${odb[$level]}"
  done
done

# ============================================================================
# Block views of the top
# ============================================================================

top=cpe_top
folder=$partial/$top
for corner in slow typical fast; do
  case $corner in
    slow)    tag=SS ;;
    typical) tag=TT ;;
    fast)    tag=FF ;;
  esac
  libs="$(ls $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2*.lib* | grep -v _250407)"
  for level in "${partitions[@]}"; do
    libs+=" $views/${level}_$corner.lib"
  done
  lef=()
  if [ $corner = slow ]; then
    lef=(HANDOFF_LEF_OUT=$work/${top}_raw.lef)
  fi
  tool "${top}_$corner.log" HANDOFF_ODB="${odb[$top]}" HANDOFF_LIBS="$libs" \
    HANDOFF_SDC="$root/constraints/${top}_func.sdc" HANDOFF_SPEF="$folder/${top}_$tag.spef" \
    HANDOFF_LIBRARY=${top}_$corner HANDOFF_LIB_OUT="$work/${top}_${corner}_views.lib" \
    PLATFORM_DIR="$platform" "${lef[@]}" flow/handoff/block_views.tcl
  grep -q "^  cell (\"$top\")" "$work/${top}_${corner}_views.lib" || fail "the $corner Liberty of $top holds no cell $top"
done

# The abstract obstructs the whole bounding box, notch included. Its
# obstructions are clipped to the die's outline, then checked.
openroad -python -no_splash -exit flow/handoff/layout_facts.py "${odb[$top]}" "$work/${top}_facts.json" \
  > "$work/${top}_facts.log" 2>&1 || fail "layout_facts.py failed, see $work/${top}_facts.log"
python3 flow/handoff/block_lef.py clip "$work/${top}_raw.lef" "$work/${top}_facts.json" "$folder/$top.lef"
python3 flow/handoff/block_lef.py check "$folder/$top.lef" "$work/${top}_facts.json" | tee "$work/${top}_lef_check.log" ||
  fail "the block LEF of $top fails its check"
made "$top/$top.lef" "written from ${odb[$top]} by flow/handoff/block_views.tcl, obstructions clipped to the outline by flow/handoff/block_lef.py"

# The Liberty written on the partitions' views reads ports at the partitions
# better than flat timing does, so it stays in the work folder for
# comparison. The block's Liberty comes from flat sessions of the hand-off's
# netlists and SPEFs, a corner each, run side by side. Each corner has a pair
# that the chip reads with -max and -min, since an arc holds one
# clock-to-output table: the late paths in one, the early in the other.
declare -A flat_jobs
for corner in slow typical fast; do
  flow/handoff/flat_block_lib.sh --handoff "$partial" --work "$work/${top}_${corner}_flat" \
    --corner $corner --out "$folder/${top}_$corner.lib" --library ${top}_$corner \
    --early-out "$folder/${top}_${corner}_early.lib" --early-library ${top}_${corner}_early \
    > "$work/${top}_${corner}_flat.log" 2>&1 &
  flat_jobs[$corner]=$!
done
for corner in slow typical fast; do
  case $corner in
    slow)    tag=SS ;;
    typical) tag=TT ;;
    fast)    tag=FF ;;
  esac
  wait "${flat_jobs[$corner]}" || fail "flat_block_lib.sh failed at $corner, see $work/${top}_${corner}_flat.log"
  for side in late early; do
    if [ $side = late ]; then
      name=${top}_$corner read=max
    else
      name=${top}_${corner}_early read=min
    fi
    grep -q "^  cell (\"$top\")" "$folder/$name.lib" || fail "the $corner $side Liberty of $top holds no cell $top"
    made "$top/$name.lib" "written at $tag by flow/handoff/flat_block_lib.sh from the hand-off's netlists and ${tag} SPEFs of every level, flat, with the block's derates; clock to output from the $side paths, read with -$read"
  done
done

# ============================================================================
# Manifest
# ============================================================================

python3 flow/handoff/manifest.py "$partial" "$sources" \
  $(for level in "${levels[@]}"; do echo "$level=${odb[$level]}"; done)

trap - EXIT
mv "$partial" "$out"
echo "handoff.sh: hand-off of ${levels[*]} in $out"
