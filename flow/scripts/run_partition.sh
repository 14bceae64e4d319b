#!/usr/bin/env bash
# ============================================================================
# run_partition.sh
# Runs ORFS targets for one partition
# ============================================================================

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: run_partition.sh cpe_lane|cpe_combiner TARGET..." >&2
  exit 2
fi

level=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow folder}"

# Command-line settings of the level, one a line
mapfile -t extra < <(grep -v '^#' "$root/flow/$level/make_args" | sed '/^$/d')

exec make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/$level" \
  NUM_CORES="${NUM_CORES:-3}" \
  "${extra[@]}" \
  "$@"
