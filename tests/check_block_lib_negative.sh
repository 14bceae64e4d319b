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

# The old single libraries: the late table in both of the SS pair, the early
# one in both of the FF pair
sed -e 's/early fall 10.0000 712.62040 712.6204/early fall 10.0000 796.74120 712.6204/' \
    -e 's/early rise 10.0000 698.11900 698.1190/early rise 10.0000 781.50770 698.1190/' \
    -e 's/late fall 10.0000 366.10580 366.1058/late fall 10.0000 330.20410 366.1058/' \
    -e 's/late rise 10.0000 356.95120 356.9512/late rise 10.0000 322.88260 356.9512/' \
    "$scratch/right.txt" > "$scratch/single.txt"
expect single 1 "OPTIMISTIC slow egress_tvalid clk_core early fall by 84.12 ps" "$scratch/single.txt"

grep -v '^early_liberty slow' "$scratch/right.txt" > "$scratch/unpaired.txt"
expect unpaired 2 "ERROR slow: no early liberty line, the pair is not named" "$scratch/unpaired.txt"

sed 's/^done slow$/arc_differs slow egress_tready clk_core hold rise\ndone slow/' "$scratch/right.txt" > "$scratch/differs.txt"
expect differs 2 "ERROR slow: the hold arc of egress_tready to clk_core, rise, differs between the late and early libraries" "$scratch/differs.txt"

grep -v 'figure fast egress_tvalid clk_core early fall' "$case" > "$scratch/short.txt"
expect short 2 "ERROR fast: egress_tvalid has no flat early figure to clk_core, fall" "$scratch/short.txt"

cp "$scratch/right.txt" "$scratch/garbled.txt"
echo "figure slow egress_tready clk_core setup rise -115.2650" >> "$scratch/garbled.txt"
lines=$(wc -l < "$scratch/garbled.txt")
expect garbled 2 "ERROR $scratch/garbled.txt:$lines: cannot read 'figure slow egress_tready clk_core setup rise -115.2650'" "$scratch/garbled.txt"

exit $status
