#!/usr/bin/env bash
# ============================================================================
# run_rate_sweep.sh
# Four-lane run-header rate against page length
# ============================================================================
#
# Usage: tests/run_rate_sweep.sh [RUNS_PER_PAGE ...]
#
# Runs the top bench's workload test on copies of the sources in which the
# fourlane_runs set has RUNS_PER_PAGE repeated 64-row runs a page in place
# of 32, and prints the set's run headers a cycle a lane. The committed
# vectors are not touched. Exit status 1 when a bench run fails or its
# figure cannot be read.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

counts=("$@")
[ ${#counts[@]} -gt 0 ] || counts=(32 35 36 38 40 41 48)
build=${BUILD_DIR:-build/rate_sweep}
threads=${NUM_CORES:-2}
work=$build/work

fail() {
  echo "RATE SWEEP FAIL: $1"
  exit 1
}

grep -q '^    runs = 32$' tb/gen_vectors.py || fail "tb/gen_vectors.py has no line 'runs = 32' in fourlane_runs"

# ============================================================================
# Bench
# ============================================================================

rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb model "$work"
cd "$work"
files=(rtl/cpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cpe_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.v tb/icg_model.v tb/cpe_tb.sv)
verilator --binary --timing -j "$threads" -Wno-fatal --top-module cpe_tb \
  -Mdir obj -o Vcpe_tb "${files[@]}" > build.log 2>&1 || true
[ -x obj/Vcpe_tb ] || fail "the bench did not build, see $work/build.log"
cp tb/gen_vectors.py gen_vectors.committed.py

# ============================================================================
# Page lengths
# ============================================================================

printf '%-14s %-10s %-8s %-12s %s\n' "Runs a page" "Rows" "Cycles" "Run headers" "Headers a cycle a lane"
for runs in "${counts[@]}"; do
  [[ $runs =~ ^[1-9][0-9]*$ ]] || fail "runs a page must be a whole number, not $runs"
  sed "s/^    runs = 32$/    runs = $runs/" gen_vectors.committed.py > tb/gen_vectors.py
  python3 tb/gen_vectors.py tb/vectors > "generate_$runs.log" 2>&1 || fail "the generator failed at $runs runs, see $work/generate_$runs.log"
  timeout 600 obj/Vcpe_tb +test=workload > "bench_$runs.log" 2>&1 || true
  grep -q "BENCH PASS" "bench_$runs.log" || fail "the bench did not pass at $runs runs, see $work/bench_$runs.log"

  # Cycles from the set's first page to its last ingress beat, as the bench counts them
  line=$(grep '^set fourlane_runs:' "bench_$runs.log" | head -1)
  [[ $line =~ from\ cycle\ ([0-9]+)\ to\ ([0-9]+) ]] || fail "no cycle window of fourlane_runs in $work/bench_$runs.log"
  cycles=$(( BASH_REMATCH[2] - BASH_REMATCH[1] + 1 ))
  headers_hex=$(sed -n 4p tb/vectors/fourlane_runs.meta)
  [[ $headers_hex =~ ^[0-9a-f]{8}$ ]] || fail "no run header count in tb/vectors/fourlane_runs.meta"
  headers=$(( 16#$headers_hex ))
  rate=$(python3 -c "print(f'{$headers / $cycles / 4:.4f}')")
  printf '%-14s %-10s %-8s %-12s %s\n' "$runs" "$(( runs * 64 ))" "$cycles" "$headers" "$rate"
done
cd "$root"
echo "RATE SWEEP DONE"
