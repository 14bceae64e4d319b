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

# Inputs by stage
inputs_of() {
  case $1 in
    synth)
      ls rtl/*.sv flow/common.mk flow/"$level"/config.mk constraints/"$level"_*.sdc 2>/dev/null
      ls flow/synth/* 2>/dev/null || true
      # The top's synthesis database holds the partitions' abstracts
      if [ "$level" = cpe_top ]; then
        ls build/views/*.lef build/views/*.lib flow/top_scripts/* 2>/dev/null || true
      fi
      ;;
    *)
      ls flow/common.mk flow/"$level"/*.mk constraints/"$level"_*.sdc flow/scripts/* 2>/dev/null
      ls flow/top_scripts/* 2>/dev/null || true
      if [ "$level" = cpe_top ]; then
        ls build/views/*.lef build/views/*.lib 2>/dev/null || true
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

threads=${NUM_CORES:-4}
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
  *)
    "${flow_make[@]}" "do-$stage"
    ;;
esac

echo "$key" > "$stamps/$stage"
echo "stage.sh: $level $stage done ($key)"
