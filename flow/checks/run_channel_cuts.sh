#!/usr/bin/env bash
# ============================================================================
# run_channel_cuts.sh
# Global-route congestion at the top's channel cuts
# ============================================================================
#
# Usage: flow/checks/run_channel_cuts.sh [--placed] [--out DIR] [ODB]

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
odb=$root/build/cpe_top/results/asap7/cpe_top/base/5_1_grt.odb
out=$root/build/checks/channel_cuts
placed=0

while [ $# -gt 0 ]; do
  case $1 in
    # A placed database, to count the wires only. The run never passes.
    --placed) placed=1; shift ;;
    --out) out=$2; shift 2 ;;
    -*) echo "run_channel_cuts.sh: unknown option $1" >&2; exit 2 ;;
    *) odb=$1; shift ;;
  esac
done

if [ ! -f "$odb" ]; then
  echo "MISS  no database $odb"
  echo "run_channel_cuts.sh: FAILED, input missing"
  exit 1
fi

mkdir -p "$out"
log=$out/channel_cuts.log
CHANNEL_CUTS_ODB=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb") \
CHANNEL_CUTS_PLACED=$placed \
  openroad -exit -no_init -no_splash -threads 2 "$root/flow/checks/channel_cuts.tcl" > "$log" 2>&1
code=$?

# The report without the tool's messages
grep -v '^\[' "$log"

if [ $placed -eq 1 ]; then
  if [ $code -eq 2 ] && grep -q "^channel_cuts: wires only" "$log"; then
    echo "run_channel_cuts.sh: wires counted, congestion not checked"
    exit 2
  fi
elif [ $code -eq 0 ] && grep -q "^channel_cuts: passed" "$log"; then
  echo "run_channel_cuts.sh: passed"
  exit 0
fi

if ! grep -q "^channel_cuts: FAILED" "$log"; then
  echo "channel_cuts: could not run (exit $code), see $log"
  grep -E '^\[ERROR|^Error' "$log" | head -n 5
fi
echo "run_channel_cuts.sh: FAILED"
exit 1
