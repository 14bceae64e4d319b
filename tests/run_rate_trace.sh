#!/usr/bin/env bash
# ============================================================================
# run_rate_trace.sh
# Per-cycle rate trace of the workload test
# ============================================================================
#
# Usage: tests/run_rate_trace.sh [--rtl DIR] [--runs N] OUT_DIR
#
# Builds the top bench with tests/trace/cpe_rate_probe.sv bound into the
# top, on copies of the sources, runs the workload test with the
# fourlane_runs set at N repeated 64-row runs a page (32 as committed) and
# writes the trace and the bench log to OUT_DIR. The committed vectors are
# not touched. tests/rate_trace.py reads the result.

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

rtl=rtl
runs=32
while [ $# -gt 1 ]; do
  case $1 in
    --rtl)  rtl=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    *)      echo "RATE TRACE FAIL: unknown option $1"; exit 1 ;;
  esac
done
[ $# -eq 1 ] || { echo "RATE TRACE FAIL: no output folder"; exit 1; }
out=$1
threads=${NUM_CORES:-4}

fail() {
  echo "RATE TRACE FAIL: $1"
  exit 1
}

[[ $runs =~ ^[1-9][0-9]*$ ]] || fail "runs a page must be a whole number, not $runs"
grep -q '^    runs = 32$' tb/gen_vectors.py || fail "tb/gen_vectors.py has no line 'runs = 32' in fourlane_runs"

# ============================================================================
# Sources and vectors
# ============================================================================

rm -rf "$out"
mkdir -p "$out/work"
cp -r "$rtl" "$out/work/rtl"
cp -r tb model "$out/work"
cp tests/trace/cpe_rate_probe.sv tests/trace/cpe_rate_bind.sv "$out/work"
cd "$out/work"
sed -i "s/^    runs = 32$/    runs = $runs/" tb/gen_vectors.py
python3 tb/gen_vectors.py tb/vectors > generate.log 2>&1 || fail "the generator failed, see $out/work/generate.log"

# ============================================================================
# Bench with the probe
# ============================================================================

files=(rtl/cpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cpe_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.v tb/icg_model.v cpe_rate_probe.sv cpe_rate_bind.sv tb/cpe_tb.sv)
verilator --binary --timing -j "$threads" -Wno-fatal --top-module cpe_tb \
  -Mdir obj -o Vcpe_tb "${files[@]}" > build.log 2>&1 || true
[ -x obj/Vcpe_tb ] || fail "the bench did not build, see $out/work/build.log"

timeout 900 obj/Vcpe_tb +test=workload +rate_trace=../trace.txt > ../bench.log 2>&1 || true
grep -q "BENCH PASS" ../bench.log || fail "the bench did not pass, see $out/bench.log"
[ -s ../trace.txt ] || fail "no trace written"
cd "$root"
echo "RATE TRACE DONE: $out/trace.txt"
