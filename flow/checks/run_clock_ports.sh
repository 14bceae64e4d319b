#!/usr/bin/env bash
# ============================================================================
# run_clock_ports.sh
# Partition clock-pin check at the slow and fast corners
# ============================================================================
#
# Usage: flow/checks/run_clock_ports.sh [--limit PS] [--odb FILE] [--spef FILE]
#          [--sdc FILE] [--views DIR] [--corners "slow fast"] [--placed] [--out DIR]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
variant=$(cat "$root/flow/cpe_top/final_variant" 2>/dev/null || echo base)
results=$root/build/cpe_top/results/asap7/cpe_top/$variant
limit=30
odb=$results/6_final.odb
spef=""
sdc=$root/constraints/cpe_top_func.sdc
views=$root/build/views/final
corners="slow fast"
placed=0
out=$root/build/checks/clock_ports

while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --spef) spef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    # A placed top without parasitics, and views without a tree, only to
    # try the check out. Its figures are no sign-off figures.
    --placed) placed=1; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "run_clock_ports.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
spef=${spef:-${odb%.odb}.spef}

# Inputs
missing=0
for file in "$odb" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "MISS  no file $file"
    missing=1
  fi
done
if [ $placed -eq 0 ] && [ ! -f "$spef" ]; then
  echo "MISS  no parasitics $spef"
  missing=1
fi
if [ $missing -ne 0 ]; then
  echo "run_clock_ports.sh: FAILED, inputs missing"
  exit 1
fi

mkdir -p "$out"
status=0
for corner in $corners; do
  log=$out/clock_ports_$corner.log
  CLOCK_PORTS_CORNER=$corner \
  CLOCK_PORTS_ODB=$odb \
  CLOCK_PORTS_SPEF=$spef \
  CLOCK_PORTS_SDC=$sdc \
  CLOCK_PORTS_VIEWS=$views \
  CLOCK_PORTS_LIMIT=$limit \
  CLOCK_PORTS_PLACED=$placed \
    openroad -exit -no_init -no_splash -threads 2 "$root/flow/checks/clock_ports.tcl" > "$log" 2>&1
  code=$?

  # The report without the tools' messages
  grep -v '^\[' "$log"
  if [ $code -ne 0 ] || ! grep -q "^clock_ports: $corner passed" "$log"; then
    if ! grep -q "^clock_ports: $corner FAILED" "$log"; then
      echo "clock_ports: $corner could not run (exit $code), see $log"
      grep -E '^\[ERROR|^Error' "$log" | head -n 5
    fi
    status=1
  fi
  echo
done

if [ $status -ne 0 ]; then
  echo "run_clock_ports.sh: FAILED"
  exit 1
fi
echo "run_clock_ports.sh: passed at $corners"
