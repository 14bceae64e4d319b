#!/usr/bin/env bash
# ============================================================================
# run_scan_flush.sh
# Scan shift flush of one level's final netlist
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan

usage() {
  cat <<EOF
Usage: tests/scan/run_scan_flush.sh LEVEL [options]

LEVEL is cpe_lane, cpe_combiner or cpe_top.

  --netlist FILE     netlist of LEVEL, default its 6_final.v
  --lane FILE        cpe_lane netlist linked under cpe_top
  --combiner FILE    cpe_combiner netlist linked under cpe_top
  --simulator NAME   icarus or verilator, default icarus for a partition
                     and verilator for cpe_top
  --work DIR         scratch folder, default build/work_scan/LEVEL
  --timeout SECONDS  limit for each tool run, default 600
  --jobs N           Verilator build threads, default 3
EOF
}

final_netlist() {
  local variant
  variant=$(cat "$root/flow/$1/final_variant" 2>/dev/null || echo base)
  echo "$root/build/$1/results/asap7/$1/$variant/6_final.v"
}

# ============================================================================
# Arguments
# ============================================================================

if [ $# -lt 1 ] || [ "$1" = -h ] || [ "$1" = --help ]; then
  usage
  exit 2
fi
level=$1
shift
case $level in
  cpe_lane|cpe_combiner) simulator=icarus ;;
  cpe_top) simulator=verilator ;;
  *)
    usage
    exit 2
    ;;
esac

netlist=$(final_netlist "$level")
lane=$(final_netlist cpe_lane)
combiner=$(final_netlist cpe_combiner)
work=$root/build/work_scan/$level
limit=600
jobs=3
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2 ;;
    --lane) lane=$2 ;;
    --combiner) combiner=$2 ;;
    --simulator) simulator=$2 ;;
    --work) work=$2 ;;
    --timeout) limit=$2 ;;
    --jobs) jobs=$2 ;;
    *)
      usage
      exit 2
      ;;
  esac
  [ $# -ge 2 ] || { usage; exit 2; }
  shift 2
done

fail() {
  echo "verdict $level: FAIL, $1"
  exit 1
}

# ============================================================================
# Inputs and tools
# ============================================================================

netlists=("$netlist")
if [ "$level" = cpe_top ]; then
  netlists+=("$lane" "$combiner")
fi
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "no netlist $file"
done

sdc=$root/constraints/${level}_shift.sdc
liberty=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
[ -f "$sdc" ] || fail "no shift constraints $sdc"
[ -d "$liberty" ] || fail "no Liberty folder $liberty"

case $simulator in
  icarus) tools=(iverilog vvp) ;;
  verilator) tools=(verilator) ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in python3 timeout "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Only a folder that this script made is cleared
if [ -d "$work" ] && [ -n "$(ls -A "$work")" ] && [ ! -f "$work/.scan_flush" ]; then
  fail "$work holds other files"
fi
rm -rf "$work"
mkdir -p "$work"
touch "$work/.scan_flush"
start=$(date +%s)

# ============================================================================
# Trace
# ============================================================================

sources=()
for file in "${netlists[@]}"; do
  sources+=(--netlist "$file")
done
timeout "$limit" python3 "$here/scan_flush.py" prepare --level "$level" "${sources[@]}" \
  --sdc "$sdc" --liberty "$liberty" --models "$root/tb/models" --out "$work" \
  > "$work/prepare.log" 2>&1
code=$?
cat "$work/prepare.log"
[ $code -eq 124 ] && fail "chain trace timed out after $limit s"
[ $code -eq 0 ] || fail "chain trace stopped with exit $code"
source "$work/parameters.sh"
mapfile -t files < "$work/sources.txt"
files+=("$here/scan_flush_tb.sv")

# ============================================================================
# Simulation
# ============================================================================

# A run that cannot build, times out or stops early hands its reason to the
# report, which then fails whatever the logs hold
status=""
logs=()
run() {
  local name=$1
  shift
  timeout --kill-after=10 "$limit" "$@" > "$work/$name.log" 2>&1
  local result=$?
  if [ $result -eq 124 ] || [ $result -eq 137 ]; then
    status="$name timed out after $limit s"
  elif [ $result -ne 0 ]; then
    status="$name stopped with exit $result, see $work/$name.log"
  fi
  return $result
}

if [ "$simulator" = icarus ]; then
  if run build iverilog -g2012 -s scan_flush_tb -o "$work/flush.vvp" \
      -P scan_flush_tb.CHAINS="$chains" -P scan_flush_tb.INPUTS="$inputs" "${files[@]}"; then
    run flush vvp -n "$work/flush.vvp" +chains="$work/chains.txt" +seed=1
    logs+=(--log "$work/flush.log")
  fi
else
  # C++ at -O0 builds three times faster, and the run still takes about a second
  if run build verilator --binary --timing -j "$jobs" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --top-module scan_flush_tb \
      -GCHAINS="$chains" -GINPUTS="$inputs" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Mdir "$work/verilated" -o flush "${files[@]}"; then
    # Verilator has no X, so two runs start every flop from different
    # random states and both must pass
    for seed in 1 2; do
      run "flush_$seed" "$work/verilated/flush" +chains="$work/chains.txt" +seed="$seed" \
        +verilator+seed+"$seed" +verilator+rand+reset+2
      logs+=(--log "$work/flush_$seed.log")
    done
  fi
fi

# ============================================================================
# Report
# ============================================================================

python3 "$here/scan_flush.py" report --out "$work" "${logs[@]}" --status "$status"
code=$?
echo "simulator $simulator, $(( $(date +%s) - start )) s, logs in $work"
exit $code
