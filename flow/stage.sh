#!/usr/bin/env bash
# ============================================================================
# stage.sh
# Runs one flow stage when its inputs' content changed
# ============================================================================
#
# Usage: flow/stage.sh LEVEL STAGE
# STAGE is synth, floorplan, place, cts, route or finish. A stage is redone
# when the content of its inputs, or any earlier stage's key, has changed.
# File dates are not used, because a fresh checkout gives every file a new
# date while build/ survives between sessions.

set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

stages=(synth floorplan place cts route finish)
work=build/$level
stamps=$work/stamps
mkdir -p "$stamps"

# Files that each stage reads beyond those of the stages before it. A
# stage's key chains the keys of all earlier stages, so a change reruns the
# stage that reads the file and every later one, and no earlier one.
inputs_of() {
  local s=flow/scripts t=flow/top_scripts unit=${level#cpe_}
  case $1 in
    synth)
      # Only the RTL files that the level's own synthesis reads
      if [ "$level" = cpe_top ]; then
        python3 $t/top_rtl_files.py rtl | tr ' ' '\n' | sed "s|^$PWD/||"
      else
        python3 $s/rtl_files.py rtl "$level" | tr ' ' '\n' | sed "s|^$PWD/||"
      fi
      ls flow/common.mk flow/"$level"/config.mk constraints/"$level"_*.sdc \
        $s/rtl_files.py
      ls flow/"$level"/make_args flow/synth/* 2>/dev/null || true
      # The top's synthesis database holds the partitions' abstracts
      if [ "$level" = cpe_top ]; then
        ls build/views/*.lef build/views/*.lib $t/top_rtl_files.py $t/ideal_views.py \
          2>/dev/null || true
      fi
      ;;
    floorplan)
      ls $s/flow.sdc $s/outline.tcl $s/scan_swap.tcl $s/scan_chains.tcl $s/pdn.tcl \
        $(ls $s/"$unit"_macros.tcl 2>/dev/null)
      if [ "$level" = cpe_top ]; then
        ls $t/derive_plan.py $t/floorplan.tcl $t/pins.tcl $t/pdn.tcl $t/scan.tcl \
          $t/scan_swap.tcl $t/regions.tcl $t/flow_top.sdc
      fi
      ;;
    place)
      ls $s/scan_stitch.tcl $s/place_repair.tcl $s/pin_lists.tcl $s/egress_order.tcl \
        $(ls $s/"$unit"_pins.tcl 2>/dev/null)
      if [ "$level" = cpe_top ]; then
        ls $t/place_post.tcl $t/place_slices.tcl $t/scan_stitch.tcl $t/channels_release.tcl
      fi
      ;;
    cts)
      ls $s/cts_*.tcl
      ls $s/"$unit"_clock.tcl 2>/dev/null || true
      if [ "$level" = cpe_top ]; then
        ls $t/cts_*.tcl 2>/dev/null || true
      fi
      ;;
    route)
      ls flow/late.mk
      ls $s/route_*.tcl 2>/dev/null || true
      if [ "$level" = cpe_top ]; then
        ls $t/route_*.tcl 2>/dev/null || true
      fi
      ;;
    finish)
      ls $s/finish_*.tcl 2>/dev/null || true
      if [ "$level" = cpe_top ]; then
        ls $t/finish_*.tcl 2>/dev/null || true
        # The partitions' final layouts, which the top's GDS merges, by the
        # stamp of the stage or round that made each: a GDS holds the date
        # that it was written, so its bytes change on every rerun
        for part in cpe_lane cpe_combiner; do
          variant=$(cat flow/$part/final_variant 2>/dev/null || echo base)
          [ "$variant" = base ] && variant=finish
          ls build/$part/stamps/$variant 2>/dev/null || true
        done
      fi
      ;;
  esac
}

key=""
for s in "${stages[@]}"; do
  key=$( { echo "$key"; inputs_of "$s" | sort | xargs sha256sum; } | sha256sum | cut -c1-16)
  if [ "$s" = "$stage" ]; then
    break
  fi
done

if [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$key" ]; then
  echo "stage.sh: $level $stage is current ($key)"
  exit 0
fi

# A changed stage invalidates every later one
after=0
for s in "${stages[@]}"; do
  if [ "$s" = "$stage" ]; then
    after=1
  fi
  if [ $after = 1 ]; then
    rm -f "$stamps/$s"
  fi
done

# Results repeat exactly only at one thread count, so it is pinned
threads=6
flow_make=(make --no-print-directory -f "$FLOW_HOME/Makefile"
  DESIGN_CONFIG="$root/flow/$level/config.mk"
  WORK_HOME="$root/$work"
  NUM_CORES="$threads")
if [ -f flow/"$level"/make_args ]; then
  # Settings that the platform's config.mk would overwrite
  mapfile -t extra < <(grep -v '^#' flow/"$level"/make_args | sed '/^$/d')
  flow_make+=("${extra[@]}")
fi

# Results of this stage and every later one are removed first, so that no
# stale database stands beside the new ones
after=0
cleans=()
for s in "${stages[@]}"; do
  if [ "$s" = "$stage" ]; then
    after=1
  fi
  if [ $after = 1 ]; then
    cleans+=("clean_$s")
  fi
done
"${flow_make[@]}" "${cleans[@]}"

case $stage in
  synth)
    "${flow_make[@]}" synth
    ;;
  finish)
    "${flow_make[@]}" do-finish
    "${flow_make[@]}" do-gds
    ;;
  *)
    "${flow_make[@]}" "do-$stage"
    ;;
esac

echo "$key" > "$stamps/$stage"
echo "stage.sh: $level $stage done ($key)"
