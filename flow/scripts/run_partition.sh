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

# The platform's list is replaced here, because it would overwrite one from
# the configuration. DFFHQx4 has no scan twin, and ICGx1_ASAP7_75t_L stays
# usable because the RTL instantiates it.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4*"
dont_use="$dont_use ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*"
dont_use="$dont_use ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL"

exec make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/$level/config.mk" \
  WORK_HOME="$root/build/$level" \
  NUM_CORES="${NUM_CORES:-3}" \
  DONT_USE_CELLS="$dont_use" \
  "$@"
