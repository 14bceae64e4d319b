#!/usr/bin/env bash
# ============================================================================
# run_fault_tests.sh
# Directed regression tests of cpe_top in Verilator
# ============================================================================
#
# Usage: tests/run_fault_tests.sh [--rtl DIR]
#
# DIR holds cpe_pkg.sv and the other RTL sources, rtl by default. Every test
# prints one verdict line, and the script fails when any test fails or
# prints no verdict.

set -u
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/fault_tests}
NUM_CORES=${NUM_CORES:-4}
TESTS=(reg_reset_reply trailer_events bitmap_length_reject)
rtl_dir=rtl

fail() {
  echo "FAULT TESTS FAIL: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)
      [ -n "${2:-}" ] || fail "--rtl needs a folder"
      rtl_dir=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done
[ "$NUM_CORES" -le 4 ] || NUM_CORES=4

# Sources
[ -f "$rtl_dir/cpe_pkg.sv" ] || fail "$rtl_dir/cpe_pkg.sv is missing"
[ -f "$rtl_dir/cpe_top.sv" ] || fail "$rtl_dir/cpe_top.sv is missing"
files=("$rtl_dir/cpe_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/cpe_pkg.sv" ] || files+=("$file")
done
files+=(tb/models/*.v tb/icg_model.v tests/fault_tests_tb.sv)

# Build
mkdir -p "$BUILD_DIR"
rm -rf "$BUILD_DIR/obj"
verilator --binary --timing -j "$NUM_CORES" -Wno-fatal --top-module fault_tests_tb \
  -Mdir "$BUILD_DIR/obj" -o Vfault_tests_tb "${files[@]}" > "$BUILD_DIR/build.log" 2>&1
[ -x "$BUILD_DIR/obj/Vfault_tests_tb" ] || {
  grep -A4 "%Error" "$BUILD_DIR/build.log" | head -20
  fail "build failed"
}

# Runs
failed=0
for test in "${TESTS[@]}"; do
  timeout 120 "$BUILD_DIR/obj/Vfault_tests_tb" "+test=$test" > "$BUILD_DIR/$test.log" 2>&1
  verdict=$(grep -E "^FAULT TEST $test: (PASS|FAIL)" "$BUILD_DIR/$test.log" | head -1)
  if [ -z "$verdict" ]; then
    verdict="FAULT TEST $test: FAIL (no verdict, see $BUILD_DIR/$test.log)"
  fi
  grep -E "^  " "$BUILD_DIR/$test.log"
  echo "$verdict"
  [[ "$verdict" == "FAULT TEST $test: PASS"* ]] || failed=$((failed + 1))
done

if [ "$failed" -ne 0 ]; then
  fail "$failed of ${#TESTS[@]} tests failed ($rtl_dir)"
fi
echo "FAULT TESTS PASS: ${#TESTS[@]} tests ($rtl_dir)"
