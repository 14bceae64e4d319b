#!/usr/bin/env bash
# ============================================================================
# check_handoff_sdc_negative.sh
# The hand-off SDC check must reject a file outside the hand-off
# ============================================================================

# Passes only when the check accepts the plain case and rejects the bad one
# for each of its misses. A check that cannot run fails this test too.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
writer=$root/flow/handoff/write_sdcs.sh
cases=$root/tests/cases
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

# Plain case first, so that a broken check is not taken for a strict one
if "$writer" --check "$cases/handoff_sdc_plain.sdc" > "$scratch/plain.log" 2>&1; then
  echo "pass: plain SDC accepted"
else
  echo "FAIL: the check rejects the plain SDC"
  cat "$scratch/plain.log"
  status=1
fi

"$writer" --check "$cases/handoff_sdc_outside.sdc" > "$scratch/outside.log" 2>&1
code=$?
cat "$scratch/outside.log"
if [ $code -ne 1 ]; then
  echo "FAIL: the check exits $code on the bad SDC, not 1"
  status=1
fi
for pattern in ":9: names an absolute path" ":9: sources a file" ":10: calls the sign-off helper" \
               ":11: uses a Tcl variable" ":12: counts from a reference pin" ":13: reads a file"; do
  if grep -q "handoff_sdc_outside.sdc$pattern" "$scratch/outside.log"; then
    echo "pass: bad SDC rejected for '${pattern#:*: }' on line $(echo "$pattern" | cut -d: -f2)"
  else
    echo "FAIL: no miss matching '$pattern'"
    status=1
  fi
done

exit $status
