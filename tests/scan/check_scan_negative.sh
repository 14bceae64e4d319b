#!/usr/bin/env bash
# ============================================================================
# check_scan_negative.sh
# The scan flush must reject corrupted netlists
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
level=${1:-cpe_lane}
variant=$(cat "$root/flow/$level/final_variant" 2>/dev/null || echo base)
netlist=${2:-$root/build/$level/results/asap7/$level/$variant/6_final.v}
work=$root/build/work_scan/negative
status=0

case $level in
  cpe_lane|cpe_combiner) ;;
  *)
    echo "FAIL: the negative test runs on cpe_lane or cpe_combiner, not $level"
    exit 1
    ;;
esac
if [ ! -f "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Clean netlist
# ----------------------------------------------------------------------------

# The clean netlist goes first, so that a broken flush is not taken for a
# strict one
"$here/run_scan_flush.sh" "$level" --netlist "$netlist" --work "$work/clean" > "$work/clean.log" 2>&1
if [ $? -eq 0 ] && grep -q "^verdict $level: PASS" "$work/clean.log"; then
  echo "pass: clean netlist flushes"
else
  echo "FAIL: the clean netlist does not flush"
  tail -n 20 "$work/clean.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each copy has one fault in the middle of chain 0. An open scan input must
# be caught by the trace. A scan enable tied low leaves the chain intact, so
# only the simulation can catch it.
expect_fail() {
  local fault=$1 pattern=$2
  if ! python3 "$here/scan_flush.py" corrupt --fault "$fault" --netlist "$netlist" \
      --out-trace "$work/clean" --out "$work/$fault.v" > "$work/$fault.log" 2>&1; then
    echo "FAIL: $fault, the netlist could not be corrupted"
    cat "$work/$fault.log"
    status=1
    return
  fi
  sed 's/^/  /' "$work/$fault.log"
  "$here/run_scan_flush.sh" "$level" --netlist "$work/$fault.v" --work "$work/$fault" \
    > "$work/$fault.run.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q "^verdict $level: FAIL" "$work/$fault.run.log" \
      && grep -q "$pattern" "$work/$fault.run.log"; then
    echo "pass: $fault rejected"
    grep -E "^ +[0-9]+ |^problem|^verdict" "$work/$fault.run.log" | sed 's/^/  /'
  else
    echo "FAIL: $fault, exit $code, expected a failure matching '$pattern'"
    tail -n 20 "$work/$fault.run.log"
    status=1
  fi
}

expect_fail open-si "reaches no scan input"
expect_fail tie-se "bits wrong"

exit $status
