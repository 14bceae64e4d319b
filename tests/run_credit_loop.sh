#!/usr/bin/env bash
# ============================================================================
# run_credit_loop.sh
# Credit round trip check of lane 0 in Verilator
# ============================================================================
#
# Usage: tests/run_credit_loop.sh [--limit N]
#
# Without an option the check runs at the limit of 8 cycles, which must pass,
# and at 4 cycles, which must fail to show that the assertion can fire. The
# nets see 5 of the loop's 8 register stages: the lane's output register,
# credit input register and credit counter lie inside the lane.
# --limit N runs once at N cycles and reports that run alone.

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/credit_loop}
NUM_CORES=${NUM_CORES:-4}
mkdir -p "$BUILD_DIR"

fail() {
  echo "CREDIT LOOP FAIL: $1"
  exit 1
}

# Sources
[ -f rtl/cpe_top.sv ] || fail "rtl/cpe_top.sv is missing"
[ -f tb/vectors/workload_bp.in ] || fail "tb/vectors/workload_bp.in is missing"
files=(rtl/cpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cpe_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.v tb/icg_model.v tests/credit_loop_tb.sv)

rm -f "$BUILD_DIR/Vcredit_loop_tb"
verilator --binary --timing -j "$NUM_CORES" -Wno-fatal --top-module credit_loop_tb \
  -Mdir "$BUILD_DIR" -o Vcredit_loop_tb "${files[@]}" > "$BUILD_DIR/build.log" 2>&1
[ -x "$BUILD_DIR/Vcredit_loop_tb" ] || {
  grep -A4 "%Error" "$BUILD_DIR/build.log" | head -20
  fail "build failed"
}

# Runs at one limit and prints its verdict line; returns 0 on a pass
run_limit() {
  local limit=$1
  timeout 120 "$BUILD_DIR/Vcredit_loop_tb" "+limit=$limit" > "$BUILD_DIR/limit_$limit.log" 2>&1
  local verdict
  verdict=$(grep -E "^CREDIT LOOP (PASS|FAIL)" "$BUILD_DIR/limit_$limit.log" | head -1)
  echo "limit $limit: ${verdict:-no verdict}"
  [[ "$verdict" == "CREDIT LOOP PASS"* ]]
}

if [ "${1:-}" = "--limit" ]; then
  [ -n "${2:-}" ] || fail "--limit needs a cycle count"
  run_limit "$2" || exit 1
  exit 0
fi

# A limit below the loop's length must fire, or the check proves nothing
if run_limit 4; then
  fail "the assertion did not fire at a limit of 4 cycles"
fi
run_limit 8 || fail "round trip above 8 cycles"
echo "CREDIT LOOP PASS"
