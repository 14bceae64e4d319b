#!/usr/bin/env bash
# ============================================================================
# run_fault_mutants.sh
# Fault tests seen to fail on patched RTL copies
# ============================================================================
#
# Usage: tests/run_fault_mutants.sh [--cases DIR]
#
# DIR holds the case patches, tests/cases/fault_mutants by default. A patch
# begins with the lines "Case: NAME" (its file name without .patch),
# "Test: TEST", "Check: TEXT" and optionally "Detail: TEXT". The case passes
# when the verdict line of TEST is FAIL and contains the check, and one of
# the test's indented finding lines contains the detail. The other tests'
# verdicts are only shown.

set -u
cd "$(dirname "$0")/.."

CASE_DIR=tests/cases/fault_mutants
WORK_DIR=build/fault_mutants
NUM_CORES=${NUM_CORES:-4}

fail() {
  echo "FAULT MUTANTS FAIL: $1"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --cases)
      [ -n "${2:-}" ] || fail "--cases needs a folder"
      CASE_DIR=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done
[ "$NUM_CORES" -le 4 ] || NUM_CORES=4

# Header fields, each line of a patch up to its first file header
field() {
  sed -n '/^\(diff \|--- \|Index: \)/q; s/^'"$1"': *//p' "$2"
}

field_count() {
  field "$1" "$2" | grep -c ''
}

# Indented finding lines printed ahead of a test's verdict
findings() {
  awk -v verdict="FAULT TEST $1: " '
    /^  / { lines = lines $0 "\n"; next }
    index($0, verdict) == 1 { printf "%s", lines; exit }
    { lines = "" }' "$2"
}

shopt -s nullglob
patches=("$CASE_DIR"/*.patch)
[ ${#patches[@]} -gt 0 ] || fail "no patches in $CASE_DIR"
command -v patch > /dev/null || fail "patch is not installed"
mkdir -p "$WORK_DIR" || fail "cannot create $WORK_DIR"

failures=()
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  case_work=$WORK_DIR/$name
  test=$(field Test "$patch_file")
  check=$(field Check "$patch_file")
  detail=$(field Detail "$patch_file")

  # Header
  if [ "$(field Case "$patch_file")" != "$name" ] || [ "$(field_count Test "$patch_file")" -ne 1 ] \
     || [ "$(field_count Check "$patch_file")" -ne 1 ] || [ -z "$test" ] || [ -z "$check" ] \
     || [ "$(field_count Detail "$patch_file")" -gt 1 ]; then
    echo "$name: header needs Case $name, one Test, one Check and at most one Detail"
    failures+=("$name")
    continue
  fi

  # Patched copy
  rm -rf "$case_work"
  if ! mkdir -p "$case_work" || ! cp -r rtl "$case_work/rtl"; then
    echo "$name: cannot copy rtl to $case_work"
    failures+=("$name")
    continue
  fi
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$case_work" \
       < "$patch_file" > "$case_work/patch.log" 2>&1; then
    sed 's/^/    /' "$case_work/patch.log" | head -10
    echo "$name: patch does not apply to rtl"
    failures+=("$name")
    continue
  fi

  # Fault tests
  BUILD_DIR=$case_work/obj NUM_CORES=$NUM_CORES \
    tests/run_fault_tests.sh --rtl "$case_work/rtl" > "$case_work/run.log" 2>&1
  verdict=$(grep -E "^FAULT TEST $test: " "$case_work/run.log" | head -1)
  printf '%-22s %-21s %s\n' "$name" "$test" "${verdict:-no verdict line}"
  grep -E "^FAULT TEST " "$case_work/run.log" | grep -v -E "^FAULT TEST $test: " | sed 's/^/    /'
  if [[ "$verdict" != "FAULT TEST $test: FAIL ("* ]] || [[ "$verdict" != *"$check"* ]]; then
    grep -E "^FAULT TESTS FAIL: build failed" "$case_work/run.log" | sed 's/^/    /'
    echo "$name: expected FAIL with \"$check\", see $case_work/run.log"
    failures+=("$name")
  elif [ -n "$detail" ] && ! findings "$test" "$case_work/run.log" | grep -q -F -- "$detail"; then
    echo "$name: no finding of $test contains \"$detail\", see $case_work/run.log"
    failures+=("$name")
  fi
done

if [ ${#failures[@]} -ne 0 ]; then
  fail "${#failures[@]} of ${#patches[@]} cases (${failures[*]})"
fi
echo "FAULT MUTANTS PASS"
