#!/usr/bin/env bash
# ============================================================================
# check_floorplan_negative.sh
# The floorplan checker must reject bad inputs
# ============================================================================

# Passes only when the checker fails, with the expected miss, on a wrong
# utilization target and on a database with one SRAM rotated. A checker that
# cannot run at all fails this test too.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
checker=$root/flow/scripts/check_floorplan.py
placed=${1:-$root/build/cpe_lane/results/asap7/cpe_lane/base/3_place.odb}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

if [ ! -f "$placed" ]; then
  echo "FAIL: no placed database $placed"
  exit 1
fi

# expect_miss NAME PATTERN COMMAND...
expect_miss() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$scratch/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q "$pattern" "$scratch/$name.log"; then
    echo "pass: $name rejected"
  else
    echo "FAIL: $name, exit $code, expected a miss matching '$pattern'"
    tail -n 20 "$scratch/$name.log"
    status=1
  fi
}

# Good database first, so that a broken checker is not taken for a strict one
if python3 "$checker" cpe_lane "$placed" > "$scratch/good.log" 2>&1; then
  echo "pass: placed database accepted"
else
  echo "FAIL: the checker rejects the placed database itself"
  cat "$scratch/good.log"
  status=1
fi

expect_miss utilization "MISS  utilization" python3 "$checker" cpe_lane "$placed" --utilization 70

cat > "$scratch/rotate.py" <<PY
import odb
database = odb.dbDatabase.create()
odb.read_db(database, "$placed")
block = database.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setPlacementStatus("FIRM")
odb.write_db(database, "$scratch/rotated.odb")
PY
if openroad -python -no_splash -exit "$scratch/rotate.py" > "$scratch/rotate.log" 2>&1 && [ -f "$scratch/rotated.odb" ]; then
  expect_miss rotated "MISS  orientation" python3 "$checker" cpe_lane "$scratch/rotated.odb"
else
  echo "FAIL: could not write the rotated database"
  cat "$scratch/rotate.log"
  status=1
fi

exit $status
