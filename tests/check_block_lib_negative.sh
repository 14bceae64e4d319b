#!/usr/bin/env bash
# ============================================================================
# check_block_lib_negative.sh
# The block Liberty comparison rejects an optimistic arc
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
compare=$root/flow/checks/block_lib_compare.py
case=$root/tests/cases/block_lib_optimistic.txt
mkdir -p "$root/build"
scratch=$(mktemp -d "$root/build/block_lib_negative.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
status=0

# expect NAME CODE LINE ROWS: the decision on ROWS exits CODE and prints LINE
expect() {
  local name=$1 want=$2 line=$3 rows=$4
  python3 "$compare" decide --table "$scratch/$name.rst" "$rows" > "$scratch/$name.log" 2>&1
  local code=$?
  sed "s/^/  $name: /" "$scratch/$name.log"
  if [ $code -ne "$want" ]; then
    echo "FAIL: $name, exit $code, not $want"
    status=1
  elif ! grep -qxF -- "$line" "$scratch/$name.log"; then
    echo "FAIL: $name, no line '$line'"
    status=1
  else
    echo "pass: $name, exit $code"
  fi
}

# Put right first, so that a broken decision is not taken for a strict one
sed 's/setup rise 0.0000 -159.60640 -115.2650/setup rise 0.0000 -115.26500 -115.2650/' "$case" > "$scratch/right.txt"
expect right 0 "block_lib_compare: met, no figure more optimistic than flat timing by over 0.05 ps" "$scratch/right.txt"

expect optimistic 1 "OPTIMISTIC slow egress_tready clk_core setup rise by 44.34 ps" "$case"

grep -v 'figure fast egress_tvalid clk_core early fall' "$case" > "$scratch/short.txt"
expect short 2 "ERROR fast: egress_tvalid has no flat early figure to clk_core, fall" "$scratch/short.txt"

cp "$scratch/right.txt" "$scratch/garbled.txt"
echo "figure slow egress_tready clk_core setup rise -115.2650" >> "$scratch/garbled.txt"
lines=$(wc -l < "$scratch/garbled.txt")
expect garbled 2 "ERROR $scratch/garbled.txt:$lines: cannot read 'figure slow egress_tready clk_core setup rise -115.2650'" "$scratch/garbled.txt"

exit $status
