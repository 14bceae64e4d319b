#!/usr/bin/env bash
# ============================================================================
# run_xcheck.sh
# Four-state reset check of cpe_top in Icarus
# ============================================================================
#
# Usage: tb/run_xcheck.sh [--no-reset]
#
# Without an option the check runs twice: once with both resets applied,
# which must pass, and once with the resets held high from time 0, which
# must report X. --no-reset runs only the second case and fails with it.

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/xcheck}
mkdir -p "$BUILD_DIR"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

# Sources
[ -f rtl/cpe_top.sv ] || fail "rtl/cpe_top.sv is missing"
files=(rtl/cpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cpe_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.v tb/icg_model.v tb/cpe_x_tb.sv)

# Modules without a timescale run in nanoseconds
echo "+timescale+1ns/1ps" > "$BUILD_DIR/timescale.cmd"

if ! iverilog -g2012 -c "$BUILD_DIR/timescale.cmd" -s cpe_x_tb -o "$BUILD_DIR/cpe_x_tb.vvp" \
     "${files[@]}" > "$BUILD_DIR/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$BUILD_DIR/compile.log" | head -20
  fail "compilation failed"
fi

# Runs one case and prints its verdict line; returns 0 on XCHECK PASS
run_case() {
  local name=$1
  shift
  timeout 300 vvp -n "$BUILD_DIR/cpe_x_tb.vvp" "$@" > "$BUILD_DIR/$name.log" 2>&1
  local verdict
  verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$BUILD_DIR/$name.log" | head -1)
  echo "$name: ${verdict:-no verdict}"
  [[ "$verdict" == "XCHECK PASS"* ]]
}

if [ "${1:-}" = "--no-reset" ]; then
  run_case no_reset +no_reset
  fail "outputs with the resets held high from time 0"
fi

# The case without reset must see X, or the check proves nothing
if run_case no_reset +no_reset; then
  fail "the check did not see X with the resets held high"
fi
run_case reset || fail "outputs not known after both resets"
echo "XCHECK PASS"
