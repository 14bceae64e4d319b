#!/usr/bin/env bash
# ============================================================================
# check_chunk_rates_negative.sh
# The chunk rate judge must reject bad sweep tables
# ============================================================================

# The cases hold sweep tables up to 8 beats, from tests/run_chunk_sweep.sh.
# The good case and those made from it (a steady rate changed on line 10,
# codes at width 4 and 3 beats removed) come from the RTL of release 1.2,
# the miss case from that of release 1.1, where width 10 run headers read
# 0.9412 at 4 beats. Every tests/cases/chunk_rates_*.csv must have an
# expectation here.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
judge=$root/tests/check_chunk_rates.py
cases=$root/tests/cases
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0

contract=(--runs-min 0.95 --codes-min 3.9 --contract 8)

# expect NAME PASS|PATTERN ARGUMENTS...
expect() {
  local name=$1 want=$2
  shift 2
  if [ ! -f "$cases/chunk_rates_$name.csv" ]; then
    echo "FAIL: no case tests/cases/chunk_rates_$name.csv"
    status=1
    return
  fi
  python3 "$judge" "$cases/chunk_rates_$name.csv" "$@" > "$scratch/$name.log" 2>&1
  local code=$?
  if [ "$want" = PASS ]; then
    if [ $code -eq 0 ] && grep -q "^chunk rates passed" "$scratch/$name.log"; then
      echo "pass: $name accepted"
      return
    fi
    echo "FAIL: $name, exit $code, the good table was rejected"
  elif [ $code -eq 1 ] && grep -q -- "$want" "$scratch/$name.log" && grep -q "^chunk rates FAILED" "$scratch/$name.log"; then
    echo "pass: $name rejected"
    return
  else
    echo "FAIL: $name, exit $code, expected a rejection matching '$want'"
  fi
  tail -n 20 "$scratch/$name.log"
  status=1
}

# Good table first, so that a broken judge is not taken for a strict one
expect good      PASS                                  "${contract[@]}"
expect miss      "MISS  runs at width 10, 4 beats"     "${contract[@]}"
expect malformed "MALFORMED  line 10 malformed"        "${contract[@]}"
expect missing   "MISSING  codes at width 4, 3 beats"  "${contract[@]}"
expect empty     "MALFORMED  .* is empty"              "${contract[@]}"

# Cases without an expectation
for file in "$cases"/chunk_rates_*.csv; do
  name=$(basename "$file" .csv)
  case ${name#chunk_rates_} in
    good|miss|malformed|missing|empty) ;;
    *) echo "FAIL: $name has no expectation"; status=1 ;;
  esac
done

exit $status
